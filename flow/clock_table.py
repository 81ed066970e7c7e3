# Table of clock insertion at each macro, for a run record
#
# usage: clock_table.py REPORT_DIR
# Reads clock_slow.rpt, clock_typical.rpt and clock_fast.rpt of make clocks and prints, in
# reStructuredText, the latest clock pin of each macro at each corner, then the range and skew
# over all sinks. It fails on a missing report, an unread line or a macro missing at a corner.

import os
import re
import sys

corners = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"clock-table: FAIL no {path}")
    macros = {}
    summary = {}
    section = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line == "macro clock pins":
                section = "macros"
                continue
            pin = re.match(r"^(\S+)/(\S+)\s+(\S+)\s+([-\d.]+)$", line)
            total = re.match(r"^(latest|earliest|skew)\s+([-\d.]+)", line)
            if section == "macros" and pin:
                instance = pin.group(1)
                macros[instance] = max(macros.get(instance, -1e9), float(pin.group(4)))
            elif total:
                summary[total.group(1)] = float(total.group(2))
            elif re.match(r"^\d+ sinks", line) or line.startswith("clk insertion"):
                section = None
            else:
                raise SystemExit(f"clock-table: FAIL {path}: cannot read '{line}'")
    if not macros or len(summary) != 3:
        raise SystemExit(f"clock-table: FAIL {path} lacks the macro pins or the summary")
    return macros, summary


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_table.py REPORT_DIR")
    reports = {name: read_report(os.path.join(sys.argv[1], f"clock_{name}.rpt")) for name, _ in corners}
    names = sorted(reports["slow"][0], key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - macro (latest of its clock pins)")
    for _, label in corners:
        print(f"     - {label}")
    for name in names:
        print(f"   * - ``{name}``")
        for corner, _ in corners:
            if name not in reports[corner][0]:
                raise SystemExit(f"clock-table: FAIL {name} is missing at {corner}")
            print(f"     - {reports[corner][0][name]:.1f} ps")
    print("   * - every sink: earliest to latest, skew")
    for corner, _ in corners:
        summary = reports[corner][1]
        print(f"     - {summary['earliest']:.1f} to {summary['latest']:.1f} ps, {summary['skew']:.1f} ps")


main()
