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


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_check.py RELEASE_LEF GRADE_LEF")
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
