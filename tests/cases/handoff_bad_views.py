"""Damaged hand-off views"""

import os
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("case: unbalanced Liberty group")


def timing_groups(text, pin):
    """(start, end) of each timing group of a pin"""
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    groups = []
    at = text.find("timing()", start, end)
    while at >= 0:
        groups.append((at, group_end(text, at)))
        at = text.find("timing()", groups[-1][1], end)
    return groups


def main():
    good, bad = sys.argv[1], sys.argv[2]
    os.makedirs(bad, exist_ok=True)
    for name in os.listdir(good):
        if name not in ("wsched.lef", "wsched_slow.lib", "wsched_func.sdc"):
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))

    # Move dec_valid from the north edge to the middle of the east edge
    with open(os.path.join(good, "wsched.lef")) as handle:
        lef = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
    width, height = float(size.group(1)), float(size.group(2))
    moved = f"LAYER M4 ;\n        RECT  {width - 0.084:.3f} {height / 2:.3f} {width:.3f} {height / 2 + 0.024:.3f} ;"
    lef, count = re.subn(r"(PIN dec_valid\n.*?PORT\n\s*)LAYER \S+ ;\n\s*RECT [^;]+;", rf"\g<1>{moved}", lef,
                         count=1, flags=re.S)
    if count != 1:
        raise SystemExit("case: no pin dec_valid in the LEF")
    with open(os.path.join(bad, "wsched.lef"), "w") as handle:
        handle.write(lef)
    print("case: dec_valid moved to the east edge of wsched.lef")

    # Drop launch_valid's setup arc and make iss_valid's late clock-to-output 20 ps slower at SS
    with open(os.path.join(good, "wsched_slow.lib")) as handle:
        liberty = handle.read()
    setup = [group for group in timing_groups(liberty, "launch_valid") if "setup_rising" in liberty[slice(*group)]]
    if len(setup) != 1:
        raise SystemExit("case: launch_valid has no single setup arc")
    liberty = liberty[:setup[0][0]] + liberty[setup[0][1]:]
    late = [group for group in timing_groups(liberty, "iss_valid")
            if "rising_edge" in liberty[slice(*group)] and "sdf_cond" not in liberty[slice(*group)]]
    if len(late) != 1:
        raise SystemExit("case: iss_valid has no single late clock arc")
    group = liberty[slice(*late[0])]
    slower = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)",
                    lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?",
                                                          lambda number: f"{float(number.group()) + 20:g}",
                                                          match.group(2)) + match.group(3), group)
    liberty = liberty[:late[0][0]] + slower + liberty[late[0][1]:]
    with open(os.path.join(bad, "wsched_slow.lib"), "w") as handle:
        handle.write(liberty)
    print("case: launch_valid setup arc dropped and iss_valid 20 ps later in wsched_slow.lib")

    # Name a cell that the netlist lacks
    with open(os.path.join(good, "wsched_func.sdc")) as handle:
        sdc = handle.read()
    with open(os.path.join(bad, "wsched_func.sdc"), "w") as handle:
        handle.write(sdc + "set_false_path -to [get_pins {no_such_cell/D}]\n")
    print("case: wsched_func.sdc names no_such_cell/D")


if __name__ == "__main__":
    main()
