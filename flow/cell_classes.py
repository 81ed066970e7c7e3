"""Cell area of a routed DEF by class"""

import os
import re
import sys

CLASSES = (
    ("taps and end caps", r"^(TAP_|PHY_)"),
    ("spares", r"^spare_"),
    ("clock tree", r"^(clkbuf_|clock_)"),
    ("hold buffers", r"^hold\d"),
    ("setup and slew repair", r"^(rebuffer|load_slew|remap|split|max_cap|max_length|wire)\d"),
    ("port buffers", r"^(input|output|port_buffer_|scan_in_buffer)"),
)


def fail(text):
    raise SystemExit(f"cells: FAIL {text}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_classes.py DEF LEF...")
    sizes = lef_sizes(sys.argv[2:])
    text = open(sys.argv[1]).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{sys.argv[1]} has no COMPONENTS section")
    areas = {}
    counts = {}
    gates = 0.0
    statements = [item for item in re.split(r"^\s*- ", match.group(2), flags=re.M) if item.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"COMPONENTS holds {len(statements)} statements, not {match.group(1)}")
    for statement in statements:
        name, master = statement.split()[:2]
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if sizes[master] > 100:
            kind = "macros"
        elif master.startswith("ICG"):
            kind = "clock gates"
        else:
            kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), "synthesized logic")
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
        counts[kind] = counts.get(kind, 0) + 1
    order = ["synthesized logic", "clock gates"] + [label for label, _ in CLASSES] + ["macros"]
    for kind in order:
        print(f"cells: {kind:<22} {counts.get(kind, 0):>7} cells {areas.get(kind, 0.0):>10.1f} um2")
    logic = sum(area for kind, area in areas.items() if kind != "macros")
    print(f"cells: {'all but macros':<22} {sum(c for k, c in counts.items() if k != 'macros'):>7} cells {logic:>10.1f} um2")


main()
