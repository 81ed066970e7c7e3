"""Pin check of a hand-off LEF"""

import os
import sys
from collections import Counter
from fractions import Fraction

# The layout checked, as the messages name it
LABEL = os.environ.get("PIN_CHECK_LABEL", "the grade")

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


class LefError(Exception):
    pass


def read_lef(path):
    """Macro name, size and pins of a LEF with one macro, in exact microns"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    units = None
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    skip_until = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"

        # Skip the groups that hold no pin
        if skip_until:
            if line == skip_until:
                skip_until = None
            continue

        if pin is None:
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words[0] == "UNITS":
                continue
            elif words[0] == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second macro {words[1]}")
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                if units is None:
                    raise LefError(f"{where}: SIZE before the database units")
                size = (to_units(words[1], units, where), to_units(words[3], units, where))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shape": None, "rects": []}
            elif words[0] == "OBS":
                skip_until = "END"
            continue

        # Statements of a pin
        if words[0] == "END" and len(words) == 2 and not in_port:
            if words[1] != pin["name"]:
                raise LefError(f"{where}: END {words[1]} closes pin {pin['name']}")
            if pin["name"] in pins:
                raise LefError(f"{where}: pin {pin['name']} appears twice")
            pins[pin["name"]] = pin
            pin = None
        elif words[0] == "PORT" and not in_port:
            in_port = True
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT" and layer and len(words) == 5:
            if units is None:
                raise LefError(f"{where}: RECT before the database units")
            box = tuple(to_units(value, units, where) for value in words[1:])
            pin["rects"].append((layer, box))
        elif not in_port and words[0] in PIN_STATEMENTS:
            pin[words[0].lower()] = " ".join(words[1:])
        else:
            raise LefError(f"{where}: cannot parse '{line}' in pin {pin['name']}")

    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} is not closed")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a SIZE")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return macro, size, pins


def read_complete_lef(path):
    """read_lef, and also fail on a LEF that is not text, is cut short or has a pin without a use,
    a direction or a rectangle"""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.strip() for line in handle.read().splitlines()]
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise LefError(f"cannot read {path}: it is not a text LEF")
    macro, size, pins = read_lef(path)
    if f"END {macro}" not in lines:
        raise LefError(f"{path}: macro {macro} is not closed (no END {macro}), the LEF is cut short")
    if "END LIBRARY" not in lines:
        raise LefError(f"{path}: no END LIBRARY, the LEF is cut short")
    if size[0] <= 0 or size[1] <= 0:
        raise LefError(f"{path}: SIZE {um(size[0])} BY {um(size[1])} is no die")
    for name, pin in pins.items():
        for statement in ("direction", "use"):
            if not pin[statement]:
                raise LefError(f"{path}: pin {name} has no {statement.upper()}")
        if not pin["rects"]:
            raise LefError(f"{path}: pin {name} has no rectangle")
    return macro, size, pins


def to_units(text, units, where):
    """A LEF length in microns, which must lie on the file's database grid"""
    try:
        value = float(text) * units
    except ValueError:
        raise LefError(f"{where}: '{text}' is no number")
    if abs(value - round(value)) > 1e-6:
        raise LefError(f"{where}: {text} um is off the {units} per um grid")
    return Fraction(round(value), units)


def um(value):
    return f"{float(value):.3f}"


def rect_text(rect):
    layer, box = rect
    return f"{layer} ({' '.join(um(value) for value in box)})"


def rect_change(reference, candidate):
    """The difference of two pins' rectangles, as a shift where every one moved alike"""
    reference, candidate = sorted(reference), sorted(candidate)
    if [rect[0] for rect in reference] == [rect[0] for rect in candidate]:
        shifts = set()
        for (_, old), (_, new) in zip(reference, candidate):
            dx, dy = new[0] - old[0], new[1] - old[1]
            if (new[2] - old[2], new[3] - old[3]) != (dx, dy):
                break
            shifts.add((dx, dy))
        else:
            if len(shifts) == 1:
                dx, dy = shifts.pop()
                return (f"moved by ({float(dx):+.3f}, {float(dy):+.3f}) um, "
                        f"{rect_text(reference[0])} in release 1.3, {rect_text(candidate[0])} in {LABEL}")
    lost = sorted((Counter(reference) - Counter(candidate)).elements())
    gained = sorted((Counter(candidate) - Counter(reference)).elements())
    parts = []
    if lost:
        parts.append("release 1.3 has " + ", ".join(rect_text(rect) for rect in lost[:3]))
    if gained:
        parts.append(f"{LABEL} has " + ", ".join(rect_text(rect) for rect in gained[:3]))
    return "; ".join(parts)


# Edges, layers and shapes against a reference LEF of another size
EDGES = ("north", "south", "east", "west")
SUPPLY_USES = {"POWER", "GROUND"}


def rect_edges(box, size):
    """The die edges that a rectangle touches"""
    x0, y0, x1, y1 = box
    width, height = size
    touched = {"north": y1 >= height, "south": y0 <= 0, "east": x1 >= width, "west": x0 <= 0}
    return {edge for edge in EDGES if touched[edge]}


def pin_edges(pin, size):
    edges = set()
    for _, box in pin["rects"]:
        edges |= rect_edges(box, size)
    return tuple(edge for edge in EDGES if edge in edges)


def edges_change(new, old):
    """The change of a pin's edges, as in: on the east edge, not the north"""
    now = f"on the {' and '.join(new)} edge{'s' if len(new) > 1 else ''}" if new else "inside the die, on no edge"
    was = f"the {' and '.join(old)}" if old else "inside the die"
    return f"{now}, not {was}"


def pin_layers(pin):
    return tuple(sorted(set(rect[0] for rect in pin["rects"])))


def pin_shapes(pin):
    """Each rectangle's layer, width and height"""
    return Counter((layer, box[2] - box[0], box[3] - box[1]) for layer, box in pin["rects"])


def shapes_text(shapes):
    return ", ".join(f"{um(width)} x {um(height)} um on {layer}" + (f" (x{count})" if count > 1 else "")
                     for (layer, width, height), count in sorted(shapes.items()))


def edge_table(pins, size):
    """Signal pins by edge and layer: {edge: Counter(layer)}, a pin on two edges or none under its own key"""
    table = {}
    for pin in pins.values():
        if pin["use"] in SUPPLY_USES:
            continue
        key = " and ".join(pin_edges(pin, size)) or "no edge"
        for layer in pin_layers(pin):
            table.setdefault(key, Counter())[layer] += 1
    return table


def check_edges(reference_path, candidate_path):
    """The LEF's pins against the reference's names, edges, layers and shapes; its size may differ"""
    reference_label = os.environ.get("PIN_CHECK_REFERENCE", "the reference")
    failures = 0

    def expect(condition, text, details=()):
        nonlocal failures
        print(f"  {'ok   ' if condition else 'FAIL '} {text}")
        for detail in details:
            print(f"          {detail}")
        if not condition:
            failures += 1

    loaded = []
    for label, path in ((reference_label, reference_path), (LABEL, candidate_path)):
        print(f"pin: reading {label}'s LEF, {path}")
        try:
            loaded.append(read_complete_lef(path))
        except LefError as error:
            print(f"pin: FAIL {error}")
            return 1
    (reference_macro, reference_size, reference), (candidate_macro, candidate_size, candidate) = loaded

    # Counts
    for label, path, pins in ((reference_label, reference_path, reference), (LABEL, candidate_path, candidate)):
        signals = sum(1 for pin in pins.values() if pin["use"] not in SUPPLY_USES)
        rects = sum(len(pin["rects"]) for pin in pins.values())
        print(f"pin: {label}, {path}: {len(pins)} pins ({signals} signal, {len(pins) - signals} supply), "
              f"{rects} rectangles")

    # Macro and size
    print("pin: macro")
    expect(reference_macro == candidate_macro, f"macro {candidate_macro}, {reference_label}'s is {reference_macro}")
    print(f"  info  size {um(candidate_size[0])} x {um(candidate_size[1])} um, {reference_label}'s is "
          f"{um(reference_size[0])} x {um(reference_size[1])} um; this check lets the size differ")

    # Names
    print("pin: names")
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    expect(not missing, f"{len(reference) - len(missing)} of {reference_label}'s {len(reference)} pins in {LABEL}",
           [f"{name} is missing" for name in missing])
    expect(not extra, f"{len(extra)} {'pin' if len(extra) == 1 else 'pins'} that {reference_label} lacks",
           [f"{name} is extra" for name in extra])
    common = sorted(set(reference) & set(candidate))
    signals = [name for name in common if reference[name]["use"] not in SUPPLY_USES]
    supplies = [name for name in common if reference[name]["use"] in SUPPLY_USES]

    # Direction and use
    print("pin: direction and use")
    wrong = []
    for name in common:
        old, new = reference[name], candidate[name]
        if (old["direction"], old["use"], old["shape"]) != (new["direction"], new["use"], new["shape"]):
            wrong.append(f"{name}: {new['direction']} {new['use']}, not {old['direction']} {old['use']}")
    expect(not wrong, f"{len(common) - len(wrong)} of {len(common)} pins with {reference_label}'s direction and use",
           wrong)

    # Edges of the signal pins, each LEF's pins against its own size
    print("pin: edges of the signal pins")
    wrong = []
    for name in signals:
        old, new = pin_edges(reference[name], reference_size), pin_edges(candidate[name], candidate_size)
        if old != new:
            wrong.append(f"{name}: {edges_change(new, old)}")
    expect(not wrong, f"{len(signals) - len(wrong)} of {len(signals)} signal pins on {reference_label}'s edges", wrong)

    # Layers of all pins
    print("pin: layers")
    wrong = []
    for name in common:
        old, new = pin_layers(reference[name]), pin_layers(candidate[name])
        if old != new:
            wrong.append(f"{name}: {' '.join(new) or 'no layer'}, not {' '.join(old) or 'no layer'}")
    expect(not wrong, f"{len(common) - len(wrong)} of {len(common)} pins ({len(signals)} signal, {len(supplies)} supply) "
           f"on {reference_label}'s layers", wrong)

    # Shapes of the signal pins
    print("pin: shapes of the signal pins")
    wrong = []
    rects = 0
    for name in signals:
        old, new = pin_shapes(reference[name]), pin_shapes(candidate[name])
        rects += sum(old.values())
        if old != new:
            wrong.append(f"{name}: {shapes_text(new)}, not {shapes_text(old)}")
    expect(not wrong, f"{len(signals) - len(wrong)} of {len(signals)} signal pins with {reference_label}'s "
           f"{rects} rectangle shapes", wrong)
    print(f"  info  {len(supplies)} supply pins ({' '.join(supplies)}) held to their names and layers only")

    # Summary: signal pins by edge and layer
    print("pin: signal pins by edge and layer")
    tables = [(reference_label, edge_table(reference, reference_size)), (LABEL, edge_table(candidate, candidate_size))]
    keys = list(EDGES) + sorted((set(tables[0][1]) | set(tables[1][1])) - set(EDGES))
    layers = sorted(set(layer for _, table in tables for counts in table.values() for layer in counts))
    width = max(len(reference_label), len(LABEL))
    print(f"  {'edge':<16} {'':<{width}}  " + " ".join(f"{layer:>5}" for layer in layers) + "  total")
    for key in keys:
        for first, (label, table) in zip((True, False), tables):
            counts = table.get(key, Counter())
            print(f"  {key if first else '':<16} {label:<{width}}  "
                  + " ".join(f"{counts[layer]:>5}" for layer in layers) + f"  {sum(counts.values()):>5}")
    for label, pins in ((reference_label, reference), (LABEL, candidate)):
        print(f"  {'supply':<16} {label:<{width}}  "
              + ", ".join(f"{name} on {' '.join(pin_layers(pin))}" for name, pin in sorted(pins.items())
                          if pin["use"] in SUPPLY_USES))
    used = [edge for edge in EDGES if edge in tables[0][1]]
    print(f"pin: checked {len(common)} of {reference_label}'s {len(reference)} pins: {len(signals)} signal pins on "
          f"{len(used)} edges ("
          + ", ".join(f"{edge} {sum(tables[0][1][edge].values())}" for edge in used)
          + f") for names, edges, layers and shapes, {len(supplies)} supply pins for names and layers")

    if failures:
        print(f"pin: {failures} {'check' if failures == 1 else 'checks'} failed")
        return 1
    print(f"pin: the LEF of {LABEL} has {reference_label}'s pin names, edges, layers and shapes "
          f"on its own size, {um(candidate_size[0])} x {um(candidate_size[1])} um")
    return 0

def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--edges":
        return check_edges(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 3 or sys.argv[1].startswith("--"):
        raise SystemExit("usage: pin_check.py RELEASE_LEF GRADE_LEF\n"
                         "       pin_check.py --edges REFERENCE_LEF LEF")
    reference_path, candidate_path = sys.argv[1], sys.argv[2]
    try:
        reference_macro, reference_size, reference = read_lef(reference_path)
        candidate_macro, candidate_size, candidate = read_lef(candidate_path)
    except LefError as error:
        print(f"pin: FAIL {error}")
        return 1

    failures = 0

    def expect(condition, text, details=()):
        nonlocal failures
        print(f"  {'ok   ' if condition else 'FAIL '} {text}")
        for detail in details:
            print(f"          {detail}")
        if not condition:
            failures += 1

    # Counts
    for label, path, pins in (("release 1.3", reference_path, reference), (LABEL, candidate_path, candidate)):
        signals = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
        rects = sum(len(pin["rects"]) for pin in pins.values())
        print(f"pin: {label}, {path}: {len(pins)} pins ({signals} signal), {rects} rectangles")

    # Macro and size
    print("pin: macro")
    expect(reference_macro == candidate_macro, f"macro {candidate_macro}, release 1.3's is {reference_macro}")
    expect(reference_size == candidate_size,
           f"size {um(candidate_size[0])} x {um(candidate_size[1])} um, "
           f"release 1.3's is {um(reference_size[0])} x {um(reference_size[1])} um")

    # Names
    print("pin: names")
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    expect(not missing, f"{len(reference) - len(missing)} of release 1.3's {len(reference)} pins in {LABEL}",
           [f"{name} is missing" for name in missing])
    expect(not extra, f"{len(extra)} {'pin' if len(extra) == 1 else 'pins'} that release 1.3 lacks",
           [f"{name} is extra" for name in extra])
    common = sorted(set(reference) & set(candidate))

    # Direction and use
    print("pin: direction and use")
    wrong = []
    for name in common:
        old, new = reference[name], candidate[name]
        if (old["direction"], old["use"], old["shape"]) != (new["direction"], new["use"], new["shape"]):
            wrong.append(f"{name}: {new['direction']} {new['use']}, release 1.3's is {old['direction']} {old['use']}")
    expect(not wrong, f"{len(common) - len(wrong)} of {len(common)} pins with release 1.3's direction and use", wrong)

    # Layers
    print("pin: layers")
    wrong = []
    for name in common:
        old = sorted(set(rect[0] for rect in reference[name]["rects"]))
        new = sorted(set(rect[0] for rect in candidate[name]["rects"]))
        if old != new:
            wrong.append(f"{name}: {' '.join(new) or 'no layer'}, release 1.3's is {' '.join(old) or 'no layer'}")
    expect(not wrong, f"{len(common) - len(wrong)} of {len(common)} pins on release 1.3's layers", wrong)

    # Rectangles and places
    print("pin: rectangles and places")
    wrong = []
    rects = 0
    for name in common:
        old, new = reference[name]["rects"], candidate[name]["rects"]
        rects += len(old)
        if Counter(old) != Counter(new):
            wrong.append(f"{name}: {rect_change(old, new)}")
    expect(not wrong, f"{len(common) - len(wrong)} of {len(common)} pins with release 1.3's {rects} rectangles in their places",
           wrong)

    if failures:
        print(f"pin: {failures} {'check' if failures == 1 else 'checks'} failed")
        return 1
    print(f"pin: the LEF of {LABEL} has release 1.3's size and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
