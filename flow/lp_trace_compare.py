#!/usr/bin/env python3
# Port-trace comparison of two RTLs

import argparse
import hashlib
import sys
from pathlib import Path

PORTS = ["scan_out", "dec_ready", "launch_ready", "fetch_valid", "fetch_warp", "fetch_addr", "iss_valid", "iss_op",
         "iss_mask", "iss_pc", "iss_warp", "ring_out_data", "ring_out_frame"]


def read_trace(path):
    header = []
    records = []
    end = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("end "):
            end = line
        elif line.strip():
            fields = line.split()
            if len(fields) != 3 + len(PORTS):
                raise ValueError(f"{path}: cannot read line '{line}'")
            records.append(fields)
    if end is None:
        raise ValueError(f"{path}: no end line, the run was cut short")
    if not records:
        raise ValueError(f"{path}: no samples")
    return header, records, end


def describe(fields):
    return f"time {int(fields[0]) / 1000:.3f} ns, clk edge {fields[1]}, ring_clk edge {fields[2]}"


# The first record where the traces part, with the ports that differ at that instant
def first_difference(reference, patched):
    header_a, records_a, end_a = reference
    header_b, records_b, end_b = patched
    if header_a != header_b:
        return "the traces have different port lists"
    previous_a = previous_b = ["0", "0", "0"] + ["?"] * len(PORTS)
    for fields_a, fields_b in zip(records_a, records_b):
        if fields_a == fields_b:
            previous_a = previous_b = fields_a
            continue
        time_a, time_b = int(fields_a[0]), int(fields_b[0])
        if time_a == time_b:
            values_a, values_b, where = fields_a, fields_b, fields_a
        elif time_a < time_b:
            values_a, values_b, where = fields_a, previous_b, fields_a
        else:
            values_a, values_b, where = previous_a, fields_b, fields_b
        ports = [f"{name} {a} / {b}" for name, a, b in zip(PORTS, values_a[3:], values_b[3:]) if a != b]
        return f"first at {describe(where)}, reference / other: " + ", ".join(ports)
    if len(records_a) != len(records_b):
        longer = records_a if len(records_a) > len(records_b) else records_b
        return f"one trace goes on after the other ends, first at {describe(longer[min(len(records_a), len(records_b))])}"
    if end_a != end_b:
        return f"the runs end differently: '{end_a}' / '{end_b}'"
    return None


def compare_pair(path_a, path_b):
    try:
        return first_difference(read_trace(path_a), read_trace(path_b))
    except (OSError, ValueError) as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two RTLs run by run")
    parser.add_argument("--runs", required=True, help="run list, the first word of each line names the run")
    parser.add_argument("--reference", required=True, help="folder of the reference RTL's traces")
    parser.add_argument("--patched", required=True, help="folder of the other RTL's traces")
    parser.add_argument("--label", default="traces")
    parser.add_argument("--drop-equal", action="store_true", help="delete the other RTL's trace where it is equal")
    parser.add_argument("--expect-difference", action="store_true", help="pass only when some trace differs")
    arguments = parser.parse_args()

    runs = [line.split()[0] for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    reference = Path(arguments.reference)
    patched = Path(arguments.patched)
    differing = []
    edges = 0
    samples = 0
    rows = []
    for name in runs:
        path_a = reference / f"{name}.trace"
        path_b = patched / f"{name}.trace"
        problem = compare_pair(path_a, path_b)
        if problem is None:
            end = path_a.read_text().splitlines()[-1].split()
            edges += int(end[2])
            samples += int(end[4])
            digest = hashlib.sha256(path_b.read_bytes()).hexdigest()[:16]
            rows.append(f"{name} equal {end[2]} clk edges {end[4]} samples sha256 {digest}")
            if arguments.drop_equal:
                path_b.unlink()
        else:
            differing.append((name, problem))
            rows.append(f"{name} DIFFER {problem}")
    (patched / "compare.txt").write_text("\n".join(rows) + "\n")

    print(f"{arguments.label}: {len(runs) - len(differing)} of {len(runs)} runs equal, {edges} clk edges and "
          f"{samples} port changes compared")
    for name, problem in differing[:10]:
        print(f"{arguments.label}: DIFFER {name}: {problem}")
    if len(differing) > 10:
        print(f"{arguments.label}: and {len(differing) - 10} more runs differ")
    if arguments.expect_difference:
        if not differing:
            print(f"{arguments.label}: every trace is equal, but the case must differ")
            return 1
        return 0
    return 1 if differing or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
