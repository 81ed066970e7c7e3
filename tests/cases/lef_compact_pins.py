"""A hand-off LEF with one signal pin moved to another edge and one on another layer"""

import re
import sys


def pin_port(lef, name):
    """The match of a pin's single LAYER and RECT"""
    pattern = re.compile(rf"(PIN {re.escape(name)}\n(?:(?!\n  END ).)*?PORT\n\s*LAYER )(\S+)( ;\n\s*RECT\s+)"
                         rf"(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
    match = pattern.search(lef)
    if not match:
        raise SystemExit(f"case: no pin {name} with a layer and a rectangle in the LEF")
    return match


def main():
    good, bad = sys.argv[1], sys.argv[2]
    with open(good) as handle:
        lef = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
    if not size:
        raise SystemExit("case: no SIZE in the LEF")
    height = float(size.group(2))

    # Move dec_valid from the north edge to the south edge, at the same x, layer and shape
    match = pin_port(lef, "dec_valid")
    x0, y0, x1, y1 = (float(match.group(index)) for index in range(4, 8))
    if abs(y1 - height) > 1e-6 or y0 <= 0:
        raise SystemExit(f"case: dec_valid is not on the north edge of the LEF ({y0} to {y1}, height {height})")
    moved = f"{match.group(4)} 0 {match.group(6)} {y1 - y0:.3f}"
    lef = lef[:match.start(4)] + moved + lef[match.end(7):]
    print(f"case: dec_valid moved from the north edge to the south edge at x {x0:.3f} in {bad}")

    # Put iss_op[3] on M4 instead of M5, in the same place
    match = pin_port(lef, "iss_op[3]")
    if match.group(2) != "M5":
        raise SystemExit(f"case: iss_op[3] is on {match.group(2)}, not M5")
    lef = lef[:match.start(2)] + "M4" + lef[match.end(2):]
    print(f"case: iss_op[3] moved from M5 to M4 in {bad}")

    with open(bad, "w") as handle:
        handle.write(lef)


if __name__ == "__main__":
    main()
