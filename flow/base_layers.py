"""Base-layer XOR of two GDS files"""

import collections
import os
import sys
import time

import klayout.db as db


# Layers below M1 that the standard cells draw, by name and purpose in the kit's layer map.
# Each must hold shapes in both files, so that a wrong layer map cannot pass. BOUNDARY is the
# cells' outline, which shows any cell that is moved or swapped.
DRAWN = [
    ("well", "drawing"), ("fin", "drawing"), ("Active", "drawing"),
    ("Nselect", "drawing"), ("Pselect", "drawing"), ("SLVT", "drawing"), ("LVT", "drawing"),
    ("Gate", "drawing"), ("GCut", "drawing"), ("SDT", "drawing"), ("LIG", "drawing"), ("LISD", "drawing"),
    ("V0", "drawing"), ("BOUNDARY", "drawing"),
]

# Other base layers, compared whenever either file holds them. The cells label their supply pins
# on well pin and P_SUB pin, with texts only.
OTHER_BASE = ["P_SUB", "Dummy", "SRAMVT", "SRAMDRC"]


def fail(text):
    print(f"base-layers: FAIL {text}")
    sys.exit(1)


def read_layer_map():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                        "asap7_TechLib.layermap")
    if not os.path.isfile(path):
        fail(f"no layer map {path}")
    names = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names[(int(words[2]), int(words[3]))] = f"{words[0]} {words[1]}"
    print(f"base-layers: {len(names)} layers in the kit's layer map {path}")
    return names


def read_gds(path):
    print(f"base-layers: reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f"cannot read {path}: {error}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{path} has {len(tops)} top cells ({' '.join(top.name for top in tops[:5])})"
    return layout, None


# Count flat polygons per layer, as each cell's own shapes times its placements
def flat_counts(layout):
    top = layout.top_cell()
    placements = {index: 0 for index in range(layout.cells())}
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(
            count * db.Region(layout.cell(index).shapes(layer)).count()
            for index, count in placements.items() if count)
    return counts


# Collect flat texts as (string, x, y), with repeats
def flat_texts(layout, key):
    texts = collections.Counter()
    layer = layout.find_layer(*key)
    if layer is None:
        return texts
    iterator = layout.top_cell().begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        position = iterator.trans() * shape.text_pos
        texts[(shape.text_string, position.x, position.y)] += 1
        iterator.next()
    return texts


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0
        self.box = db.Box()

    # Clip to the tile here, because the processor leaves that to a receiver of our own and the
    # XOR of unclipped inputs shows false differences beyond the tile's edges
    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        self.polygons += region.count()
        self.area += region.area()
        self.box += region.bbox()


def main():
    if len(sys.argv) != 3:
        fail("usage: base_layers.py REFERENCE.gds CHANGED.gds")
    paths = sys.argv[1:]
    threads = int(os.environ.get("FLOW_THREADS", "1"))
    start = time.time()

    # Kit layer names and the base layers' numbers
    names = read_layer_map()
    number = {name: key for key, name in names.items()}
    missing = [f"{name} {purpose}" for name, purpose in DRAWN if f"{name} {purpose}" not in number]
    if missing:
        fail(f"the kit's layer map has no {', '.join(missing)}")
    base_names = {name for name, _ in DRAWN} | set(OTHER_BASE)
    base_numbers = {key[0] for key, name in names.items() if name.split()[0] in base_names}

    # Read both files
    layouts = []
    for path in paths:
        layout, problem = read_gds(path)
        if problem:
            fail(problem)
        layouts.append(layout)
    reference, changed = layouts
    top = reference.top_cell().name
    if changed.top_cell().name != top:
        fail(f"top cells differ: {top} in {paths[0]}, {changed.top_cell().name} in {paths[1]}")
    if abs(reference.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {reference.dbu} and {changed.dbu} um")
    dbu = reference.dbu
    print(f"base-layers: top cell {top}, {reference.cells()} and {changed.cells()} cells, "
          f"read in {time.time() - start:.0f} s")

    # Count flat polygons in each file
    print("base-layers: counting flat polygons")
    counts = [flat_counts(layout) for layout in layouts]
    drawn = {number[f"{name} {purpose}"] for name, purpose in DRAWN}
    keys = sorted(set(counts[0]) | set(counts[1]) | drawn)

    # XOR every layer over the whole die in one tiled pass
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(25.0, 25.0)
    differences = {}
    script = []
    for index, key in enumerate(keys):
        for side, layout in zip("ab", layouts):
            layer = layout.find_layer(*key)
            if layer is None:
                processor.input(f"{side}{index}", db.Region())
            else:
                processor.input(f"{side}{index}", layout.top_cell().begin_shapes_rec(layer))
        differences[key] = Difference()
        processor.output(f"x{index}", differences[key])
        script.append(f"_output(x{index}, a{index} ^ b{index})")
    processor.queue("; ".join(script))
    print(f"base-layers: XOR of {len(keys)} layers in 25 um tiles on {threads} threads")
    xor_start = time.time()
    processor.execute("base-layer XOR")
    print(f"base-layers: XOR took {time.time() - xor_start:.0f} s")

    # Compare the texts of the base layers, which the XOR leaves out
    base = [key for key in keys if key[0] in base_numbers]
    texts = {key: [flat_texts(layout, key) for layout in layouts] for key in base}

    # Report the base layers
    # Polygons are flat polygons, boxes and paths. A difference polygon that crosses a tile edge
    # counts once per tile.
    print(f"base-layers: {len(base)} base layers")
    print(f"  {'layer':18} {'gds':>6} {'polygons':>10} {'polygons':>10} {'texts':>7} {'texts':>7} "
          f"{'xor':>9} {'xor area':>10}")
    print(f"  {'':18} {'':>6} {'reference':>10} {'changed':>10} {'ref':>7} {'changed':>7} "
          f"{'polygons':>9} {'um2':>10}")
    problems = []
    for key in base:
        name = names.get(key, "not in the kit's map")
        label = f"{name} {key[0]}/{key[1]}"
        polygons = [layer_counts.get(key) for layer_counts in counts]
        reference_texts, changed_texts = texts[key]
        text_changes = sum(((reference_texts - changed_texts) + (changed_texts - reference_texts)).values())
        difference = differences[key]
        area = difference.area * dbu * dbu
        if not any(polygons) and not reference_texts and not changed_texts:
            result = "FAIL empty in both files"
            problems.append(f"{label} is empty in both files")
        elif None in polygons:
            result = f"FAIL only in the {'changed' if polygons[0] is None else 'reference'} file"
            problems.append(f"{label} is {result[5:]}")
        elif difference.polygons:
            box = difference.box.to_dtype(dbu)
            result = f"FAIL differs within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
            problems.append(f"{label} differs ({difference.polygons} XOR polygons, {area:.6f} um2)")
        elif text_changes:
            result = f"FAIL {text_changes} texts differ"
            problems.append(f"{label} has {text_changes} texts in one file only")
        else:
            result = "same"
        shown = [f"{count:>10}" if count is not None else f"{'-':>10}" for count in polygons]
        print(f"  {name:18} {f'{key[0]}/{key[1]}':>6} {shown[0]} {shown[1]} "
              f"{sum(reference_texts.values()):>7} {sum(changed_texts.values()):>7} "
              f"{difference.polygons:>9} {area:>10.6f}  {result}")

    # Report M1 and above, for information
    others = [key for key in keys if key[0] not in base_numbers]
    changed_layers = [key for key in others if differences[key].polygons or (key in counts[0]) != (key in counts[1])]
    print(f"base-layers: {len(others)} layers at M1 and above or outside the map, "
          f"{len(changed_layers)} differ (information only)")
    if changed_layers:
        print(f"  {'layer':22} {'gds':>6} {'reference':>10} {'changed':>10} {'xor polygons':>13} {'xor area um2':>13}")
    for key in changed_layers:
        name = names.get(key, "not in the kit's map")
        print(f"  {name:22} {f'{key[0]}/{key[1]}':>6} {counts[0].get(key, '-'):>10} {counts[1].get(key, '-'):>10} "
              f"{differences[key].polygons:>13} {differences[key].area * dbu * dbu:>13.6f}")

    print(f"base-layers: checked in {time.time() - start:.0f} s")
    if problems:
        fail(f"{len(problems)} base layer problem{'s' if len(problems) > 1 else ''}: {', '.join(problems)}")
    print(f"base-layers: PASS {len(base)} base layers of {top} are the same in {paths[0]} and {paths[1]}")


if __name__ == "__main__":
    main()
