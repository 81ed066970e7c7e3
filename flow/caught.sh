#!/bin/sh
# Shows what a check caught on a bad case: the lines of the case's log that match PATTERN, each as
# "caught: ..." without the words FAIL and ERROR, so that the output of a passing run holds them
# only where a check failed. Fails when the log is missing or no line matches.
# usage: flow/caught.sh [grep options] PATTERN LOG
[ $# -ge 2 ] || { echo "caught: FAIL usage: flow/caught.sh [grep options] PATTERN LOG"; exit 1; }
log=$(eval echo "\${$#}")
[ -r "$log" ] || { echo "caught: FAIL $log is missing"; exit 1; }
options=""
while [ $# -gt 2 ]; do options="$options $1"; shift; done
pattern=$1
# shellcheck disable=SC2086
grep -q $options -e "$pattern" "$log" || { echo "caught: FAIL no line of $log matches '$pattern'"; exit 1; }
# shellcheck disable=SC2086
grep $options -e "$pattern" "$log" | sed -e '/^--$/d' \
  -e 's/^ *\([A-Za-z0-9_.-]*: \)\{0,1\}FAIL:\{0,1\}  */  caught: \1/' -e 's/^ *ERROR: */  caught: /' \
  -e '/^  caught: /!s/^/      /' -e 's/FAIL/fail/g'
