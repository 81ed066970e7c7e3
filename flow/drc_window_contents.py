# Contents of the DRC windows left by the draws

import argparse
import hashlib
import math
import re
import sys
import textwrap

tag = "drc-window-contents"

# The compact grid's edge pairs are the only M9 straps of this width
edge_layer = "M9"
edge_width = 0.6
edge_nets = ("VDD", "VSS")

layer_groups = [("M1-M3", ("M1", "M2", "M3")), ("M4-M5", ("M4", "M5")),
                ("M6-M7", ("M6", "M7")), ("M8-M9", ("M8", "M9"))]
group_of = {layer: name for name, layers in layer_groups for layer in layers}


def level(layer):
    found = re.search(r"\d+", layer)
    return int(found.group()) if found else 0


def fail(message):
    print(f"{tag}: FAIL {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the macros' and cells' sizes and classes
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            found = re.match(r"MACRO (\S+)", line)
            if found:
                name = found.group(1)
                masters[name] = {"class": None, "size": None}
                continue
            if name is None:
                continue
            fields = line.split()
            if fields[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = fields[1].rstrip(";")
            elif fields[:1] == ["SIZE"] and len(fields) >= 4:
                masters[name]["size"] = float(fields[1]), float(fields[3])
            elif fields == ["END", name]:
                name = None
    if not masters:
        fail("the LEF files define no macro or cell")
    return masters


# Read the window list, as "column row" lines or "(column,row)" items
def read_windows(path):
    windows = []
    for line in read_text(path).splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        if "(" in line:
            items = re.findall(r"\(\s*(-?\d+)\s*,\s*(-?\d+)\s*\)", line)
            if not items or re.sub(r"\(\s*-?\d+\s*,\s*-?\d+\s*\)", "", line).strip():
                fail(f"cannot read '{line}' in {path}")
        else:
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(r"-?\d+", field) for field in fields):
                fail(f"cannot read '{line}' in {path}")
            items = [fields]
        windows += [(int(column), int(row)) for column, row in items]
    return sorted(set(windows))


# Split one DEF section into its statements
def statements(text, section):
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not found:
        return []
    return found.group(1).split(";")


# Walk a routed path, giving its segments
def path_segments(tokens, net):
    try:
        return walk(tokens)
    except (ValueError, IndexError):
        fail(f"cannot read a path of net {net}: {' '.join(tokens)}")


def walk(tokens):
    segments = []
    previous = None
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if previous is None and "*" in values[:2]:
                raise ValueError("a path starts with '*'")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                segments.append((previous, (x, y)))
            previous = (x, y)
            virtual = False
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "+":
            break
        else:
            index += 1
    return segments


def main():
    parser = argparse.ArgumentParser(description="List what the windows that no DRC draw reached hold.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("windows")
    options = parser.parse_args()

    # Check the windows against the die's grid
    windows = read_windows(options.windows)
    text = read_text(options.def_path)
    digest = hashlib.sha256(text.encode()).hexdigest()[:12]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{options.def_path} gives no units or no rectangular die area")
    units = int(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())
    die_width = (die_x1 - die_x0) / units
    die_height = (die_y1 - die_y0) / units
    columns = math.ceil(round(die_width / 10.0, 6))
    rows = math.ceil(round(die_height / 10.0, 6))
    pitch_x = (die_x1 - die_x0) / columns
    pitch_y = (die_y1 - die_y0) / rows
    print(f"{tag}: die {die_width:.2f} x {die_height:.2f} um, {columns} x {rows} windows of "
          f"{pitch_x / units:.2f} x {pitch_y / units:.2f} um", flush=True)
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"window ({column},{row}) of {options.windows} lies off the die's {columns} x {rows} windows")
    print(f"{tag}: {len(windows)} windows listed in {options.windows}", flush=True)
    wanted = set(windows)

    def bounds(window):
        column, row = window
        return (die_x0 + column * pitch_x, die_y0 + row * pitch_y,
                die_x0 + (column + 1) * pitch_x, die_y0 + (row + 1) * pitch_y)

    def window_of(x, y):
        return int((x - die_x0) // pitch_x), int((y - die_y0) // pitch_y)

    def touched(x0, y0, x1, y1):
        first = window_of(x0, y0)
        last = window_of(x1, y1)
        return [(column, row) for column in range(max(first[0], 0), min(last[0], columns - 1) + 1)
                for row in range(max(first[1], 0), min(last[1], rows - 1) + 1) if (column, row) in wanted]

    contents = {window: {"macros": [], "straps": set(), "edge": set(), "logic": 0, "tap": 0, "filler": 0,
                         "decap": 0, "wire": {name: 0.0 for name, _ in layer_groups}} for window in windows}

    # Sort the components into macros and cells
    masters = read_lefs(options.lef)
    kinds = {"TAPCELL": "tap", "FILLER": "filler", "DECAP": "decap"}
    macro_count = 0
    cell_count = 0
    for statement in statements(text, "COMPONENTS"):
        found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        x, y = int(x), int(y)
        if master not in masters:
            fail(f"master {master} of {name} is in none of the LEF files")
        if masters[master]["class"] == "BLOCK":
            macro_count += 1
            width, height = (round(size * units) for size in masters[master]["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            for window in touched(x, y, x + width - 1, y + height - 1):
                contents[window]["macros"].append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
            continue
        cell_count += 1
        window = window_of(x, y)
        if window not in wanted:
            continue
        kind = re.match(r"TAPCELL|FILLER|DECAP", master)
        contents[window][kinds[kind.group()] if kind else "logic"] += 1
    if not cell_count:
        fail(f"{options.def_path} holds no placed cells")
    print(f"{tag}: {macro_count} macros, {cell_count} cells placed", flush=True)

    # Find the straps of the power nets
    stripe_count = 0
    for statement in statements(text, "SPECIALNETS"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net:
            continue
        net = net.group(1)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ", statement)[1:]:
            tokens = re.findall(r"[()]|[^\s()]+", part)
            if len(tokens) < 5 or tokens[2:5] != ["+", "SHAPE", "STRIPE"] or not tokens[1].isdigit():
                continue
            layer, width = tokens[0], int(tokens[1])
            if width == 0:
                continue
            stripe_count += 1
            for (x0, y0), (x1, y1) in path_segments(tokens[5:], net):
                vertical = x0 == x1
                left, right = sorted((x0, x1))
                bottom, top = sorted((y0, y1))
                if vertical:
                    left, right = x0 - width / 2, x0 + width / 2
                else:
                    bottom, top = y0 - width / 2, y0 + width / 2
                edge = layer == edge_layer and width == round(edge_width * units) and net in edge_nets
                for window in touched(left, bottom, right, top):
                    wx0, wy0, wx1, wy1 = bounds(window)
                    if right <= wx0 or left >= wx1 or top <= wy0 or bottom >= wy1:
                        continue
                    contents[window]["straps"].add((layer, net, "x" if vertical else "y", x0 if vertical else y0))
                    if edge:
                        side = "west" if x0 < (die_x0 + die_x1) / 2 else "east"
                        contents[window]["edge"].add((side, net))
    if not stripe_count:
        fail(f"{options.def_path} holds no power straps")
    print(f"{tag}: {stripe_count} strap wires", flush=True)

    # Clip the signal routes to the windows
    net_count = 0
    for statement in statements(text, "NETS"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found or re.search(r"\+ USE (?:POWER|GROUND)\b", statement):
            continue
        name = found.group(1)
        net_count += 1
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", statement)[1:]:
            tokens = re.findall(r"[()]|[^\s()]+", part)
            group = group_of.get(tokens[0]) if tokens else None
            if group is None:
                continue
            for (x0, y0), (x1, y1) in path_segments(tokens[1:], name):
                for window in touched(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
                    wx0, wy0, wx1, wy1 = bounds(window)
                    # Clip the segment to the window, start and end as fractions of its length
                    start, end = 0.0, 1.0
                    for delta, low, high, origin in ((x1 - x0, wx0, wx1, x0), (y1 - y0, wy0, wy1, y0)):
                        if delta == 0:
                            if not low <= origin < high:
                                start, end = 1.0, 0.0
                            continue
                        first, second = sorted(((low - origin) / delta, (high - origin) / delta))
                        start, end = max(start, first), min(end, second)
                    if end > start:
                        contents[window]["wire"][group] += (end - start) * math.hypot(x1 - x0, y1 - y0) / units
    if not net_count:
        fail(f"{options.def_path} holds no signal nets")
    print(f"{tag}: {net_count} signal nets clipped", flush=True)

    # Measure the share of each window under macros
    def covered(rectangles):
        xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
        ys = sorted({value for rectangle in rectangles for value in (rectangle[1], rectangle[3])})
        area = 0.0
        for left, right in zip(xs, xs[1:]):
            for bottom, top in zip(ys, ys[1:]):
                if any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rectangles):
                    area += (right - left) * (top - bottom)
        return area

    def percent(share):
        return "<1%" if 0 < share < 0.005 else f"{share:.0%}"

    window_area = pitch_x * pitch_y
    rows_out = []
    edge_windows = empty_windows = macro_windows = 0
    for window in windows:
        content = contents[window]
        wx0, wy0, wx1, wy1 = bounds(window)
        clipped = [(max(r[0], wx0), max(r[1], wy0), min(r[2], wx1), min(r[3], wy1))
                   for _, _, r in content["macros"]]
        share = covered(clipped) / window_area
        shares = sorted(((covered([rectangle]) / window_area, name, master)
                         for (name, master, _), rectangle in zip(content["macros"], clipped)), reverse=True)
        macro_lines = [f"``{name}`` {master}, {percent(part)}" for part, name, master in shares]
        strap_counts = {}
        for layer, net, _, _ in content["straps"]:
            strap_counts[(layer, net)] = strap_counts.get((layer, net), 0) + 1
        straps = ", ".join(f"{layer} {net} x{count}" for (layer, net), count
                           in sorted(strap_counts.items(), key=lambda item: (-level(item[0][0]), item[0][1])))
        sides = sorted({side for side, _ in content["edge"]}, reverse=True)
        edge = "; ".join(f"{side} " + ", ".join(sorted(net for s, net in content["edge"] if s == side))
                         for side in sides)
        wire = content["wire"]
        total = sum(wire.values())
        rows_out.append([f"({window[0]},{window[1]})",
                         macro_lines or ["none"],
                         percent(share),
                         straps or "none",
                         edge or "none",
                         f"{content['logic']:,}",
                         f"{content['tap']:,} / {content['filler']:,} / {content['decap']:,}",
                         f"{total:,.0f} (" + " / ".join(f"{wire[name]:,.0f}" for name, _ in layer_groups) + ")"])
        edge_windows += bool(edge)
        empty_windows += content["logic"] == 0
        macro_windows += share > 0.5

    # Write the table
    summary = (f"{len(windows)} windows left, {edge_windows} hold an edge strap, {empty_windows} hold no "
               f"logic cell, {macro_windows} lie over a macro for more than half their area")
    intro = (f"The windows are {pitch_x / units:.2f} x {pitch_y / units:.2f} um, counted as (column, row) from "
             f"the die's south-west corner, in {options.def_path} (sha256 ``{digest}``). Straps are the stripes "
             "of the power nets, without the M1 and M2 rails and the M3 fill shapes, and the edge straps are "
             f"the {edge_width} um {edge_layer} pairs at the core's west and east edges. Cells are counted by "
             "their origin, and macros are not counted as logic cells. Signal wire is the routed centre line "
             "of every signal and clock net, clipped to the window.")
    lines = textwrap.wrap(intro, 78, break_on_hyphens=False) + [""]
    if windows:
        headers = ["window", "macros", "under macros", "power straps", "edge straps", "logic cells",
                   "taps / fillers / decaps", "signal wire, um (M1-M3 / M4-M5 / M6-M7 / M8-M9)"]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        for row in [headers] + rows_out:
            for index, cell in enumerate(row):
                lead = "   * - " if index == 0 else "     - "
                if isinstance(cell, list) and len(cell) > 1:
                    lines.append(lead + "| " + cell[0])
                    lines += ["       | " + item for item in cell[1:]]
                else:
                    lines.append(lead + (cell[0] if isinstance(cell, list) else cell))
        lines += [""] + textwrap.wrap(f"Of the {len(windows)} windows left, {edge_windows} hold an edge strap, "
                                      f"{empty_windows} hold no logic cell and {macro_windows} lie over a macro "
                                      "for more than half their area.", 78, break_on_hyphens=False)
    else:
        summary = "no window left"
        lines += ["Every window was reached by a draw."]
    try:
        with open(options.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {options.out}: {error.strerror}")
    print(f"{tag}: {summary}", flush=True)
    print(f"{tag}: table of {len(windows)} windows written to {options.out}", flush=True)


main()
