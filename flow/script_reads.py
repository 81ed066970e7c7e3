"""Script reads

Usage: script_reads.py PATH...

Fails on a flow script that runs another script's text instead of sourcing the file: a Tcl eval,
an info script that renames the running script, or a make recipe that edits a Tcl script on its
way to a tool. Each folder given is searched for .tcl and .mk files.
"""
import os
import re
import sys

TCL_RULES = [
    (re.compile(r"(^|[\s\[;{])eval\s"), "evaluates text as a script"),
    (re.compile(r"\binfo\s+script\s+\S"), "renames the running script"),
    (re.compile(r"\bsource\s+(-encoding\s+\S+\s+)?\[?\s*(read|string)\b"), "sources text, not a file"),
]
MAKE_RULES = [
    (re.compile(r"\b(sed|awk|perl)\b[^|#]*\.tcl\b[^|#]*\|"), "edits a Tcl script on its way to a tool"),
]


def files(paths):
    for path in paths:
        if os.path.isfile(path):
            yield path
        elif os.path.isdir(path):
            for folder, _, names in sorted(os.walk(path)):
                for name in sorted(names):
                    if name.endswith((".tcl", ".mk")):
                        yield os.path.join(folder, name)
        else:
            sys.exit(f"script_reads: FAIL {path} does not exist")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    checked = 0
    faults = []
    for path in files(sys.argv[1:]):
        rules = TCL_RULES if path.endswith(".tcl") else MAKE_RULES
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"script_reads: FAIL cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#"):
                continue
            code = line
            for pattern, why in rules:
                if pattern.search(code):
                    faults.append(f"script_reads: FAIL {path}:{number}: {why}: {line.strip()}")
        checked += 1
    if not checked:
        sys.exit("script_reads: FAIL no script found")
    for fault in faults:
        print(fault)
    print(f"script_reads: {checked} scripts searched, {len(faults)} run another script's text")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
