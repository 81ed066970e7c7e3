#!/usr/bin/env python3
# Toggle coverage of the lanes unit's new logic, from the simulator's activity files

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")

# Every functional run holds scan_en low, so the gates' test pins are left to the shift simulation
TEST_PINS = re.compile(r"(^|/)(scan_en|test_enable|SE)$")


# Net bits of one activity file, by path below the scope: (time at 0, time at 1, toggles)
def read_activity(path):
    nets = {}
    scope = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            scope.append(line.split(None, 1)[1].replace("\\", ""))
        elif line == "(NET":
            scope.append(None)
        elif line == ")":
            if scope:
                scope.pop()
        else:
            match = ENTRY.match(line)
            if match and scope:
                names = [name for name in scope if name is not None]
                key = "/".join(names[4:] + [match.group(1).replace("\\", "")])
                nets[key] = (int(match.group(2)), int(match.group(3)), int(match.group(5)))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Toggle coverage of the nets that the patch adds to the lanes unit")
    parser.add_argument("--reference", required=True, help="activity file of release 1.3's lanes unit, for its net names")
    parser.add_argument("--runs", required=True, help="run list")
    parser.add_argument("--folder", required=True, help="folder of the patched RTL's activity files, NAME.saif")
    parser.add_argument("--out", required=True, help="table of every new bit")
    arguments = parser.parse_args()

    old = set(read_activity(Path(arguments.reference)))
    if not old:
        print(f"lp-coverage: no nets in {arguments.reference}")
        return 1
    runs = [line.split()[0] for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    seen_low = {}
    seen_high = {}
    best = {}
    for name in runs:
        path = Path(arguments.folder) / f"{name}.saif"
        if not path.exists():
            print(f"lp-coverage: no activity file for {name}")
            return 1
        for key, (low, high, toggles) in read_activity(path).items():
            if key in old:
                continue
            seen_low[key] = seen_low.get(key, 0) + low
            seen_high[key] = seen_high.get(key, 0) + high
            best[key] = max(best.get(key, 0), toggles)

    rows = []
    covered = 0
    for key in sorted(best):
        both = seen_low[key] > 0 and seen_high[key] > 0
        full = both and best[key] >= 2
        covered += full
        rows.append(f"{key} {'covered' if full else 'held both' if both else 'stuck'} "
                    f"time_low_ps {seen_low[key]} time_high_ps {seen_high[key]} most_toggles_in_a_run {best[key]}")
    Path(arguments.out).write_text("# written by flow/lp_coverage.py\n" + "\n".join(rows) + "\n")
    missed = [row.split()[0] for row in rows if " covered " not in row]
    groups = {}
    for key in best:
        group = re.sub(r"\[\d+\]", "[]", key)
        total, hit = groups.get(group, (0, 0))
        groups[group] = (total + 1, hit + (key not in missed))
    functional = [key for key in best if not TEST_PINS.search(key)]
    functional_covered = sum(1 for key in functional if key not in missed)
    print(f"lp-coverage: {covered} of {len(best)} new bits of the lanes unit were 0 and 1 and toggled both ways "
          f"in one run, over {len(runs)} runs ({100.0 * covered / max(len(best), 1):.1f}%)")
    print(f"lp-coverage: {functional_covered} of {len(functional)} without the clock gates' test pins, which scan_en "
          f"holds low in every run ({100.0 * functional_covered / max(len(functional), 1):.1f}%)")
    for group, (total, hit) in sorted(groups.items()):
        if hit < total:
            print(f"lp-coverage: {group}: {hit} of {total} bits")
    if not best:
        print("lp-coverage: the patched lanes unit has no new nets")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
