"""Worst output transition at a Liberty view's largest load"""

import re
import sys


def fail(text):
    raise SystemExit(f"transitions: FAIL {text}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: output_transitions.py VIEW.lib")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error.strerror}")

    # Take the last entry of each transition table of each output pin
    worst = {"rise": (0.0, ""), "fall": (0.0, "")}
    outputs = 0
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*output\s*;(.*?)(?=\n    pin\s*\(|\Z)', text, re.S):
        outputs += 1
        for kind, body in re.findall(r"(rise|fall)_transition\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", match.group(2), re.S):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', body)]
            if not rows:
                fail(f"unreadable {kind}_transition table of {match.group(1)}")
            value = max(row[-1] for row in rows)
            if value > worst[kind][0]:
                worst[kind] = (value, match.group(1))
    if not outputs or not worst["rise"][1] or not worst["fall"][1]:
        fail(f"no output pin with transition tables in {sys.argv[1]}")
    print(f"transitions: {outputs} output pins in {sys.argv[1]}")
    for kind in ("rise", "fall"):
        print(f"transitions: worst {kind} at the largest load {worst[kind][0]:.1f} ps, {worst[kind][1]}")


main()
