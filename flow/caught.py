"""Show what a check caught on a bad case.

Prints the lines of the case's log that match PATTERN, each as "caught: ..." without the words
FAIL and ERROR, so that the output of a passing run holds them only where a check failed. Lines
that follow a match (--after N) are shown indented. Fails when the log is missing or no line
matches. PATTERN is a Python regular expression, searched for anywhere in a line.

usage: python3 flow/caught.py [--after N] PATTERN LOG
"""
import argparse
import re
import sys

LEADING = re.compile(r"^\s*(?:([\w.-]+: ))?FAIL:?\s+")
ERROR = re.compile(r"^\s*ERROR:\s*")


def main():
    parser = argparse.ArgumentParser(description="Show the lines that a check caught on a bad case")
    parser.add_argument("--after", type=int, default=0, help="lines after each match to show as well")
    parser.add_argument("pattern")
    parser.add_argument("log")
    arguments = parser.parse_args()
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        print(f"caught: FAIL {arguments.log} is missing")
        return 1
    pattern = re.compile(arguments.pattern)
    shown = []
    follow = 0
    for line in lines:
        if pattern.search(line):
            text, count = LEADING.subn(lambda match: match.group(1) or "", line, count=1)
            if not count:
                text = ERROR.sub("", text)
            shown.append("  caught: " + text.strip().replace("FAIL", "fail"))
            follow = arguments.after
        elif follow:
            shown.append("      " + line.replace("FAIL", "fail"))
            follow -= 1
    if not shown:
        print(f"caught: FAIL no line of {arguments.log} matches '{arguments.pattern}'")
        return 1
    print("\n".join(shown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
