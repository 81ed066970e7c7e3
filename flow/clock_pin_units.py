"""Register clock-pin power by unit, from the clock_pins.tsv that flow/power_parts.tcl writes"""

import sys
from collections import defaultdict

UNITS = ["u_lanes", "u_select", "u_issue", "u_intake", "u_scoreboard", "u_barrier", "u_branch",
         "u_regs", "u_ring", "u_throttle", "top"]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_pin_units.py CLOCK_PINS_TSV")
    power = defaultdict(float)
    count = defaultdict(int)
    gated = defaultdict(int)
    rows = 0
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("register\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                register, _cell, unit, behind_gate, clock_pin_w, _internal_w = fields
                watts = float(clock_pin_w)
            except ValueError:
                raise SystemExit(f"clock pins: FAIL {sys.argv[1]} line {number}: cannot read {line.strip()!r}")
            if unit not in UNITS:
                raise SystemExit(f"clock pins: FAIL {sys.argv[1]} line {number}: {register} has unit {unit!r}")
            power[unit] += watts
            count[unit] += 1
            gated[unit] += behind_gate == "1"
            rows += 1
    if rows == 0:
        raise SystemExit(f"clock pins: FAIL {sys.argv[1]} has no register row")
    print("clock pins: unit, register clock pins mW, registers, behind a gate")
    for unit in UNITS:
        print(f"clock pins: {unit} {power[unit] * 1e3:.3f} {count[unit]} {gated[unit]}")
    print(f"clock pins: all {sum(power.values()) * 1e3:.3f} {rows} {sum(gated.values())}")


if __name__ == "__main__":
    main()
