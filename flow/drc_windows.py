# DRC windows covered by sign-off draws

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

boundary_layer = (235, 0)


# Find which grid window a clip of the die covers
# The clip keeps whole the cells and wires that touch its window, so those layers reach past it,
# while a via is kept only where it lies in the window and its margin (0.6 um in the draws read).
# The window is the one under the centre of the vias' joint extent. That extent must be at least
# half a window and at most 1.25 windows each way, or the clip fails: a clip with vias in only
# one part of its window could otherwise be counted as its neighbour.
via_layers = {21, 25, 35, 45, 55, 65, 75, 85}


def window_of(path, die_width, die_height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch_x = die_width / columns
    pitch_y = die_height / rows
    extent = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in via_layers or info.datatype != 0:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extent += region.bbox().to_dtype(layout.dbu)
    if extent.empty():
        raise SystemExit(f"drc-windows: FAIL {path} holds no vias")
    if not (0.5 * pitch_x <= extent.width() <= 1.25 * pitch_x and 0.5 * pitch_y <= extent.height() <= 1.25 * pitch_y):
        raise SystemExit(f"drc-windows: FAIL {path} has vias over {extent.width():.2f} x {extent.height():.2f} um, "
                         "not about one window")
    centre = extent.center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


# Read each draw's report and its clips
def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise SystemExit(f"drc-windows: FAIL {folder} has no report.json")
    with open(report_path) as text:
        report = json.load(text)
    check = report.get("checks", {}).get("drc")
    if not check:
        raise SystemExit(f"drc-windows: FAIL {report_path} has no drc check")
    counted = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            counted = int(found.group(1)), int(found.group(2))
    if counted is None:
        raise SystemExit(f"drc-windows: FAIL {report_path} gives no window count")
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(clips) != counted[0]:
        raise SystemExit(f"drc-windows: FAIL {folder} holds {len(clips)} clips, the report says {counted[0]}")
    violations = check["figures"]["drc_violations"]["value"]
    return report, check["status"], violations, counted, clips


# Count the logic cells whose origin lies in each window, taps, fillers, decaps and macros aside
def logic_cells(def_path, pitch_x, pitch_y):
    counts = {}
    units = None
    with open(def_path) as text:
        for line in text:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and not re.match(r"(TAPCELL|FILLER|DECAP|fakeregfile|fakeram|droop_temp_sensor)", found.group(2)):
                window = int(int(found.group(3)) / units // pitch_x), int(int(found.group(4)) / units // pitch_y)
                counts[window] = counts.get(window, 0) + 1
    if units is None or not counts:
        raise SystemExit(f"drc-windows: FAIL {def_path} gives no units or no placed cells")
    return counts


# Read a list of windows, one "column row" a line
def read_list(path, columns, rows):
    listed = set()
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 2 or not (fields[0].isdigit() and fields[1].isdigit()):
                raise SystemExit(f"drc-windows: FAIL cannot read '{line.strip()}' in {path}")
            window = int(fields[0]), int(fields[1])
            if window[0] >= columns or window[1] >= rows:
                raise SystemExit(f"drc-windows: FAIL window {window} of {path} lies off the die")
            listed.add(window)
    if not listed:
        raise SystemExit(f"drc-windows: FAIL {path} lists no window")
    return listed


def main():
    arguments = sys.argv[1:]
    def_path = None
    list_path = None
    left_path = None
    while len(arguments) > 1 and arguments[0] in ("--def", "--windows", "--left"):
        if arguments[0] == "--def":
            def_path = arguments[1]
        elif arguments[0] == "--left":
            left_path = arguments[1]
        else:
            list_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit("usage: drc_windows.py [--def DEF] [--windows LIST] [--left FILE] GDS DRAW_FOLDER...")
    sys.argv = [sys.argv[0]] + arguments
    layout = db.Layout()
    layout.read(sys.argv[1])
    die = layout.top_cell().dbbox()
    columns = math.ceil(round(die.width() / 10.0, 6))
    rows = math.ceil(round(die.height() / 10.0, 6))
    # Release 1.0's outline gives 21 x 14 windows; a smaller outline fewer, which each draw must count too
    window_count = columns * rows
    print(f"drc-windows: the die gives {columns} x {rows} windows of 10 um")
    covered = set()
    for folder in sys.argv[2:]:
        report, status, violations, counted, clips = read_draw(folder)
        if counted[1] != window_count:
            raise SystemExit(f"drc-windows: FAIL {folder} counts {counted[1]} windows, not {window_count}")
        windows = {window_of(clip, die.width(), die.height(), columns, rows) for clip in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"drc-windows: FAIL {folder} maps {len(clips)} clips to {len(windows)} windows")
        new = len(windows - covered)
        covered |= windows
        inputs = report.get("inputs", {})
        # Name the layout's own DEF, not the start DEF that a frozen table also lists
        def_hash = inputs.get(os.path.normpath(def_path)) if def_path else None
        if def_hash is None:
            def_hash = next((value for key, value in inputs.items() if key.endswith("final.def")), "?")
        def_hash = def_hash[:12]
        print(f"drc-windows: {os.path.basename(folder.rstrip('/'))} {status} {violations} markers, "
              f"{len(windows)} windows, {new} new, {len(covered)} of {window_count} covered, def {def_hash}")
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - covered)
    print(f"drc-windows: {len(covered)} of {window_count} windows checked, {len(missing)} left")
    if missing:
        print("drc-windows: left (column, row): " + " ".join(f"({c},{r})" for c, r in missing))

    # Write the windows left, one "column row" a line
    if left_path:
        with open(left_path, "w") as out:
            out.write("# windows that no draw reached, column row\n")
            out.writelines(f"{c} {r}\n" for c, r in missing)
    if list_path:
        listed = read_list(list_path, columns, rows)
        left = sorted(listed - covered)
        print(f"drc-windows: {len(listed) - len(left)} of the {len(listed)} windows in {list_path} checked, {len(left)} left"
              + (": " + " ".join(f"({c},{r})" for c, r in left) if left else ""))
    if missing and def_path:
        counts = logic_cells(def_path, die.width() / columns, die.height() / rows)
        left = sorted(counts.get(window, 0) for window in missing)
        drawn = sorted(counts.get(window, 0) for window in covered)
        print(f"drc-windows: logic cells in a window left: {left[0]} to {left[-1]}, "
              f"{sum(1 for count in left if count == 0)} of {len(left)} with none; "
              f"in a window checked: {drawn[0]} to {drawn[-1]}, median {drawn[len(drawn) // 2]}")


main()
