#!/usr/bin/env python3
# Run lists and verdicts of the lane-PC harness

import argparse
import json
import re
import sys
from pathlib import Path

DIRECTED = ["lp_launch", "lp_uniform_branch", "lp_divergent_branch", "lp_barrier", "lp_exit", "lp_alarm",
            "lp_reconverge", "lp_straight"]

# Further seeds of each set: the random run, and every other run of the release's set
SETS = {
    "short": {"random": range(2, 42), "other": range(2, 4), "directed": True},
    "full": {"random": range(2, 1002), "other": range(2, 52), "directed": True},
    "directed": {"random": range(0), "other": range(0), "directed": True},
    "release": {"random": range(0), "other": range(0), "directed": False},
}


def run_name(plusargs):
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    return f"{test.group(1) if test else 'workload'}.{seed.group(1) if seed else '1'}"


# One line a run: name, the simulator's seed, then the plusargs
def write_runs(arguments):
    design = json.loads(Path(arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    release = design["bench"]["plusargs"]
    chosen = SETS[arguments.set]
    rows = []
    for plusargs in release:
        rows.append(plusargs)
    tests = [re.search(r"\+test=(\S+)", plusargs).group(1) for plusargs in release]
    for seed in chosen["random"]:
        rows.append(f"+test=random +seed={seed}")
    for test in tests:
        if test == "random":
            continue
        for seed in chosen["other"]:
            rows.append(f"+test={test} +seed={seed}")
    if chosen["directed"]:
        rows += [f"+test={test}" for test in DIRECTED]
    names = set()
    lines = []
    for plusargs in rows:
        name = run_name(plusargs)
        if name in names:
            sys.exit(f"lp_runs: run {name} listed twice")
        names.add(name)
        seed = re.search(r"\+seed=(\d+)", plusargs)
        lines.append(f"{name} {seed.group(1) if seed else 1} {plusargs} +period_ns={period}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"lp_runs: {len(lines)} runs in the {arguments.set} set ({len(release)} of the release's set)")


# Judge one log: the bench's own verdict and the lane-PC check's summary
def judge(log_path, rc_path):
    if not log_path.exists():
        return "no log"
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()
    rc = rc_path.read_text().strip() if rc_path.exists() else "missing"
    fails = [line for line in lines if line.startswith("FAIL")]
    summary = [line for line in lines if line.startswith("lane-pc: ")]
    if fails:
        return fails[0]
    if rc != "0":
        return f"simulator exit {rc}"
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return "no BENCH PASS"
    if not summary:
        return "no lane-pc summary: the check did not run"
    problems = re.search(r", (\d+) problems", summary[-1])
    if problems is None or problems.group(1) != "0":
        return summary[-1]
    return None


# Known misses: rows of the pending file whose key is KEY:RUN, each with its reason. A missing or
# unreadable file stops the verdict, as does a row without a reason.
def read_pending(path, key):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if not words[0].startswith(key + ":"):
            continue
        if len(words) < 2 or not words[1].strip():
            sys.exit(f"lp_runs: {path} line {number}: row {words[0]} has no reason")
        rows[words[0][len(key) + 1:]] = words[1].strip()
    return rows


# A listed run stands as a known miss only when it fails as its row says: every FAIL line of its log
# is quoted in the row, the simulator exited 0, the bench ended, and the lane-PC check ran with no
# problem. Anything else is returned as the run's failure.
def listed_problem(log_path, rc_path, reason):
    if not log_path.exists():
        return "no log"
    lines = log_path.read_text(errors="replace").splitlines()
    rc = rc_path.read_text().strip() if rc_path.exists() else "missing"
    if rc != "0":
        return f"simulator exit {rc}"
    fails = [line for line in lines if line.startswith("FAIL")]
    unlisted = [line for line in fails if line[len("FAIL"):].strip() not in reason]
    if unlisted:
        return f"{unlisted[0]} (not the failure that its pending row quotes)"
    if "BENCH FAIL" not in lines:
        return "no BENCH FAIL, though the run is listed as failing"
    summary = [line for line in lines if line.startswith("lane-pc: ")]
    if not summary:
        return "no lane-pc summary: the check did not run"
    problems = re.search(r", (\d+) problems", summary[-1])
    if problems is None or problems.group(1) != "0":
        return summary[-1]
    return None


def verdicts(arguments):
    folder = Path(arguments.folder)
    runs = [line.split()[0] for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    pending = read_pending(arguments.pending, arguments.pending_key) if arguments.pending else {}
    failed = []
    listed = []
    covered = {}
    commits = 0
    lanes = 0
    for name in runs:
        problem = judge(folder / f"{name}.log", folder / f"{name}.rc")
        if name in pending:
            if problem is None:
                failed.append((name, f"passes, yet {arguments.pending} lists it as {arguments.pending_key}:{name}; "
                                     "remove the row"))
                continue
            other = listed_problem(folder / f"{name}.log", folder / f"{name}.rc", pending[name])
            if other is not None:
                failed.append((name, other))
                continue
            listed.append((name, problem))
        elif problem is not None:
            failed.append((name, problem))
            continue
        text = (folder / f"{name}.log").read_text(errors="replace")
        for key, count in re.findall(r"^lp-cover (\S+) (\d+)$", text, re.M):
            covered[key] = covered.get(key, 0) + int(count)
        summary = re.search(r"^lane-pc: (\d+) commits judged, (\d+) lane PCs compared", text, re.M)
        commits += int(summary.group(1))
        lanes += int(summary.group(2))
        if arguments.show:
            for line in text.splitlines():
                if line.startswith(("CASE ", "pc-bank clocks")):
                    print(f"  {name}: {line}")
    passed = len(runs) - len(failed) - len(listed)
    print(f"{arguments.label}: {passed} of {len(runs)} runs pass"
          + (f", {len(listed)} fail{'s' if len(listed) == 1 else ''} as {arguments.pending} lists "
             f"({', '.join(name for name, _ in listed)})" if listed else "")
          + f", {commits} commits judged, {lanes} lane PCs compared")
    for name, problem in listed:
        print(f"{arguments.label}: PENDING {name}: {problem}")
    if covered:
        print(f"{arguments.label}: uniform bit " + ", ".join(f"{key} {count}" for key, count in covered.items()))
    for name, problem in failed[:arguments.limit]:
        print(f"{arguments.label}: FAIL {name}: {problem}")
    if len(failed) > arguments.limit:
        print(f"{arguments.label}: and {len(failed) - arguments.limit} more runs failed")
    if arguments.expect_fail:
        if not failed:
            print(f"{arguments.label}: every run passed, but the case must fail")
            return 1
        return 0
    return 1 if failed or not runs else 0


# Show how a bad copy fails: the first failure of each run, and whether the expected check is among them
def first_fail(arguments):
    folder = Path(arguments.folder)
    runs = [line.split()[0] for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    failing = 0
    expected = 0
    expected_first = 0
    first_names = []
    shown = 0
    for name in runs:
        log = folder / f"{name}.log"
        if not log.exists():
            print(f"{arguments.label}: FAIL {name}: no log")
            return 1
        fails = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("FAIL")]
        if not fails:
            continue
        failing += 1
        hits = [line for line in fails if arguments.expect in line]
        if not hits and arguments.first_in:
            print(f"{arguments.label}: {name} fails by another check: {fails[0][:200]}")
        if hits:
            expected += 1
            if arguments.expect in fails[0]:
                expected_first += 1
                first_names.append(name)
            if shown < 3:
                print(f"{arguments.label}: {name}: {hits[0][:220]}")
                if hits[0] != fails[0]:
                    print(f"{arguments.label}: {name}: after {fails[0][:200]}")
                shown += 1
    print(f"{arguments.label}: {failing} of {len(runs)} runs fail; '{arguments.expect}' fails {expected} of them, "
          f"in {expected_first} as the first failure")
    if arguments.first_in and sorted(arguments.first_in) != sorted(first_names):
        print(f"{arguments.label}: FAIL {' '.join(arguments.first_in)} must each fail first by the check")
        return 1
    return 0 if expected else 1


def main():
    parser = argparse.ArgumentParser(description="Run lists and verdicts of the lane-PC harness")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="write a run list")
    runs.add_argument("--design", required=True, help="design.json of release 1.3's patched copy")
    runs.add_argument("--set", choices=sorted(SETS), required=True)
    runs.add_argument("--out", required=True)
    judged = commands.add_parser("verdicts", help="judge the logs of a run list")
    judged.add_argument("--runs", required=True)
    judged.add_argument("--folder", required=True)
    judged.add_argument("--label", required=True)
    judged.add_argument("--limit", type=int, default=10)
    judged.add_argument("--show", action="store_true", help="print the directed cases and clock counts")
    judged.add_argument("--expect-fail", action="store_true", help="pass only when some run fails")
    judged.add_argument("--pending", help="file of known misses, whose rows KEY:RUN must fail as quoted")
    judged.add_argument("--pending-key", default="lp-verify", help="the rows' key (default lp-verify)")
    first = commands.add_parser("first-fail", help="the first failures of a bad copy's runs")
    first.add_argument("--runs", required=True)
    first.add_argument("--folder", required=True)
    first.add_argument("--label", required=True)
    first.add_argument("--expect", required=True, help="text that some failure must hold")
    first.add_argument("--first-in", nargs="+", help="runs that must fail first by the check")
    arguments = parser.parse_args()
    if arguments.command == "first-fail":
        return first_fail(arguments)
    if arguments.command == "runs":
        write_runs(arguments)
        return 0
    return verdicts(arguments)


if __name__ == "__main__":
    sys.exit(main())
