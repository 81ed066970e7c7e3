# ECO changes and their DRC windows

import glob
import math
import os
import re
import sys

window_columns = 21
window_rows = 14
physical = re.compile(r"(TAPCELL|FILLER|DECAP)")


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    start = content.index("\nCOMPONENTS")
    end = content.index("END COMPONENTS")
    cells = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", content[start:end], re.M | re.S):
        cells[found.group(1)] = (found.group(2), " ".join(found.group(3).split()))
    start = content.index("\nNETS")
    end = content.index("END NETS")
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);", content[start:end], re.M | re.S):
        nets[found.group(1)] = " ".join(found.group(2).split())
    return units, die, cells, nets


# Read the cell sizes of the kit's LEF files
def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as text:
            content = text.read()
        for found in re.finditer(r"MACRO (\S+)(.*?)END \1", content, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = float(size.group(1)), float(size.group(2))
    return sizes


# Find the windows under a box in um
def windows_of_box(box, pitch_x, pitch_y):
    x0, y0, x1, y1 = box
    columns = range(max(0, int(x0 // pitch_x)), min(window_columns - 1, int(x1 // pitch_x)) + 1)
    rows = range(max(0, int(y0 // pitch_y)), min(window_rows - 1, int(y1 // pitch_y)) + 1)
    return {(column, row) for column in columns for row in rows}


# Find the boxes of a net's routing: its segments and its vias' points
def routing_boxes(text, units):
    boxes = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = []
        last = None
        for found in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            x = last[0] if found.group(1) == "*" else int(found.group(1))
            y = last[1] if found.group(2) == "*" else int(found.group(2))
            last = (x, y)
            points.append(last)
        for first, second in zip(points, points[1:] or points):
            boxes.append((min(first[0], second[0]) / units, min(first[1], second[1]) / units,
                          max(first[0], second[0]) / units, max(first[1], second[1]) / units))
    return boxes


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_windows.py BASE_DEF ECO_DEF OUT")
    base_path, eco_path, out_path = sys.argv[1:]
    units, die, base_cells, base_nets = read_def(base_path)
    eco_units, eco_die, eco_cells, eco_nets = read_def(eco_path)
    if (eco_units, eco_die) != (units, die):
        raise SystemExit("eco-windows: FAIL the ECO's die or units differ from the base's")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = cell_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))))
    if not sizes:
        raise SystemExit(f"eco-windows: FAIL no cell sizes in {platform}")
    pitch_x = (die[2] - die[0]) / units / window_columns
    pitch_y = (die[3] - die[1]) / units / window_rows

    # Sort the cells by change, fill apart
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    kept = [name for name in base_cells if name in eco_cells]
    resized = [name for name in kept if base_cells[name][0] != eco_cells[name][0] and not physical.match(eco_cells[name][0])]
    moved = [name for name in kept if base_cells[name][1] != eco_cells[name][1] and not physical.match(eco_cells[name][0])]
    fill_changed = [name for name in kept if base_cells[name] != eco_cells[name] and physical.match(eco_cells[name][0])]
    logic_added = [name for name in added if not physical.match(eco_cells[name][0])]
    logic_removed = [name for name in removed if not physical.match(base_cells[name][0])]
    rerouted = [name for name in eco_nets if base_nets.get(name) != eco_nets[name]]

    # Map the added and resized cells and the rerouted nets to windows
    windows = {}
    for name in logic_added + resized:
        master, placement = eco_cells[name]
        found = re.search(r"\( (-?\d+) (-?\d+) \)", placement)
        if not found or master not in sizes:
            raise SystemExit(f"eco-windows: FAIL cannot place {name} ({master})")
        x, y = int(found.group(1)) / units, int(found.group(2)) / units
        width, height = sizes[master]
        for window in windows_of_box((x, y, x + width, y + height), pitch_x, pitch_y):
            windows.setdefault(window, set()).add(name)
    for name in rerouted:
        boxes = routing_boxes(eco_nets[name], units)
        if not boxes:
            raise SystemExit(f"eco-windows: FAIL rerouted net {name} has no routing in {eco_path}")
        for box in boxes:
            for window in windows_of_box(box, pitch_x, pitch_y):
                windows.setdefault(window, set()).add(name)

    with open(out_path, "w") as out:
        out.write(f"# ECO windows of 10 um ({window_columns} x {window_rows}), written by flow/eco_windows.py\n")
        out.write(f"# {len(logic_added)} cells added, {len(logic_removed)} removed, {len(resized)} resized, "
                  f"{len(moved)} moved, {len(rerouted)} nets rerouted\n")
        for column, row in sorted(windows):
            out.write(f"{column} {row} {len(windows[(column, row)])}\n")
    print(f"eco-windows: {len(logic_added)} cells added, {len(logic_removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted")
    print(f"eco-windows: fill {len([n for n in added if physical.match(eco_cells[n][0])])} added, "
          f"{len([n for n in removed if physical.match(base_cells[n][0])])} removed, {len(fill_changed)} changed")
    print(f"eco-windows: {len(windows)} windows hold a change: "
          + " ".join(f"({column},{row})" for column, row in sorted(windows)))


main()
