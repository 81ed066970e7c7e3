"""Hand-off GDS against the LEF"""

import os
import re
import sys

import klayout.db as db


failures = 0


def expect(condition, text):
    global failures
    print(f"  {'ok  ' if condition else 'FAIL'}  {text}")
    if not condition:
        failures += 1


def listed(items):
    return f" ({', '.join(map(str, items[:6]))})" if items else ""


def read_lef(path):
    """SIZE and pin shapes of the one macro in an abstract: {pin: [(layer, x0, y0, x1, y1)]}"""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                pins[pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        raise SystemExit(f"gds: no SIZE in {path}")
    return size, pins


def main():
    view_dir = sys.argv[1]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Take the pin and label layers from the kit's layer map
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    layer_map = {}
    for entry in lefdef.layer_map.to_string().splitlines():
        match = re.match(r"^(\S+) : (\d+)/(\d+)$", entry.strip())
        if match:
            layer_map[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    size, pins = read_lef(os.path.join(view_dir, "wsched.lef"))
    layout = db.Layout()
    layout.read(os.path.join(view_dir, "wsched.gds"))
    print(f"gds: {view_dir}/wsched.gds against wsched.lef, {len(pins)} pins")

    # Top cell and outline
    tops = layout.top_cells()
    expect(len(tops) == 1 and tops[0].name == "wsched", f"one top cell, wsched ({', '.join(top.name for top in tops)})")
    top = layout.cell("wsched")
    if top is None:
        print("gds: no cell wsched")
        sys.exit(1)
    box = top.dbbox()
    expect(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.width() - size[0]) < 1e-6
           and abs(box.height() - size[1]) < 1e-6,
           f"bounding box {box} is the LEF's SIZE {size[0]} x {size[1]}")

    # Pin shapes and labels on each layer
    # Every LEF shape must be a pin shape in the GDS, with its pin's label inside, and the GDS
    # must hold no other pin shape or label.
    used = {shape[0] for shapes in pins.values() for shape in shapes}
    unmapped = sorted(name for name in used if f"{name}.PIN" not in layer_map or f"{name}.LABEL" not in layer_map)
    expect(not unmapped, f"the kit's layer map has pin and label layers for {sorted(used)}{listed(unmapped)}")
    for name in sorted(key[:-4] for key in layer_map if key.endswith(".PIN") and f"{key[:-4]}.LABEL" in layer_map):
        pin_layer = layout.find_layer(*layer_map[f"{name}.PIN"])
        label_layer = layout.find_layer(*layer_map[f"{name}.LABEL"])
        gds_boxes = set()
        labels = []
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_box() or shape.is_polygon():
                    gds_boxes.add(tuple(round(v, 4) for v in (shape.dbbox().left, shape.dbbox().bottom,
                                                              shape.dbbox().right, shape.dbbox().top)))
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.append((shape.text_string, shape.text_dpos.x, shape.text_dpos.y))
        lef_boxes = {}
        for pin, shapes in pins.items():
            for layer, *corners in shapes:
                if layer == name:
                    lef_boxes[tuple(round(v, 4) for v in corners)] = pin
        if not lef_boxes and not gds_boxes and not labels:
            continue
        missing = [pin for rect, pin in lef_boxes.items() if rect not in gds_boxes]
        extra = [rect for rect in gds_boxes if rect not in lef_boxes]
        expect(not missing, f"{name}: {len(lef_boxes)} LEF pin shapes drawn as pins in the GDS{listed(missing)}")
        expect(not extra, f"{name}: no GDS pin shape outside the LEF{listed(extra)}")
        labelled = set()
        stray = []
        for text, x, y in labels:
            owners = {pin for rect, pin in lef_boxes.items()
                      if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]}
            if text in owners:
                labelled.add(text)
            else:
                stray.append(f"{text} at ({x:.3f}, {y:.3f})")
        unlabelled = sorted({pin for pin in lef_boxes.values()} - labelled)
        expect(not stray, f"{name}: {len(labels)} GDS labels each on its LEF pin{listed(stray)}")
        expect(not unlabelled, f"{name}: every LEF pin has its label{listed(unlabelled)}")

    if failures:
        print(f"gds: {failures} checks of the GDS failed")
        sys.exit(1)
    print("gds: the GDS has the LEF's outline and pins")


if __name__ == "__main__":
    main()
