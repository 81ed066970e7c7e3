# Drop record of a sign-off run: what each macro kind drew, and where the worst points lie
#
# usage: drop_summary.py SIGNOFF_OUT CONFIG LIMITS
# Reads the run's power/instances.tsv (each instance's power from its Liberty and the activity),
# ir/NET.voltage.csv for VDD, VSS and VDDS, the feed points of CONFIG's [power] table and the
# macro power that LIMITS assumes (power.macro_mw), which the drop run adds to each macro's own.
# It fails on a missing file, column or macro kind, and on a line it cannot read.

import csv
import math
import os
import sys
import tomllib

nominal_v = 0.70
nets = ("VDD", "VSS", "VDDS")


def fail(text):
    raise SystemExit(f"drop: FAIL {text}")


def read_table(path, delimiter):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text, delimiter=delimiter))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: cannot read {key} in {row}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_summary.py SIGNOFF_OUT CONFIG LIMITS")
    out, config_path, limits_path = sys.argv[1:]
    with open(config_path, "rb") as text:
        sources = tomllib.load(text).get("power", {}).get("sources", {})
    with open(limits_path, "rb") as text:
        assumed = tomllib.load(text).get("power", {}).get("macro_mw", {})
    if not assumed:
        fail(f"{limits_path} gives no power.macro_mw")

    # Power of each macro kind: its Liberty power in the run, and the assumption added to it
    power_path = os.path.join(out, "power", "instances.tsv")
    kinds = {kind: [] for kind in assumed}
    for row in read_table(power_path, "\t"):
        if row.get("cell") in kinds:
            kinds[row["cell"]].append(number(row, "total_w", power_path) * 1000.0)
    print(f"drop: macro power in {out} (mW): Liberty with the activity, plus power.macro_mw of {limits_path}")
    print(f"drop:   {'kind':20} {'count':>5} {'Liberty':>8} {'assumed':>8} {'each':>8} {'all':>8}")
    total = 0.0
    for kind, powers in kinds.items():
        if not powers:
            fail(f"{power_path} holds no {kind}")
        liberty = sum(powers) / len(powers)
        each = liberty + assumed[kind]
        total += each * len(powers)
        print(f"drop:   {kind:20} {len(powers):5d} {liberty:8.3f} {assumed[kind]:8.3f} {each:8.3f} {each * len(powers):8.2f}")
    assumption = sum(assumed[kind] * len(powers) for kind, powers in kinds.items())
    print(f"drop:   all macros {total:.2f} mW, of it {assumption:.2f} mW the specification's assumption")

    # Worst point of each net, and how far it lies from the nearest feed point of its net
    for net in nets:
        path = os.path.join(out, "ir", f"{net}.voltage.csv")
        feeds = [(point[1], point[2]) for point in sources.get(net, [])]
        if not feeds:
            fail(f"{config_path} gives no feed points of {net}")
        worst = None
        for row in read_table(path, ","):
            volts = number(row, "Voltage", path)
            drop = volts if net == "VSS" else nominal_v - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), number(row, "X location", path),
                         number(row, "Y location", path))
        drop, instance, x, y = worst
        feed = min(math.hypot(x - fx, y - fy) for fx, fy in feeds)
        print(f"drop: {net:4} worst {drop * 1000:.2f} mV ({drop / nominal_v * 100:.2f}%) at {instance} "
              f"({x:.2f}, {y:.2f}), {feed:.1f} um from the nearest {net} feed point")


main()
