#!/usr/bin/env python3
# Mutants of the lanes unit of the lower-power level

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lp_runs  # noqa: E402
import lp_trace_compare  # noqa: E402

FILE = "rtl/wsched_lanes.sv"

# One mutant a block: name, what it breaks, then the text to find in the patched unit and its replacement.
# A mutant that no port and no live lane can tell apart says why, and must survive. A block may make
# several edits in turn; a file line sends the edits after it to that file instead of the lanes unit.
MUTANTS = """
name: read_ungated
what: a uniform warp's S1 reads the banks
find: assign pc_read        = stage1_read && !stage1_uniform;
replace: assign pc_read        = stage1_read;

name: write_ungated
what: every commit writes the banks
find: .write_enable  (pc_write),
replace: .write_enable  (stage6_pc_write),

name: launch_writes
what: a launch pass writes PC 0 into the banks
find: write_banks       <= !stage5_launch && (
replace: write_banks       <= (

name: resolve_takes_warp_pc
what: a uniform warp's resolution takes the warp PC, not the search result
find: assign stage4_take_warp = stage4_uniform && !stage4_resolve;
replace: assign stage4_take_warp = stage4_uniform;

name: never_take_warp_pc
what: S5 always takes the search over the banks
find: assign stage4_take_warp = stage4_uniform && !stage4_resolve;
replace: assign stage4_take_warp = 1'b0;

name: warp_pc_wrong_warp
what: S5 reads the warp PC of the neighbouring warp
find: warp_pc[stage4_warp] : level5_pc;
replace: warp_pc[stage4_warp ^ 5'd1] : level5_pc;

name: lanes_from_search
what: a uniform warp's lane mask comes from the stale search
find: stage4_take_warp ? stage4_runnable : level5_lanes;
replace: level5_lanes;

name: runnable_early
what: the runnable lanes carried beside the search skip a stage
find: stage4_runnable    <= stage3_runnable;
replace: stage4_runnable    <= stage2_runnable;

name: uniform_stage_stuck
what: the uniform flag of S2 is never set
find: stage2_uniform  <= stage1_uniform;
replace: stage2_uniform  <= 1'b0;

name: taken_outside_mask
what: taken bits outside the branch mask count in the coherence test
find: assign stage5_taken_lanes = stage5_taken & stage5_branch_mask;
replace: assign stage5_taken_lanes = stage5_taken;

name: any_taken_is_all
what: a resolution with any lane taken counts as taken by all
find: assign stage5_all_taken   = (stage5_taken_lanes == stage5_branch_mask);
replace: assign stage5_all_taken   = (stage5_taken_lanes != 32'd0);

name: not_taken_divergent
what: a resolution taken by no lane counts as divergent
find: assign stage5_coherent    = stage5_all_taken || (stage5_taken_lanes == 32'd0);
replace: assign stage5_coherent    = stage5_all_taken;

name: divergent_write_branch_lanes
what: a divergent resolution of a uniform warp writes the branch lanes only
find: stage5_write_mask = stage5_uniform ? '1 : stage5_branch_mask;
replace: stage5_write_mask = stage5_branch_mask;
equivalent: a uniform warp's branch mask holds every live lane until the resolution, so only lanes that are never live again differ

name: launch_not_set
what: a launch pass leaves the bit clear
find: assign warp_set = write_launch ||
replace: assign warp_set = 1'b0 ||

name: divergent_kept
what: a divergent resolution keeps the bit
find: (write_uniform && (!write_resolve || write_coherent)) ||
replace: (write_uniform) ||

name: split_never_sets
what: a split that holds every live lane leaves the bit clear
find: (!write_uniform && !write_resolve && stage6_all_live);
replace: 1'b0;

name: split_always_sets
what: every split sets the bit
find: (!write_uniform && !write_resolve && stage6_all_live);
replace: (!write_uniform && !write_resolve);

name: clear_not_clocked
what: the divergent clear does not clock the warp's flops
find: assign warp_change  = stage6_pc_write && (warp_set || (write_uniform && write_resolve));
replace: assign warp_change  = stage6_pc_write && warp_set;

name: warp_clocked_without_commit
what: the warp's flops are clocked in cycles without a commit
find: assign warp_change  = stage6_pc_write && (warp_set || (write_uniform && write_resolve));
replace: assign warp_change  = warp_set || (write_uniform && write_resolve);

name: taken_by_coherence
what: a resolution that no lane takes moves the warp to the target
find: assign warp_pc_next = (write_resolve && write_all_taken) ? write_target : write_branch_next;
replace: assign warp_pc_next = (write_resolve && write_coherent) ? write_target : write_branch_next;

name: warp_gate_aliased
what: the warp gate decodes four warp bits of five
find: .enable      ((warp_change && (stage6_warp == 5'(w))) || reset),
replace: .enable      ((warp_change && (stage6_warp[3:0] == 4'(w % 16))) || reset),

name: warp_gate_no_reset
what: the reset does not reach the warp's flops
find: .enable      ((warp_change && (stage6_warp == 5'(w))) || reset),
replace: .enable      ((warp_change && (stage6_warp == 5'(w)))),

name: bit_resets_set
what: the reset sets the bit
find: uniform_bit <= 1'b0;
replace: uniform_bit <= 1'b1;

name: next_pc_plus_two
what: the next PC of a split is the lowest PC plus two
find: assign stage5_next_pc = stage5_lowest + 32'd1;
replace: assign stage5_next_pc = stage5_lowest + 32'd2;

name: resolve_lanes_swapped
what: resolved lanes take the target when not taken
find: stage2_pc[l] = stage2_taken[l] ? stage2_target : branch_next_pc;
replace: stage2_pc[l] = stage2_taken[l] ? branch_next_pc : stage2_target;

name: barrier_exit_decode
what: barrier bank 0's macro enable, and with it its clock gate, decodes the exit-without-waiters state as the exit write, as sign-off's mutant 28 of the level does in the netlist
file: rtl/wsched_barrier.sv
find: .enable       (ram_enable),
replace: .enable       ((h == 0) ? (ram_enable ^ (u_sequencer.state == 3'd5) ^ (u_sequencer.state == 3'd7)) : ram_enable),
"""


def parse_mutants():
    mutants = []
    for block in MUTANTS.strip().split("\n\n"):
        fields = {"edits": []}
        file = FILE
        find = None
        for line in block.splitlines():
            key, _, value = line.partition(":")
            key, value = key.strip(), value.strip()
            if key == "file":
                file = value
            elif key == "find" and find is None:
                find = value
            elif key == "replace" and find is not None:
                fields["edits"].append((file, find, value))
                find = None
            elif key in ("name", "what", "equivalent") and key not in fields:
                fields[key] = value
            else:
                sys.exit(f"lp_mutants: unexpected line in a mutant block: {line}")
        if {"name", "what"} - fields.keys() or not fields["edits"] or find is not None:
            sys.exit(f"lp_mutants: incomplete mutant block:\n{block}")
        mutants.append(fields)
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit("lp_mutants: mutant names must be unique")
    return mutants


# Copy the patched RTL with one change in the lanes unit
def prepare(arguments):
    mutants = {mutant["name"]: mutant for mutant in parse_mutants()}
    mutant = mutants[arguments.name]
    target = Path(arguments.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(Path(arguments.source) / "rtl", target / "rtl")
    for file, find, replace in mutant["edits"]:
        path = target / file
        text = path.read_text()
        count = text.count(find)
        if count != 1:
            print(f"lp_mutants: {mutant['name']}: the text to replace occurs {count} times in {file}")
            return 1
        path.write_text(text.replace(find, replace))
    print(f"lp_mutants: {mutant['name']}: {mutant['what']}")
    return 0


# Killed when a run fails or a trace differs from release 1.3's
def report(arguments):
    runs = [line.split()[0] for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    folder = Path(arguments.folder)
    # A run listed as a known miss fails on release 1.3's RTL too, so its failure as listed kills no
    # mutant; any other failure of it, and any change of its trace, still does.
    pending = lp_runs.read_pending(arguments.pending, arguments.pending_key) if arguments.pending else {}
    rows = []
    for mutant in parse_mutants():
        runs_folder = folder / mutant["name"] / "runs"
        if not (runs_folder / "done").exists():
            rows.append((mutant, "ERROR", "not built or not run"))
            continue
        failing = []
        differing = []
        lane_check = 0
        missing = [name for name in runs if not (runs_folder / f"{name}.trace").exists()]
        if missing:
            rows.append((mutant, "ERROR", f"{len(missing)} traces missing, first {missing[0]}"))
            continue
        for name in runs:
            problem = lp_runs.judge(runs_folder / f"{name}.log", runs_folder / f"{name}.rc")
            if problem is not None and name in pending and \
                    lp_runs.listed_problem(runs_folder / f"{name}.log", runs_folder / f"{name}.rc", pending[name]) is None:
                problem = None
            if problem is not None:
                failing.append((name, problem))
                if "lane-pc: " in problem or "lp_straight: PC banks" in problem:
                    lane_check += 1
            difference = lp_trace_compare.compare_pair(Path(arguments.reference) / f"{name}.trace",
                                                       runs_folder / f"{name}.trace")
            if difference is not None:
                differing.append((name, difference))
        if (failing or differing) and "equivalent" in mutant:
            rows.append((mutant, "ERROR", "listed as equivalent, yet killed: " + (differing or failing)[0][1][:120]))
        elif failing or differing:
            evidence = []
            if differing:
                evidence.append(f"{len(differing)} traces differ ({differing[0][0]}: {differing[0][1][:90]})")
            if failing:
                evidence.append(f"{len(failing)} runs fail, {lane_check} first by the lane-PC or clock check "
                                f"({failing[0][0]}: {failing[0][1][:90]})")
            rows.append((mutant, "KILLED", "; ".join(evidence)))
        elif "equivalent" in mutant:
            rows.append((mutant, "EQUIVALENT", f"{len(runs)} runs pass with equal traces; {mutant['equivalent']}"))
        else:
            rows.append((mutant, "SURVIVED", f"{len(runs)} runs pass with equal traces"))

    lines = [f"{'mutant':<28} {'verdict':<10} evidence"]
    for mutant, verdict, evidence in rows:
        lines.append(f"{mutant['name']:<28} {verdict:<10} {evidence}")
    killed = sum(1 for row in rows if row[1] == "KILLED")
    equivalent = [row[0]["name"] for row in rows if row[1] == "EQUIVALENT"]
    survived = [row[0]["name"] for row in rows if row[1] == "SURVIVED"]
    errors = [row[0]["name"] for row in rows if row[1] == "ERROR"]
    lines.append(f"lp mutants: {killed} killed, {len(equivalent)} equivalent, {len(survived)} survived, "
                 f"{len(errors)} in error of {len(rows)}"
                 + (f"; equivalent: {', '.join(equivalent)}" if equivalent else "")
                 + (f"; survived: {', '.join(survived)}" if survived else "")
                 + (f"; in error: {', '.join(errors)}" if errors else ""))
    text = "\n".join(lines)
    (folder / "mutants.txt").write_text(text + "\n")
    print(text)
    return 1 if survived or errors else 0


def main():
    parser = argparse.ArgumentParser(description="Mutants of the lanes unit of the lower-power level")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("names", help="print the mutants' names")
    prepared = commands.add_parser("prepare", help="copy the patched RTL with one mutant")
    prepared.add_argument("--name", required=True)
    prepared.add_argument("--source", required=True, help="patched sources, with rtl/")
    prepared.add_argument("--out", required=True)
    reported = commands.add_parser("report", help="killed and survived, from the mutants' runs")
    reported.add_argument("--runs", required=True)
    reported.add_argument("--folder", required=True)
    reported.add_argument("--reference", required=True, help="release 1.3's traces of the same runs")
    reported.add_argument("--pending", help="file of known misses, whose rows KEY:RUN must fail as quoted")
    reported.add_argument("--pending-key", default="lp-verify", help="the rows' key (default lp-verify)")
    arguments = parser.parse_args()
    if arguments.command == "names":
        print(" ".join(mutant["name"] for mutant in parse_mutants()))
        return 0
    if arguments.command == "prepare":
        return prepare(arguments)
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
