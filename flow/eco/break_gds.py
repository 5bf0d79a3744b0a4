# ==============================================================================
# break_gds.py
# Copy of a GDS with one frozen polygon moved
# ==============================================================================

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="moves one polygon of one placed cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE, for example 19/0")
    parser.add_argument("--shift-um", type=float, default=0.036)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        print(f"break: {arguments.gds} has no layer {arguments.layer}")
        return 1

    # The first placed cell with a polygon on the layer gets a private copy,
    # so that only this one placement changes.
    target = None
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA") and not cell.shapes(layer).is_empty():
            target = instance
            break
    if target is None:
        print(f"break: no placed cell has a polygon on {arguments.layer}")
        return 1

    cell = target.cell
    copy = cell.dup()
    copy.name = cell.name + "_moved"
    shape = next(iter(copy.shapes(layer).each()))
    shape.transform(kdb.DTrans(arguments.shift_um, 0.0))
    target.cell_index = copy.cell_index()
    layout.write(arguments.out)
    print(f"break: moved a {arguments.layer} polygon of {cell.name} at {target.dtrans} "
          f"by {arguments.shift_um} um into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
