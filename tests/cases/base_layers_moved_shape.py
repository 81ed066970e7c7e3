"""GDS with one gate moved"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: base_layers_moved_shape.py IN.gds OUT.gds")
    in_path, out_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(in_path)
    top = layout.top_cell()
    gate = layout.find_layer(7, 0)
    if gate is None:
        raise SystemExit(f"case: {in_path} has no Gate drawing 7/0")

    # Pick the placed cell nearest the die centre
    centre = top.bbox().center()
    placed = [instance for instance in top.each_inst()
              if instance.size() == 1 and not layout.cell(instance.cell_index).shapes(gate).is_empty()]
    instance = min(placed, key=lambda candidate: candidate.bbox().center().distance(centre))
    cell = layout.cell(instance.cell_index)

    # Give that placement its own copy of the cell
    variant = layout.create_cell(f"{cell.name}_MOVED")
    variant.copy_shapes(cell)
    variant.copy_instances(cell)
    instance.cell_index = variant.cell_index()

    # Move the gate nearest the cell's centre by 20 nm, within the gate pitch
    inner = variant.bbox().center()
    shape = min(variant.shapes(gate).each(), key=lambda candidate: candidate.bbox().center().distance(inner))
    before = instance.dcplx_trans * shape.dbbox()
    shape.transform(db.Trans(db.Vector(round(0.020 / layout.dbu), 0)))
    after = instance.dcplx_trans * shape.dbbox()
    print(f"case: moved one Gate 7/0 shape of {cell.name} at {instance.dcplx_trans.disp} from {before} to {after}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_path, options)
    print(f"case: wrote {out_path}")


if __name__ == "__main__":
    main()
