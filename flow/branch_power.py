"""Power by part, branch test beside workload"""

import argparse
import json
import os
import re
import sys

ROLES = [("PC banks", "g_pc_bank"), ("instruction buffer", "u_ib_ram"), ("context A", "u_ctxa_ram"),
         ("context B", "u_ctxb_ram"), ("barrier macros", "u_bar_ram"), ("sensor", "u_sensor")]
UNITS = ["u_lanes", "u_select", "u_issue", "u_intake", "u_scoreboard", "u_barrier", "u_branch",
         "u_regs", "u_ring", "u_throttle", "top"]
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"

# Line patterns of flow/power_parts.tcl's parts.txt, in order
PARTS = [
    ("header", r"written by flow/power_parts\.tcl: .*"),
    ("clock tree", rf"clock tree {NUMBER} \(buffers and inverters {NUMBER}, macro clock buffers {NUMBER}, clock gates {NUMBER}\)"),
    ("register clock pins", rf"register clock pins {NUMBER} \({NUMBER} behind a gate\)"),
    *((f"other logic {unit}", rf"other logic {unit} {NUMBER}") for unit in UNITS),
    ("other logic", rf"other logic {NUMBER}"),
    ("logic leakage", rf"logic leakage {NUMBER}"),
    ("logic cells", rf"logic cells {NUMBER}"),
    *((f"views {role}", rf"views {role} \(\d+\) dynamic {NUMBER} leakage {NUMBER} limits {NUMBER}") for role, _ in ROLES),
    ("views", rf"views dynamic {NUMBER} leakage {NUMBER}, macro power of the limits {NUMBER}"),
    ("total", rf"total {NUMBER}, sign-off {NUMBER}, difference {NUMBER}"),
    ("instances", rf"largest difference of one instance from sign-off's table {NUMBER} mW \(.*\), \d+ instances compared"),
]


def fail(message):
    print(f"branch power: FAIL {message}")
    sys.exit(1)


def text_of(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_parts(path):
    lines = text_of(path).rstrip("\n").split("\n")
    if len(lines) != len(PARTS):
        fail(f"{path} has {len(lines)} lines, {len(PARTS)} expected")
    parts = {}
    for number, (line, (name, pattern)) in enumerate(zip(lines, PARTS), 1):
        match = re.fullmatch(pattern, line)
        if not match:
            fail(f"{path} line {number}: cannot read {line!r}, expected {name}")
        parts[name] = [float(value) for value in match.groups()]
    return parts


def read_report(path, test):
    try:
        power = json.loads(text_of(path))["checks"]["power"]
        figure = power["figures"]["power_mw"]["value"]
        length_ns = power["figures"]["workload_ns"]["value"]
        items = {item["name"]: item for item in power["items"]}
        annotated = items["annotated"]["text"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figure in its power check ({error!r})")
    if power["status"] != "pass" or any(item["status"] != "pass" for item in items.values()):
        fail(f"{path}: the power check did not pass")
    if f"on the run test={test}," not in items.get("total", {}).get("text", ""):
        fail(f"{path}: the power check ran {items.get('total', {}).get('text', 'no run')!r}, not test={test}")
    return figure, length_ns, annotated


def read_bench(path):
    text = text_of(path)
    run = re.search(r"^run (\S+), seed (\d+), clk period ([0-9.]+) ns$", text, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not run or not cycles or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} has no run line, cycle count or BENCH PASS")
    return {"test": run[1], "seed": int(run[2]), "period_ns": float(run[3]), "cycles": int(cycles[1])}


# Rising edges a core clock cycle on each macro clock pin, by role
def read_macro_clocks(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach"):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: cannot read {line.strip()!r}")
            name = match[1].replace("\\", "")
            if name == "clk" or re.search(r"u_macro\.(rclk|wclk|clk)$", name):
                density[name] = float(match[2])
        else:
            fail(f"{path} ends before its data are applied")
    if not density.get("clk"):
        fail(f"{path} has no activity on clk")
    edges = {}
    for name, value in density.items():
        if name == "clk":
            continue
        role = next((role for role, key in ROLES if key in name), None)
        if role is None:
            fail(f"{path}: macro clock pin {name} has no role")
        key = (role, name.rsplit(".", 1)[1])
        total, count = edges.get(key, (0.0, 0))
        edges[key] = (total + value / density["clk"], count + 1)
    return {key: total / count for key, (total, count) in edges.items()}


def measure(level, test, run, parts_folder, expected):
    print(f"branch power: {level}, {test}: {run}, {parts_folder}")
    for path in (f"{run}/report.json", f"{run}/activity/run.log", f"{run}/activity/activity.tcl", f"{parts_folder}/parts.txt"):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    parts = read_parts(f"{parts_folder}/parts.txt")
    figure, length_ns, annotated = read_report(f"{run}/report.json", test)
    bench = read_bench(f"{run}/activity/run.log")
    if bench["test"] != test:
        fail(f"{run}/activity/run.log ran {bench['test']}, not {test}")
    macro_clocks = read_macro_clocks(f"{run}/activity/activity.tcl")

    # Check the sums and the figures
    total = parts["total"][0]
    cells = parts["clock tree"][0] + parts["register clock pins"][0] + parts["other logic"][0] + parts["logic leakage"][0]
    if abs(cells - parts["logic cells"][0]) > 0.002:
        fail(f"{parts_folder}/parts.txt: the logic parts add up to {cells:.3f} mW, not {parts['logic cells'][0]:.3f}")
    whole = parts["logic cells"][0] + sum(parts["views"])
    if abs(whole - total) > 0.002:
        fail(f"{parts_folder}/parts.txt: the parts add up to {whole:.3f} mW, not {total:.3f}")
    if abs(total - figure) >= 0.0005 or abs(parts["total"][2]) >= 0.0005:
        fail(f"{parts_folder}/parts.txt: total {total:.3f} mW is not the run's {figure:.3f} mW")
    if expected is not None and abs(total - expected) >= 0.0005:
        fail(f"{level} {test}: total {total:.3f} mW is not sign-off's {expected:.3f} mW")
    print(f"branch power: {level}, {test}: {total:.3f} mW, the run's {figure:.3f} mW"
          + (f", sign-off's {expected:.3f} mW" if expected is not None else "")
          + f", {bench['cycles']} cycles in {length_ns:g} ns, pins annotated {annotated}")
    return {"parts": parts, "bench": bench, "length_ns": length_ns, "clocks": macro_clocks}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL,TEST,RUN,PARTS[,MW]",
                        help="level, test, sign-off run folder, breakdown folder and, for the workload, sign-off's figure")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = {}
    for entry in arguments.run:
        fields = entry.split(",")
        if len(fields) not in (4, 5):
            fail(f"--run {entry}: LEVEL,TEST,RUN,PARTS[,MW] expected")
        expected = float(fields[4]) if len(fields) == 5 else None
        results[tuple(fields[:2])] = measure(*fields[:4], expected)

    # Write the table
    columns = list(results)
    rows = [
        ("clock tree", lambda result: result["parts"]["clock tree"][0]),
        ("register clock pins", lambda result: result["parts"]["register clock pins"][0]),
        ("other logic", lambda result: result["parts"]["other logic"][0]),
        ("logic leakage", lambda result: result["parts"]["logic leakage"][0]),
        ("logic cells", lambda result: result["parts"]["logic cells"][0]),
        *((f"  {role} dynamic", lambda result, role=role: result["parts"][f"views {role}"][0]) for role, _ in ROLES[:5]),
        ("macros dynamic", lambda result: result["parts"]["views"][0]),
        ("macros leakage", lambda result: result["parts"]["views"][1]),
        ("limits' macro power", lambda result: result["parts"]["views"][2]),
        ("total", lambda result: result["parts"]["total"][0]),
    ]
    lines = ["written by flow/branch_power.py: power at TT by part, mW"]
    lines.append(f"{'part':28}" + "".join(f"{level + ' ' + test:>28}" for level, test in columns))
    for name, value in rows:
        lines.append(f"{name:28}" + "".join(f"{value(results[column]):28.3f}" for column in columns))
    lines.append(f"{'cycles':28}" + "".join(f"{results[column]['bench']['cycles']:28d}" for column in columns))
    lines.append(f"{'run, ns':28}" + "".join(f"{results[column]['length_ns']:28.1f}" for column in columns))
    lines.append("macro clock pins, rising edges a clk cycle")
    keys = sorted({key for result in results.values() for key in result["clocks"]})
    for role, pin in keys:
        lines.append(f"{role + ' ' + pin:28}" + "".join(f"{results[column]['clocks'].get((role, pin), 0.0):28.4f}" for column in columns))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"branch power: {line}")
    print(f"branch power: table in {arguments.out}")


if __name__ == "__main__":
    main()
