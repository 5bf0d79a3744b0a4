# ==============================================================================
# keep_pads.py
# A0 V1 pads of released pins, kept as stubs
# ==============================================================================

import argparse
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import cell_rects, net_rects  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pads", required=True)
parser.add_argument("--nets", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
layout_tech = block.getTech()
m2 = layout_tech.findLayer("M2")
min_area = round(m2.getArea() * block.getDbUnitsPerMicron() ** 2)
REACH = 200

# The nets to be routed lose their wires, so they do not count as neighbours.
rerouted = set()
with open(args.nets) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "net":
            rerouted.add(fields[1])


def gaps(a, b):
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def m2_near(box):
    x1, y1, x2, y2 = box
    rects = []
    for net in block.getNets():
        if net.getName() in rerouted:
            continue
        rects += [rect for _, rect in net_rects(net, ("M2",))
                  if rect[0] <= x2 + REACH and rect[2] >= x1 - REACH
                  and rect[1] <= y2 + REACH and rect[3] >= y1 - REACH]
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if bounds.xMin() > x2 + REACH or bounds.xMax() < x1 - REACH \
                or bounds.yMin() > y2 + REACH or bounds.yMax() < y1 - REACH:
            continue
        rects += [rect for _, _, rect in cell_rects(inst, ("M2",))]
    return rects


# The M2 rules of access_points.py: 40 nm along the track (end of line),
# 18 nm across it, and 20 nm in x or y at a corner.
def clear(box, others):
    for other in others:
        gap_x, gap_y = gaps(box, other)
        if (gap_y < 18 and gap_x < 40) or (min(gap_x, gap_y) >= 0 and max(gap_x, gap_y) < 20):
            return False
    return True


# A pin that the ECO left open keeps its A0 landing as a via on a net of its
# own, which no other pin shares. The via's M1 pad is the part of M1 that
# the pin loses otherwise. Alone, its M2 pad is under the minimum area, so
# it gets a patch along its track, as the router gives a stacked via, on the
# side clear of other M2 shapes.
count = 0
with open(args.pads) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        inst_name, pin, x, y, via_name = fields
        x, y = int(x), int(y)
        iterm = block.findInst(inst_name).findITerm(pin)
        if iterm.getNet() is not None:
            raise SystemExit(f"pads: {inst_name}/{pin} is on {iterm.getNet().getName()}, not open")
        via = layout_tech.findVia(via_name)
        pad = [box for box in via.getBoxes() if box.getTechLayer().getName() == "M2"][0]
        height = pad.yMax() - pad.yMin()
        extension = max(0, math.ceil(min_area / height) - (pad.xMax() - pad.xMin()))
        patches = {"west": (pad.xMin() - extension, pad.yMin(), 0, pad.yMax()),
                   "east": (0, pad.yMin(), pad.xMax() + extension, pad.yMax())}
        others = m2_near((x + pad.xMin(), y + pad.yMin(), x + pad.xMax(), y + pad.yMax()))
        side = None
        for name, (dx1, dy1, dx2, dy2) in patches.items():
            if extension == 0 or clear((x + dx1, y + dy1, x + dx2, y + dy2), others):
                side = name
                break
        if side is None:
            raise SystemExit(f"pads: no side of the M2 pad of {inst_name}/{pin} is clear for its patch")

        net = odb.dbNet_create(block, f"eco_kept_pad_{count}")
        iterm.connect(net)
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layout_tech.findLayer("M1"), "ROUTED")
        encoder.addPoint(x, y)
        encoder.addTechVia(via)
        if extension:
            encoder.addRect(*patches[side])
        encoder.end()
        count += 1
        print(f"pads: {inst_name}/{pin} keeps its A0 landing at {x} {y} on {net.getName()}, "
              f"M2 patch of {extension} nm to the {side}")
print(f"pads: {count} A0 pads kept")
design.writeDb(args.output)
