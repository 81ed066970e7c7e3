"""Write the signal pins of a DEF as a Tcl table: name, layer, centre and size in um.

Usage: pin_table.py FINAL.DEF OUT.tcl

The 950 MHz grade places every signal pin where release 1.3 has it, from the table written from
release 1.3's final DEF (flow/fast/pins.tcl, make fast-pin-table). Supply pins are the grid's and
are left out. The script stops on a pin it cannot read.
"""
import re
import sys


def pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: FAIL no PINS section in {path}")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            sys.exit(f"pin_table: FAIL cannot read the pin entry {entry[:60]!r}")
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"pin_table: FAIL pin {name.group(1)} is not one placed shape in orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        yield (name.group(1), layer, (px + (x0 + x1) / 2) / units, (py + (y0 + y1) / 2) / units,
               (x1 - x0) / units, (y1 - y0) / units)


def write_csv(rows, path, die):
    """The pins as a CSV table with each pin's edge, for the integration guide"""
    def edge(x, y):
        sides = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
        return min(sides, key=sides.get)

    with open(path, "w") as out:
        out.write(f"# Written by flow/pin_table.py --csv from the compact level's final DEF (make compact-pin-table)\n")
        out.write("name,edge,layer,x_um,y_um,width_um,height_um\n")
        for name, layer, x, y, width, height in sorted(rows, key=lambda row: (edge(row[2], row[3]), row[2], row[3])):
            out.write(f"{name},{edge(x, y)},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}\n")
    print(f"pin_table: {len(rows)} signal pins written to {path}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--csv":
        text = open(sys.argv[2]).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
        if not area:
            sys.exit(f"pin_table: FAIL no DIEAREA from the origin in {sys.argv[2]}")
        write_csv(list(pins(sys.argv[2])), sys.argv[3], (int(area.group(1)) / units, int(area.group(2)) / units))
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = list(pins(sys.argv[1]))
    with open(sys.argv[2], "w") as out:
        out.write("# Written by flow/pin_table.py from release 1.3's final DEF (make fast-pin-table)\n\n")
        out.write("# Signal pins: name, layer, centre x and y, width and height in um\n")
        out.write("set release_pins {\n")
        for row in rows:
            out.write("  {%s %s %.4f %.4f %.4f %.4f}\n" % row)
        out.write("}\n")
    print(f"pin_table: {len(rows)} signal pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
