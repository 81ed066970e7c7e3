# Placement picture

import gzip
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# With --congestion the bands show the routed tracks used on M2 to M7 instead of the cell density
congestion = "--congestion" in sys.argv
arguments = [argument for argument in sys.argv[1:] if argument != "--congestion"]
def_path, png_path = arguments[0], arguments[1]
used_path = arguments[2] if len(arguments) > 2 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_paths = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in "R L SL".split()]
lef_paths += [os.path.join(platform, name) for name in ("fakeregfile_64x64.lef", "fakeram_256x64.lef")]
lef_paths.append("views/droop_temp_sensor.lef")

bin_um = 3.0
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
spare_name = re.compile(r"spare_(\d+)_")
macro_labels = [
    (r"g_pc_bank\\?\[(\d+)\\?\]", "PC{}"),
    (r"u_ctxa_ram", "ctx A"),
    (r"u_ib_ram_lo", "IB lo"),
    (r"u_ib_ram_hi", "IB hi"),
    (r"u_ctxb_ram", "ctx B"),
    (r"g_bar_bank\\?\[(\d+)\\?\]", "barrier {}"),
    (r"u_sensor", "sensor"),
]


# Read cell sizes from the LEFs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# Read the used spares, by their name in the layout and their spare name
def read_used(path):
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip() and not line.startswith("#")]
    header = lines[0].split(",") if lines else []
    if "cell" not in header or "name" not in header:
        raise SystemExit(f"picture: {path} has no cell or name column")
    return {fields[header.index("name")]: fields[header.index("cell")] for fields in (line.split(",") for line in lines[1:])}


used = read_used(used_path) if used_path else {}
used_boxes = []


# Read the die and the placed components of the DEF
def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    macros = []
    spares = {}
    with open(path) as text:
        in_components = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise SystemExit(f"picture: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (float(x) / units, float(y) / units, width, height)
                if master.startswith(("fakeram", "fakeregfile", "droop_temp_sensor")):
                    macros.append((name, master, box))
                elif name.startswith("spare_") or name in used:
                    cluster = spare_name.match(used.get(name, name))
                    spares.setdefault(cluster.group(1) if cluster else name, []).append(box)
                    if name in used:
                        used_boxes.append(box)
                elif not physical.match(master):
                    cells.append(box)
    if die is None or not cells or not macros:
        raise SystemExit(f"picture: {path} has no die, cells or macros")
    return die, cells, macros, spares


sizes = read_sizes(lef_paths)
die, cells, macros, spares = read_def(def_path, sizes)
if spares:
    spare_cells = sum(len(boxes) for boxes in spares.values())
    print(f"picture: {len(cells)} logic cells, {spare_cells} spare cells in {len(spares)} clusters "
          f"and {len(macros)} macros in {def_path}")
else:
    print(f"picture: {len(cells)} logic cells and {len(macros)} macros in {def_path}")

# Spread each cell's area over the bins it covers
columns = int((die[2] - die[0]) / bin_um) + 1
rows = int((die[3] - die[1]) / bin_um) + 1
density = [[0.0] * columns for _ in range(rows)]
for x, y, width, height in cells:
    column = min(int((x + width / 2 - die[0]) / bin_um), columns - 1)
    row = min(int((y + height / 2 - die[1]) / bin_um), rows - 1)
    density[row][column] += width * height / (bin_um * bin_um)


# Share of the routing tracks on M2 to M7 that the routed signal wires take in each bin
# A wire's length counts in the bin of its midpoint, against the tracks of all six layers there.
def track_use(path):
    pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
    tracks = sum(bin_um / pitch for pitch in pitches.values()) * bin_um
    use = [[0.0] * columns for _ in range(rows)]
    units = 1000.0
    segments = 0
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.search(r"(M[2-7]) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*)", line)
                if not match:
                    continue
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 == "*" else float(x1) / units
                y1 = y0 if y1 == "*" else float(y1) / units
                column = min(max(int(((x0 + x1) / 2 - die[0]) / bin_um), 0), columns - 1)
                row = min(max(int(((y0 + y1) / 2 - die[1]) / bin_um), 0), rows - 1)
                use[row][column] += (abs(x1 - x0) + abs(y1 - y0)) / tracks
                segments += 1
    if not segments:
        raise SystemExit(f"picture: {path} holds no routed wires on M2 to M7")
    print(f"picture: {segments} routed segments, the most used bin at {100 * max(map(max, use)):.0f}% of its tracks")
    return use


if congestion:
    density = track_use(def_path)

# Draw density bands, macros and labels on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
levels = [0.15, 0.25, 0.35, 0.45] if congestion else [0.15, 0.35, 0.55, 0.75]
band_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
sensor_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(die_layer).insert(box(*die))
for row in range(rows):
    for column in range(columns):
        level = sum(1 for limit in levels if density[row][column] >= limit)
        if level:
            x0 = die[0] + column * bin_um
            y0 = die[1] + row * bin_um
            top.shapes(band_layers[level - 1]).insert(box(x0, y0, x0 + bin_um, y0 + bin_um))

labelled = 0
for name, master, (x, y, width, height) in macros:
    layer = sensor_layer if master.startswith("droop") else macro_layer
    top.shapes(layer).insert(box(x, y, x + width, y + height))
    label = None
    for pattern, text in macro_labels:
        found = re.search(pattern, name)
        if found:
            label = text.format(*found.groups())
            break
    if label is None:
        raise SystemExit(f"picture: no label for macro {name}")
    labelled += 1
    text = db.DText(label, db.DTrans(db.DVector(x + 0.8, y + height / 2)))
    top.shapes(text_layer).insert(text)

# Draw spare cells, a frame round each cluster and a legend strip below the die
legend_um = 0.0
if spares:
    spare_layer = layout.layer(5, 0)
    cluster_layer = layout.layer(6, 0)
    frame_um = 1.0
    for boxes in spares.values():
        for x, y, width, height in boxes:
            top.shapes(spare_layer).insert(box(x, y, x + width, y + height))
        x0 = min(x for x, _, _, _ in boxes) - frame_um
        y0 = min(y for _, y, _, _ in boxes) - frame_um
        x1 = max(x + width for x, _, width, _ in boxes) + frame_um
        y1 = max(y + height for _, y, _, height in boxes) + frame_um
        top.shapes(cluster_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                   db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
    legend_um = 7.0
    swatch_y = die[1] - legend_um + 1.5
    top.shapes(cluster_layer).insert(box(die[0], swatch_y, die[0] + 4.0, swatch_y + 3.0))
    legend = db.DText("spare clusters", db.DTrans(db.DVector(die[0] + 5.5, swatch_y + 1.5)))
    top.shapes(text_layer).insert(legend)
if used_boxes:
    used_layer = layout.layer(7, 0)
    for x, y, width, height in used_boxes:
        top.shapes(used_layer).insert(box(x, y, x + width, y + height))
    top.shapes(used_layer).insert(box(die[0] + 40.0, swatch_y, die[0] + 44.0, swatch_y + 3.0))
    legend = db.DText("used spares", db.DTrans(db.DVector(die[0] + 45.5, swatch_y + 1.5)))
    top.shapes(text_layer).insert(legend)

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
drawing = png_path + ".oas"
layout.write(drawing)
index = view.load_layout(drawing, True)
view.clear_layers()


def add_layer(layer, fill, frame, pattern=0, text=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    if text:
        properties.transparent = True
    view.insert_layer(view.end_layers(), properties)


add_layer(die_layer, 0xffffff, 0x000000, 1)
for band_layer, color in zip(band_layers, (0xd6e4f0, 0x9ecae1, 0x4292c6, 0x08519c)):
    add_layer(band_layer, color, color, 0)
add_layer(macro_layer, 0xf4b183, 0x7f3f00, 0)
add_layer(sensor_layer, 0xe34a33, 0x7f0000, 0)
if spares:
    add_layer(spare_layer, 0xff00cc, 0xb00090, 0)
    add_layer(cluster_layer, 0xff00cc, 0xb00090, 0)
if used_boxes:
    add_layer(used_layer, 0x00c000, 0x006000, 0)
add_layer(text_layer, 0x000000, 0x000000, 0, True)
view.max_hier()
margin = 2.0
view.zoom_box(box(die[0] - margin, die[1] - margin - legend_um, die[2] + margin, die[3] + margin))
width_px = 1400
height_px = int(width_px * (die[3] - die[1] + 2 * margin + legend_um) / (die[2] - die[0] + 2 * margin))
view.save_image(png_path, width_px, height_px)
os.remove(drawing)
if spares:
    print(f"picture: {len(spares)} spare clusters framed in magenta")
if used_path:
    print(f"picture: {len(used_boxes)} of the {len(used)} used spares of {used_path} in green")
    if len(used_boxes) != len(used):
        raise SystemExit("picture: the DEF lacks some used spares")
shown = "tracks used" if congestion else "density"
print(f"picture: {labelled} macros labelled, {shown} in {bin_um:.0f} um bins at {', '.join(f'{level:.0%}' for level in levels)}, wrote {png_path}")
