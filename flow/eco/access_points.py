# ==============================================================================
# access_points.py
# V1 access points for the pins of rerouted nets
# ==============================================================================

import argparse
import bisect
import math
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import cell_rects, net_rects, place_rect  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
layout_tech = block.getTech()
m1 = layout_tech.findLayer("M1")
m2 = layout_tech.findLayer("M2")

# ---- Rerouted nets -----------------------------------------------------------

nets = []
released = []
with open(args.nets) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "net":
            net = block.findNet(fields[1])
            if net is None:
                raise SystemExit(f"access: no net {fields[1]}")
            nets.append(net)
        elif fields[0] == "released":
            inst = block.findInst(fields[1])
            if inst is None:
                raise SystemExit(f"access: no cell {fields[1]}")
            released.append(inst.findITerm(fields[2]))
        else:
            raise SystemExit(f"access: unread line: {line.strip()}")
if not nets:
    raise SystemExit("access: no nets to route")
net_names = {net.getName() for net in nets}

# ---- Pin shapes --------------------------------------------------------------


def m1_rects(iterm):
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "M1":
                rects.append((mpin, place_rect(iterm.getInst(), box)))
    return rects


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


# A wrong reading of an orientation would put every point off its pin, so the
# shapes must fall inside each cell's outline.
def check_outline(inst):
    outline = inst.getBBox()
    for iterm in signal_iterms(inst):
        for mpin, (x1, y1, x2, y2) in m1_rects(iterm):
            if x1 < outline.xMin() or y1 < outline.yMin() or x2 > outline.xMax() or y2 > outline.yMax():
                raise SystemExit(f"access: pin {inst.getName()}/{iterm.getMTerm().getName()} "
                                 f"lies outside its cell ({inst.getOrient()})")


candidates = {}
for net in nets:
    for iterm in net.getITerms():
        candidates[iterm.getInst().getName()] = iterm.getInst()
for iterm in released:
    candidates[iterm.getInst().getName()] = iterm.getInst()
for inst in candidates.values():
    check_outline(inst)

pin_shapes = {}
for inst in candidates.values():
    for iterm in signal_iterms(inst):
        pin_shapes[iterm.getName()] = (iterm, m1_rects(iterm))


def inside(rects, x, y, half_x, half_y):
    return any(x1 <= x - half_x and x + half_x <= x2 and y1 <= y - half_y and y + half_y <= y2
               for _, (x1, y1, x2, y2) in rects)


# ---- A0 landings -------------------------------------------------------------

def via_landings(net):
    wire = net.getWire()
    if wire is None:
        return []
    landings = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if not shape.shape.isVia():
                continue
            via = shape.shape.getTechVia()
            if via is None or via.getBottomLayer().getName() != "M1":
                continue
            landings.append((shape.point.getX(), shape.point.getY(), via))
    return landings


landing = {}
stray = 0
for net in nets:
    for x, y, via in via_landings(net):
        owner = None
        for name, (iterm, rects) in pin_shapes.items():
            if any(x1 <= x <= x2 and y1 <= y <= y2 for _, (x1, y1, x2, y2) in rects):
                owner = name
                break
        if owner is None:
            stray += 1
        elif owner not in landing:
            mpin = next(mpin for mpin, (x1, y1, x2, y2) in pin_shapes[owner][1]
                        if x1 <= x <= x2 and y1 <= y <= y2)
            landing[owner] = (mpin, x, y, via)

# ---- Choice of each pin's point ----------------------------------------------

# In order: the pin's A0 landing, so the A0 pad is drawn again; else its A0
# preferred point, where the whole VIA12 pad lies inside the pin; else a
# point of its own (below).
new_via = layout_tech.findVia("VIA12")
via_boxes = {box.getTechLayer().getName(): box for box in new_via.getBoxes()}
pad_x = (via_boxes["M1"].xMax() - via_boxes["M1"].xMin()) // 2
pad_y = (via_boxes["M1"].yMax() - via_boxes["M1"].yMin()) // 2

routed = {}
for net in nets:
    for iterm in net.getITerms():
        routed[iterm.getName()] = iterm

choice = {}
own = []
for name, iterm in routed.items():
    rects = pin_shapes[name][1]
    if not rects:
        continue
    if name in landing:
        mpin, x, y, via = landing[name]
        choice[name] = (mpin, x, y, via, None, "A0 landing")
        continue
    x0, y0 = iterm.getInst().getLocation()
    preferred = None
    for point in iterm.getPrefAccessPoints():
        px, py = point.getPoint()
        if point.getLayer().getName() != "M1":
            preferred = (point.getMPin(), x0 + px, y0 + py, None, point, f"A0 point on {point.getLayer().getName()}")
        elif inside(rects, x0 + px, y0 + py, pad_x, pad_y):
            preferred = (point.getMPin(), x0 + px, y0 + py, new_via, point, "A0 point, pad inside the pin")
    if preferred:
        choice[name] = preferred
    else:
        own.append(name)

# ---- Points of their own -----------------------------------------------------

# A pin with neither gets a point where the whole VIA12 pad lies inside one
# pin shape, with 5 nm of M1 beyond the cut along the pin (V1.M1.EN.1), on
# an M2 track, and clear of the M2 and V1 shapes of other nets, of cell
# obstructions and of the points already chosen. The M2 pad keeps 40 nm
# along its track (end of line) and 20 nm at a corner, and the cut 18 nm
# from a cut in line with it and 30 nm at a corner.
BIN = 1000
REACH = 2000
end_y = via_boxes["V1"].yMax() + 5
tracks = sorted(block.findTrackGrid(m2).getGridY())
shapes = defaultdict(list)


def bins_of(rect, margin):
    x1, y1, x2, y2 = rect
    for bx in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
        for by in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
            yield bx, by


def add_shape(owner, layer, rect, wanted=None):
    for key in bins_of(rect, 0):
        if wanted is None or key in wanted:
            shapes[key].append((owner, layer, rect))


def point_shapes(x, y, via):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer().getName() in ("M2", "V1")]


def gaps(a, b):
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def conflicts(owner, x, y):
    count = 0
    for layer, rect in point_shapes(x, y, new_via):
        seen = set()
        for key in bins_of(rect, 100):
            for other, other_layer, other_rect in shapes.get(key, ()):
                if other == owner or other_layer != layer or (other, other_rect) in seen:
                    continue
                seen.add((other, other_rect))
                gap_x, gap_y = gaps(rect, other_rect)
                if layer == "M2":
                    bad = (gap_y < 18 and gap_x < 40) or (gap_x > 0 and gap_y > 0 and math.hypot(gap_x, gap_y) < 20)
                elif gap_x <= 0 or gap_y <= 0:
                    bad = max(gap_x, gap_y) < 18
                else:
                    bad = math.hypot(gap_x, gap_y) < 30
                count += bad
    return count


def own_point(owner, rects):
    best = None
    for mpin, (x1, y1, x2, y2) in rects:
        if x2 - x1 < 2 * pad_x or y2 - y1 < 2 * max(pad_y, end_y):
            continue
        x = (x1 + x2) // 2
        middle = (y1 + y2) / 2
        low = bisect.bisect_left(tracks, y1 + max(pad_y, end_y))
        high = bisect.bisect_right(tracks, y2 - max(pad_y, end_y))
        for y in tracks[low:high]:
            score = (conflicts(owner, x, y), abs(y - middle))
            if best is None or score < best[0]:
                best = (score, mpin, x, y)
    return best


wanted = set()
for name in own:
    for _, rect in pin_shapes[name][1]:
        wanted.update(bins_of(rect, REACH))
if own:
    for inst in block.getInsts():
        box = inst.getBBox()
        if any(key in wanted for key in bins_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), 0)):
            for owner, layer, rect in cell_rects(inst, ("M2", "V1")):
                add_shape(owner, layer, rect, wanted)
    for net in block.getNets():
        if net.getName() in net_names:
            continue
        for layer, rect in net_rects(net, ("M2", "V1")):
            add_shape(net.getName(), layer, rect, wanted)
    for name, (mpin, x, y, via, source, how) in choice.items():
        if via is not None:
            for layer, rect in point_shapes(x, y, via):
                add_shape(routed[name].getNet().getName(), layer, rect)

crowded = []
for name in own:
    owner = routed[name].getNet().getName()
    found = own_point(owner, pin_shapes[name][1])
    if found is None:
        raise SystemExit(f"access: no point on {name} holds the VIA12 pad")
    (clashes, _), mpin, x, y = found
    choice[name] = (mpin, x, y, new_via, None, "own point, pad inside the pin" +
                    (f", {clashes} shapes too near" if clashes else ""))
    if clashes:
        crowded.append(name)
    for layer, rect in point_shapes(x, y, new_via):
        add_shape(owner, layer, rect)

# ---- Access points -----------------------------------------------------------

# Each cell on a rerouted net gets a pin access index of its own, because the
# router may land on any access point of a pin's index, and the index is
# shared by every cell of that master and orientation. The cell's other pins
# keep copies of their preferred points.
directions = ("UP", "DOWN", "NORTH", "SOUTH", "EAST", "WEST")
template = None
for inst in candidates.values():
    for iterm in signal_iterms(inst):
        for point in iterm.getPrefAccessPoints():
            if point.getLayer().getName() == "M1":
                template = point
                break
        if template:
            break
    if template:
        break
if template is None:
    raise SystemExit("access: no preferred access point to copy the types from")

next_index = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
up_via = {"M1": new_via, "M2": layout_tech.findVia("VIA23")}


# The router places an access point from the cell's lower left corner, not
# from its origin, which differs in a flipped row.
def add_point(iterm, mpin, x, y, via, source):
    inst = iterm.getInst()
    x0, y0 = inst.getLocation()
    point = odb.dbAccessPoint_create(block, mpin, inst.getPinAccessIdx())
    point.setPoint(odb.Point(x - x0, y - y0))
    point.setLayer(source.getLayer() if source else m1)
    point.setLowType((source or template).getLowType())
    point.setHighType((source or template).getHighType())
    if source:
        for direction in directions:
            if source.hasAccess(direction):
                point.setAccess(True, direction)
    else:
        point.setAccess(True, "UP")
    # The router takes the via of an upward access from the point itself.
    if point.hasAccess("UP"):
        point.addTechVia(1, via or up_via[point.getLayer().getName()])
    iterm.setAccessPoint(mpin, point)


counts = defaultdict(int)
lines = []
for inst in candidates.values():
    if not any(iterm.getName() in routed for iterm in signal_iterms(inst)):
        continue
    preferred = {iterm.getName(): iterm.getPrefAccessPoints() for iterm in signal_iterms(inst)}
    inst.setPinAccessIdx(next_index)
    next_index += 1
    for iterm in signal_iterms(inst):
        name = iterm.getName()
        rects = pin_shapes[name][1]
        if not rects:
            continue
        if name in choice:
            mpin, x, y, via, source, how = choice[name]
            add_point(iterm, mpin, x, y, via, source)
            counts[how.split(",")[0]] += 1
            lines.append(f"{name:64} {iterm.getNet().getName():40} {x:8d} {y:8d} {how}")
        elif preferred[name]:
            x0, y0 = inst.getLocation()
            for source in preferred[name]:
                sx, sy = source.getPoint()
                via = new_via if source.getLayer().getName() == "M1" else None
                add_point(iterm, source.getMPin(), x0 + sx, y0 + sy, via, source)
                counts["copied"] += 1
        else:
            # The router reads an index of every pin, so an open pin gets one too.
            mpin, (x1, y1, x2, y2) = rects[0]
            add_point(iterm, mpin, (x1 + x2) // 2, (y1 + y2) // 2, new_via, None)
            counts["copied"] += 1

lost = [iterm.getName() for iterm in released if iterm.getName() in landing]
with open(args.report, "w") as handle:
    handle.write("\n".join(sorted(lines)) + "\n")
    for name in lost:
        handle.write(f"{name:64} released, its A0 landing goes\n")
summary = ", ".join(f"{count} {how}" for how, count in sorted(counts.items()))
print(f"access: {len(choice)} pins of {len(nets)} nets ({summary}), {len(crowded)} own points near other "
      f"shapes, {len(lost)} landings of released pins dropped, {stray} landings off a pin")
design.writeDb(args.output)
