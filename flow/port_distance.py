"""Distance from each signal port to the cells on its net, from a DEF"""

import re
import sys


def fail(text):
    raise SystemExit(f"ports: FAIL {text}")


def sections(path):
    """The COMPONENTS, PINS and NETS sections of a DEF, as lists of statements"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"{path} has no {name} section")
        statements = [item for item in re.split(r"^\s*- ", match.group(2), flags=re.M) if item.strip()]
        if len(statements) != int(match.group(1)):
            fail(f"{path}: {name} holds {len(statements)} statements, not {match.group(1)}")
        found[name] = statements
    return int(units.group(1)), found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: port_distance.py DEF [LIMIT_UM]")
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 40.0
    units, found = sections(sys.argv[1])
    print(f"ports: {sys.argv[1]}, {len(found['PINS'])} pins, {len(found['NETS'])} nets")

    # Cell places
    places = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)

    # Signal pin places
    pins = {}
    for statement in found["PINS"]:
        head = re.match(r"(\S+) \+ NET (\S+)", statement)
        if not head or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            fail(f"pin {head.group(1)} has no place")
        pins[head.group(2)] = (head.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    if not pins:
        fail("no signal pin found")

    # Farthest cell on each port's net
    distances = []
    for statement in found["NETS"]:
        name = statement.split(None, 1)[0]
        if name not in pins:
            continue
        port, x, y = pins[name]
        cells = [cell for cell, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]) if cell != "PIN"]
        if not cells:
            fail(f"port {port} meets no cell")
        far = max(cells, key=lambda cell: abs(places[cell][0] - x) + abs(places[cell][1] - y))
        distances.append((abs(places[far][0] - x) + abs(places[far][1] - y), port, far))
    if len(distances) != len(pins):
        fail(f"{len(pins) - len(distances)} signal pins without a net")

    distances.sort(reverse=True)
    beyond = [item for item in distances if item[0] > limit]
    for distance, port, cell in distances[:5]:
        print(f"ports: {port} has {cell} {distance:.1f} um away")
    print(f"ports: {len(beyond)} of {len(distances)} port nets have a cell more than {limit:g} um from the pin "
          f"(Manhattan distance to the cell's origin)")


main()
