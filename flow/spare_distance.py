# Spare cluster reach

import argparse
import re
import sys

import numpy as np

CLUSTER_CELLS = 13
SPREAD_LIMIT_UM = 4.0
CHUNK_SITES = 100000
SPARE_KIND = re.compile(r"spare_\d+_(sdfh|nand2|nor2|inv|buf|ao21|oa21|xor2)_\d+")
SPARE_NAME = re.compile(r"spare_(\d+)_(?:(?:sdfh|nand2|nor2|inv|buf|ao21|oa21|xor2)_\d+|tie)")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|E|W|FN|FS|FE|FW)"
                 r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?(?: \+ PROPERTY .*)? ;")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*)?) ;")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")


def fail(text):
    print(f"spares: FAIL {text}")
    sys.exit(1)


# Collect the statements of interest with their first line number
def read_statements(path):
    statements = []
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        pending = None
        in_components = False
        for number, line in enumerate(text, 1):
            words = line.split()
            if pending is None:
                if not words:
                    continue
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    return statements
                if words[0] == "COMPONENTS":
                    in_components = True
                elif in_components:
                    if words[0] != "-":
                        fail(f"{path} line {number}: cannot read {line.strip()[:120]!r}")
                elif words[0] not in ("UNITS", "ROW"):
                    continue
                pending = (number, [])
            pending[1].extend(words)
            if words and words[-1].endswith(";"):
                statements.append((pending[0], " ".join(pending[1])))
                pending = None
    if pending is not None:
        fail(f"{path} line {pending[0]}: statement not closed")
    fail(f"{path} has no END COMPONENTS")


def parse_def(path, renames):
    units = None
    rows = []
    declared = None
    components = 0
    spares = {}
    for number, statement in read_statements(path):
        where = f"{path} line {number}"
        if statement.startswith("UNITS "):
            found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", statement)
            if not found:
                fail(f"{where}: cannot read {statement!r}")
            units = int(found.group(1))
        elif statement.startswith("ROW "):
            found = ROW.fullmatch(statement)
            if not found:
                fail(f"{where}: cannot read {statement!r}")
            name, _, x, y, _, columns, lines, step_x, step_y = found.groups()
            columns, lines = int(columns or 1), int(lines or 1)
            if step_x is None and (columns > 1 or lines > 1):
                fail(f"{where}: row {name} repeats its site with no STEP")
            rows.append((name, int(x), int(y), columns, lines, int(step_x or 0), int(step_y or 0)))
        elif statement.startswith("COMPONENTS "):
            found = re.fullmatch(r"COMPONENTS (\d+) ;", statement)
            if not found:
                fail(f"{where}: cannot read {statement!r}")
            declared = int(found.group(1))
        else:
            found = COMPONENT.fullmatch(statement)
            if not found:
                fail(f"{where}: cannot read component {statement[:120]!r}")
            components += 1
            name, _, options = found.groups()
            name = renames.get(name, name)
            placed = PLACEMENT.search(options)
            if re.search(r"\+ (PLACED|FIXED|COVER)\b", options) and not placed:
                fail(f"{where}: cannot read the placement of {name}")
            if not name.startswith("spare_"):
                continue
            cluster = SPARE_NAME.fullmatch(name)
            if not cluster:
                fail(f"{where}: {name} does not follow spare_C_ROLE_N or spare_C_tie")
            if not placed or placed.group(1) == "COVER":
                fail(f"{where}: spare cell {name} is not placed")
            spares.setdefault(int(cluster.group(1)), []).append((name, int(placed.group(2)), int(placed.group(3))))
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if components != declared:
        fail(f"{path} declares {declared} components and lists {components}")
    if not rows:
        fail(f"{path} has no ROW")
    if not spares:
        fail(f"{path} has no spare cluster (no spare_* component)")
    return units, rows, spares


# Derive the site size from the row steps and the row pitch
def site_size(rows):
    widths = sorted({step_x for _, _, _, columns, _, step_x, _ in rows if columns > 1})
    heights = {step_y for _, _, _, _, lines, _, step_y in rows if lines > 1}
    origins = np.unique([y for _, _, y, _, _, _, _ in rows])
    heights.update(np.diff(origins).tolist())
    heights.discard(0)
    if len(widths) != 1 or not heights:
        fail(f"cannot derive one site size from the rows (steps {widths}, {len(origins)} row origins)")
    return widths[0], min(heights)


# Centre every site of every row
def site_centres(rows, width, height):
    xs, ys, owners = [], [], []
    for index, (_, x, y, columns, lines, step_x, step_y) in enumerate(rows):
        column_x = x + width / 2 + step_x * np.arange(columns)
        line_y = y + height / 2 + step_y * np.arange(lines)
        grid_x, grid_y = np.meshgrid(column_x, line_y)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
        owners.append(np.full(columns * lines, index, dtype=np.int32))
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(owners)


# Spare cells that a change renamed, from the name column of the table of used spares
def read_renames(table_path):
    try:
        with open(table_path) as table:
            lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {table_path}: {error.strerror}")
    header = lines[0].split(",") if lines else []
    if "cell" not in header or "name" not in header:
        fail(f"{table_path} has no cell or name column")
    renames = {}
    for line in lines[1:]:
        fields = line.split(",")
        cell, name = fields[header.index("cell")], fields[header.index("name")]
        if name != cell:
            renames[name] = cell
    if renames:
        print(f"spares: {len(renames)} used spare cells renamed: {', '.join(sorted(renames.values()))}")
    return renames


# Measure each kind of cell to the nearest cluster that still holds one unused
# A site may lie farther than the limit from a kind only where a used cell of that kind was its
# nearest, so every such site must lie within the limit of a cluster whose cell of that kind is used.
def unused_reach(table_path, spares, numbers, centres, site_x, site_y, limit):
    try:
        with open(table_path) as table:
            lines = [line for line in table if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {table_path}: {error.strerror}")
    header = lines[0].strip().split(",") if lines else []
    if "cell" not in header:
        fail(f"{table_path} has no cell column")
    used = {line.split(",")[header.index("cell")] for line in lines[1:]}
    if not used:
        fail(f"{table_path} lists no used spare")
    names = {name for members in spares.values() for name, _, _ in members}
    unknown = sorted(used - names)
    if unknown:
        fail(f"{table_path} lists cells that the DEF lacks: {', '.join(unknown[:4])}")
    kinds = sorted({SPARE_KIND.fullmatch(name).group(1) for name in names if SPARE_KIND.fullmatch(name)})
    failures = []
    print(f"spares: {len(used)} used spare cells left out")
    for kind in kinds:
        free = [index for index, cluster in enumerate(numbers)
                if any(SPARE_KIND.fullmatch(name).group(1) == kind and name not in used
                       for name, _, _ in spares[cluster] if SPARE_KIND.fullmatch(name))]
        spent = [index for index, cluster in enumerate(numbers)
                 if any(SPARE_KIND.fullmatch(name) and SPARE_KIND.fullmatch(name).group(1) == kind and name in used
                        for name, _, _ in spares[cluster])]
        distance = nearest_distance(site_x, site_y, centres[free])
        worst = int(distance.argmax())
        over = distance > limit
        text = (f"spares: unused {kind} in {len(free)} clusters, largest distance {distance[worst]:.2f} um "
                f"at ({site_x[worst]:.3f}, {site_y[worst]:.3f}), {int(over.sum())} sites over {limit:g} um")
        if over.any():
            if not spent:
                failures.append(f"{int(over.sum())} sites lie over {limit:g} um from an unused {kind} with none used")
            else:
                near_used = nearest_distance(site_x[over], site_y[over], centres[spent]) <= limit
                text += f", {int(near_used.sum())} of them within {limit:g} um of a cluster whose {kind} is used " \
                        f"({', '.join(str(numbers[index]) for index in spent)})"
                if not near_used.all():
                    failures.append(f"{int((~near_used).sum())} sites lie over {limit:g} um from an unused {kind} "
                                    f"and from every cluster whose {kind} is used")
        print(text)
    return failures


def nearest_distance(site_x, site_y, points):
    distance = np.empty(len(site_x))
    for start in range(0, len(site_x), CHUNK_SITES):
        stop = min(start + CHUNK_SITES, len(site_x))
        squared = (site_x[start:stop, None] - points[None, :, 0]) ** 2 + (site_y[start:stop, None] - points[None, :, 1]) ** 2
        distance[start:stop] = np.sqrt(squared.min(axis=1))
    return distance


def main():
    parser = argparse.ArgumentParser(description="Distance from every row site to its nearest spare cluster")
    parser.add_argument("def_path")
    parser.add_argument("--limit", type=float, default=15.0, help="largest allowed distance in um (15)")
    parser.add_argument("--used", help="table of used spares (CSV with a cell column); each kind of cell is then "
                        "measured to the nearest cluster that still holds one unused")
    arguments = parser.parse_args()
    limit = arguments.limit

    # Read rows and spare cells
    print(f"spares: reading {arguments.def_path}")
    renames = read_renames(arguments.used) if arguments.used else {}
    units, rows, spares = parse_def(arguments.def_path, renames)
    width, height = site_size(rows)
    sites = sum(columns * lines for _, _, _, columns, lines, _, _ in rows)
    cells = sum(len(members) for members in spares.values())
    print(f"spares: {len(spares)} clusters, {cells} cells, {len(rows)} rows, {sites} sites "
          f"of {width / units:.3f} x {height / units:.3f} um")

    # Check each cluster's count and spread
    failures = []
    numbers = sorted(spares)
    centres = np.zeros((len(numbers), 2))
    for index, cluster in enumerate(numbers):
        members = spares[cluster]
        origins = np.array([(x, y) for _, x, y in members], dtype=float) / units
        centre = origins.mean(axis=0)
        centres[index] = centre
        reach = np.hypot(*(origins - centre).T)
        farthest = int(reach.argmax())
        print(f"spares: cluster {cluster} at ({centre[0]:.2f}, {centre[1]:.2f}) um, {len(members)} cells, "
              f"farthest {members[farthest][0]} {reach[farthest]:.2f} um from the centre")
        if len(members) != CLUSTER_CELLS:
            failures.append(f"cluster {cluster} holds {len(members)} cells, not {CLUSTER_CELLS}")
        if reach[farthest] > SPREAD_LIMIT_UM:
            failures.append(f"{members[farthest][0]} lies {reach[farthest]:.2f} um from the centre of cluster {cluster}, "
                            f"over {SPREAD_LIMIT_UM:.0f} um")

    # Measure every site against the nearest cluster, a chunk at a time
    site_x, site_y, owners = site_centres(rows, width, height)
    site_x /= units
    site_y /= units
    distance = np.empty(sites)
    nearest = np.empty(sites, dtype=np.int32)
    for start in range(0, sites, CHUNK_SITES):
        stop = min(start + CHUNK_SITES, sites)
        squared = (site_x[start:stop, None] - centres[None, :, 0]) ** 2 \
            + (site_y[start:stop, None] - centres[None, :, 1]) ** 2
        nearest[start:stop] = squared.argmin(axis=1)
        distance[start:stop] = np.sqrt(squared[np.arange(stop - start), nearest[start:stop]])

    # Report the worst site and the spread of distances
    worst = int(distance.argmax())
    largest = distance[worst]
    where = f"({site_x[worst]:.3f}, {site_y[worst]:.3f})"
    print(f"spares: largest distance {largest:.2f} um at site {where} in row {rows[owners[worst]][0]}, "
          f"nearest cluster {numbers[nearest[worst]]}")
    print(f"spares: 99th percentile {np.percentile(distance, 99):.2f} um, median {np.median(distance):.2f} um, "
          f"{int((distance > limit).sum())} sites over {limit:g} um")
    if arguments.used:
        failures += unused_reach(arguments.used, spares, numbers, centres, site_x, site_y, limit)
    for text in failures:
        print(f"spares: FAIL {text}")
    if largest > limit:
        print(f"spares: FAIL largest site-to-cluster distance {largest:.2f} um at {where} over {limit:g} um")
        sys.exit(1)
    if failures:
        sys.exit(1)
    print(f"spares: PASS largest site-to-cluster distance {largest:.2f} um at {where}, within {limit:g} um")


if __name__ == "__main__":
    main()
