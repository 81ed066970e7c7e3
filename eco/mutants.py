#!/usr/bin/env python3
# ECO mutant check

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CPUS = "8-11"
THREADS = "4"
RUN_SECONDS = 120

# One mutant a block: name, file, runs, then the text to find and its replacement.
MUTANTS = """
name: known_high_nibble
file: rtl/wsched_regs.sv
runs: events
find: assign reg_known = reg_address <= ADDRESS_EVENTS;
replace: assign reg_known = reg_address[7:4] == 4'h0;

name: known_to_credits
file: rtl/wsched_regs.sv
runs: events
find: assign reg_known = reg_address <= ADDRESS_EVENTS;
replace: assign reg_known = reg_address <= ADDRESS_CREDITS;

name: clear_low_bits
file: rtl/wsched_regs.sv
runs: events
find: (write_strobe && reg_address == ADDRESS_EVENTS)
replace: (write_strobe && reg_address[2:0] == ADDRESS_EVENTS[2:0])

name: read_wrong_address
file: rtl/wsched_regs.sv
runs: events
find: ADDRESS_EVENTS: reg_read_data[1:0] = events;
replace: 8'h08: reg_read_data[1:0] = events;

name: alarm_level
file: rtl/wsched_regs.sv
runs: events alarm
find: alarm & ~alarm_seen}
replace: alarm}

name: throttle_level
file: rtl/wsched_regs.sv
runs: events alarm
find: {droop_high & ~droop_high_seen,
replace: {droop_high,

name: clear_wins
file: rtl/wsched_regs.sv
runs: events
find: events <= (events & ~events_clear) | events_set;
replace: events <= (events | events_set) & ~events_clear;

name: events_reset_lost
file: rtl/wsched_regs.sv
runs: events
find: events <= 2'b0;
replace:

name: throttle_above_only
file: rtl/wsched_throttle.sv
runs: events alarm
find: (droop_code >= throttle_threshold)
replace: (droop_code > throttle_threshold)
"""


def parse_mutants(text, origin):
    mutants = []
    for block in text.strip().split("\n\n"):
        fields = {}
        for line in block.splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
        if not fields:
            continue
        missing = {"name", "file", "runs", "find", "replace"} - fields.keys()
        if missing:
            sys.exit(f"{origin}: mutant block without {', '.join(sorted(missing))}:\n{block}")
        fields["runs"] = fields["runs"].split()
        mutants.append(fields)
    return mutants


# Macro entries of a sign-off file and of the files it includes
def block_macros(repository, name):
    config = tomllib.loads((repository / name).read_text())
    includes = config.get("include", [])
    macros = []
    for included in [includes] if isinstance(includes, str) else includes:
        macros += block_macros(repository, included)
    return macros + config.get("macro", [])


# Map each source name to the file it is copied from: the design's own files from the sources
# folder, the macro models and the clock gate model from the repository
def source_files(design_path, repository, sources):
    design = json.loads((repository / design_path).read_text())
    files = {name: sources / name for name in design["bench"]["files"]}
    for macro in block_macros(repository, "signoff/wsched_block.toml"):
        files.update({name: repository / name for name in macro.get("model", [])})

    # The RTL places the kit's clock gate cell; use the bench's own model of it, as tools/sim.mk does.
    files["tb/icg_cell_model.sv"] = repository / "tb/icg_cell_model.sv"
    files.update({name: sources / name for name in design["files"]})
    return design, files


# Copy the sources, with the mutant's file changed; a mutant names its file as the patched copy has it
def prepare(folder, files, mutant):
    source = folder / "src"
    if source.exists():
        shutil.rmtree(source)
    for name, origin in files.items():
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(origin, target)
    if mutant is None:
        return None
    matches = [name for name in files if name == mutant["file"] or name.endswith("/" + mutant["file"])]
    if len(matches) != 1:
        return f"{mutant['file']} matches {len(matches)} source files"
    path = source / matches[0]
    text = path.read_text()
    count = text.count(mutant["find"])
    if count != 1:
        return f"the text to replace occurs {count} times in {mutant['file']}"
    path.write_text(text.replace(mutant["find"], mutant["replace"]))
    return None


def build(folder, files, top):
    obj = folder / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    command = ["taskset", "-c", CPUS, "verilator", "--binary", "--timing", "-j", THREADS,
               "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(obj)] + list(files)
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=folder / "src", stdout=log, stderr=subprocess.STDOUT)
    binary = obj / f"V{top}"
    return binary if result.returncode == 0 and binary.exists() else None


# Return None when the run passes, else what gave it away
def run(folder, binary, test, period_ns):
    log_path = folder / f"{test}.log"
    command = ["taskset", "-c", CPUS, str(binary), f"+test={test}", f"+period_ns={period_ns}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=folder / "src", stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"{test}: no end after {RUN_SECONDS} s"
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("FAIL")]
    if result.returncode != 0:
        return f"{test}: exit {result.returncode}"
    if failures:
        return f"{test}: {failures[0]}"
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        return f"{test}: ended with '{lines[-1] if lines else ''}'"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the bench with each ECO mutant and run it")
    parser.add_argument("build", help="folder for the copies and the Verilator builds, outside the repository")
    parser.add_argument("--extra", action="append", default=[], help="file of more mutants in the same format")
    parser.add_argument("--only", nargs="+", help="names of the mutants to take")
    parser.add_argument("--list", help="file of mutants to take instead of the list in this script")
    parser.add_argument("--design", default="build/eco/src/design.json", help="design.json of the patched copy")
    parser.add_argument("--repository", default=str(ROOT),
                        help="repository with the sign-off configuration and the macro models")
    parser.add_argument("--sources", help="folder that the paths in design.json start from, the repository if not given")
    parser.add_argument("--every-run", action="store_true", help="run every test of a mutant, also after one fails")
    arguments = parser.parse_args()

    repository = Path(arguments.repository).resolve()
    sources = Path(arguments.sources).resolve() if arguments.sources else repository
    build_dir = Path(arguments.build).resolve()
    # The mutated copies stay out of the sources: inside the repository, the build folder must lie
    # within the repository's own build folder, which git ignores
    in_build = repository / "build" in build_dir.parents
    for folder in {repository, sources}:
        if build_dir == folder or folder in build_dir.parents and not (folder == repository and in_build):
            sys.exit(f"the build folder {build_dir} is inside {folder}")
    if arguments.list:
        mutants = parse_mutants(Path(arguments.list).read_text(), arguments.list)
    else:
        mutants = parse_mutants(MUTANTS, "eco/mutants.py")
    for name in arguments.extra:
        mutants += parse_mutants(Path(name).read_text(), name)
    if arguments.only:
        unknown = set(arguments.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            sys.exit(f"no mutant named {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["name"] in arguments.only]
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or "none" in names:
        sys.exit("mutant names must be unique and other than none")

    design, files = source_files(arguments.design, repository, sources)
    top = design["bench"]["top"]
    period_ns = design["clocks"][0]["period_ns"]
    tests = sorted({test for mutant in mutants for test in mutant["runs"]}) or ["events"]

    # Pass the bench without a mutant first
    folder = build_dir / "none"
    print(f"none: building in {folder}", flush=True)
    prepare(folder, files, None)
    binary = build(folder, files, top)
    if binary is None:
        print(f"none: build failed, see {folder / 'build.log'}")
        return 1
    for test in tests:
        started = time.monotonic()
        problem = run(folder, binary, test, period_ns)
        print(f"none: {test} {'passes' if problem is None else 'fails'} in {time.monotonic() - started:.1f} s",
              flush=True)
        if problem is not None:
            print(f"none: the bench fails without a mutant ({problem}); no mutant is judged")
            return 1

    rows = []
    for mutant in mutants:
        folder = build_dir / mutant["name"]
        print(f"{mutant['name']}: building", flush=True)
        problem = prepare(folder, files, mutant)
        binary = None if problem else build(folder, files, top)
        if problem is None and binary is None:
            problem = f"build failed, see {folder / 'build.log'}"
        if problem is not None:
            rows.append((mutant, "ERROR", problem))
            print(f"{mutant['name']}: ERROR {problem}", flush=True)
            continue
        verdict, reason = "SURVIVED", "every run passes"
        for test in mutant["runs"]:
            problem = run(folder, binary, test, period_ns)
            if arguments.every_run:
                print(f"{mutant['name']}: {test} {'passes' if problem is None else 'fails: ' + problem}", flush=True)
            if problem is not None and verdict == "SURVIVED":
                verdict, reason = "KILLED", problem
            if problem is not None and not arguments.every_run:
                break
        rows.append((mutant, verdict, reason))
        print(f"{mutant['name']}: {verdict} ({reason})", flush=True)

    # Print the table and the summary
    print()
    print(f"{'mutant':<26} {'file':<24} {'runs':<14} {'verdict':<9} evidence")
    for mutant, verdict, reason in rows:
        print(f"{mutant['name']:<26} {mutant['file']:<24} {' '.join(mutant['runs']):<14} {verdict:<9} {reason}")
    killed = sum(1 for row in rows if row[1] == "KILLED")
    survived = [row[0]["name"] for row in rows if row[1] == "SURVIVED"]
    errors = [row[0]["name"] for row in rows if row[1] == "ERROR"]
    print()
    print(f"mutants: {killed} killed, {len(survived)} survived, {len(errors)} not built of {len(rows)}"
          + (f"; survived: {', '.join(survived)}" if survived else "")
          + (f"; not built: {', '.join(errors)}" if errors else ""))
    return 1 if survived or errors else 0


if __name__ == "__main__":
    sys.exit(main())
