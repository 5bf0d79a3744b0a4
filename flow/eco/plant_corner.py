# ==============================================================================
# plant_corner.py
# Copy of a routed lane with three corner faults
# ==============================================================================

import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--nets-out", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
layout_tech = block.getTech()


def segment(name, layer, x1, y1, x2, y2):
    net = odb.dbNet_create(block, name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layout_tech.findLayer(layer), "ROUTED")
    encoder.addPoint(x1, y1)
    encoder.addPoint(x2, y2)
    encoder.end()
    return net


# Each pair is a held segment and a checked one whose corners are 8 nm apart
# in x and in y (11.3 nm), in the middle of the core. Wires of 18 nm end
# 9 nm beyond their last point.
core = block.getCoreArea()
x0 = (core.xMin() + core.xMax()) // 2
y0 = (core.yMin() + core.yMax()) // 2
segment("eco_corner_held_m2", "M2", x0, y0, x0 + 200, y0)
segment("eco_corner_planted_m2", "M2", x0 + 226, y0 + 26, x0 + 426, y0 + 26)
segment("eco_corner_held_m3", "M3", x0 + 1000, y0, x0 + 1000, y0 + 200)
segment("eco_corner_planted_m3", "M3", x0 + 1026, y0 + 226, x0 + 1026, y0 + 426)

# The third fault lies in a router patch alone, 18 nm from the held line end
# in x and 14 nm in y (22.8 nm along the diagonal), and neither net is on
# the list, so only a check that reads patches, measures x and y alone and
# takes the nets changed from the start finds it.
m3 = layout_tech.findLayer("M3")
patched = odb.dbNet_create(block, "eco_corner_planted_patch")
wire = odb.dbWire_create(patched)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m3, "ROUTED")
encoder.addPoint(x0 + 2036, y0 + 600)
encoder.addPoint(x0 + 2036, y0 + 400)
encoder.addRect(-9, -177, 9, 0)
encoder.end()
segment("eco_corner_held_patch", "M3", x0 + 2000, y0, x0 + 2000, y0 + 200)

with open(args.nets) as source, open(args.nets_out, "w") as target:
    target.write(source.read())
    target.write("net eco_corner_planted_m2\nnet eco_corner_planted_m3\n")
design.writeDb(args.out)
print(f"plant: two corner faults of 11.3 nm at {x0} {y0} on M2 and M3 and one of 18 nm at a patch on M3, "
      f"written {args.out}")
