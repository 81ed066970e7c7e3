"""Static drop at the sensor's supply pins"""

import csv
import os
import re
import sys


SENSOR = "u_throttle.u_sensor"
LIMIT_PERCENT = 2.0


def supply_volts(log_path):
    with open(log_path) as log:
        for line in log:
            found = re.match(r"^Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    raise SystemExit(f"sensor-ir: FAIL no supply voltage in {log_path}")


def pin_volts(csv_path, pin):
    with open(csv_path) as table:
        rows = [row for row in csv.DictReader(table) if row["Instance"] == SENSOR and row["Terminal"] == pin]
    if len(rows) != 1:
        raise SystemExit(f"sensor-ir: FAIL {len(rows)} rows for {SENSOR}/{pin} in {csv_path}")
    return float(rows[0]["Voltage"])


def main():
    run_dir = sys.argv[1]
    ir_dir = os.path.join(run_dir, "ir")
    vdds_csv = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ir_dir, "VDDS.voltage.csv")
    print(f"sensor-ir: reading {vdds_csv} and {os.path.join(ir_dir, 'VSS.voltage.csv')}")

    # Measure each supply pin of the sensor against its rail
    supply = supply_volts(os.path.join(ir_dir, "VDDS.log"))
    drops = {
        "VDDS": supply - pin_volts(vdds_csv, "VDDS"),
        "VSS": pin_volts(os.path.join(ir_dir, "VSS.voltage.csv"), "VSS"),
    }

    # Judge each against the limit
    failures = 0
    for pin, drop in drops.items():
        percent = 100.0 * drop / supply
        verdict = "ok" if percent <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"sensor-ir: {verdict} {SENSOR}/{pin} drop {1000 * drop:.1f} mV, {percent:.2f}% of {supply:.3f} V (at most {LIMIT_PERCENT}%)")
    if failures:
        sys.exit(1)
    print("sensor-ir: both supply pins within the limit")


if __name__ == "__main__":
    main()
