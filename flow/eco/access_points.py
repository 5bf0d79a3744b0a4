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
parser.add_argument("--nets-out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pads-out", required=True)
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


def m1_rects(iterm, name="M1"):
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == name:
                rects.append((mpin, place_rect(iterm.getInst(), box)))
    return rects


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def inside(rects, x, y, half_x, half_y):
    return any(x1 <= x - half_x and x + half_x <= x2 and y1 <= y - half_y and y + half_y <= y2
               for _, (x1, y1, x2, y2) in rects)


candidates = {}
pin_shapes = {}


# A wrong reading of an orientation would put every point off its pin, so the
# shapes must fall inside each cell's outline.
def add_candidate(inst):
    if inst.getName() in candidates:
        return
    candidates[inst.getName()] = inst
    outline = inst.getBBox()
    for iterm in signal_iterms(inst):
        rects = m1_rects(iterm)
        for mpin, (x1, y1, x2, y2) in rects:
            if x1 < outline.xMin() or y1 < outline.yMin() or x2 > outline.xMax() or y2 > outline.yMax():
                raise SystemExit(f"access: pin {inst.getName()}/{iterm.getMTerm().getName()} "
                                 f"lies outside its cell ({inst.getOrient()})")
        pin_shapes[iterm.getName()] = (iterm, rects)
        m2_pins[iterm.getName()] = m1_rects(iterm, "M2")


m2_pins = {}
for net in nets:
    for iterm in net.getITerms():
        add_candidate(iterm.getInst())
for iterm in released:
    add_candidate(iterm.getInst())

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
contact = {}
stray = 0


# A pin that moved to another net was on its old net's wire in A0, so a
# landing is matched against every pin of a cell on a rerouted net.
def find_landings(net):
    global stray
    for x, y, via in via_landings(net):
        owner = None
        for name, (iterm, rects) in pin_shapes.items():
            for mpin, (x1, y1, x2, y2) in rects:
                if x1 <= x <= x2 and y1 <= y <= y2:
                    owner = (name, mpin)
                    break
            if owner:
                break
        if owner is None:
            stray += 1
        elif owner[0] not in landing:
            landing[owner[0]] = (owner[1], x, y, via, net.getName())

    # A pin with an M2 shape may have been reached on M2 alone.
    for layer, (x1, y1, x2, y2) in net_rects(net, ("M2",)):
        for name, rects in m2_pins.items():
            for mpin, (px1, py1, px2, py2) in rects:
                if name in contact or x1 > px2 or x2 < px1 or y1 > py2 or y2 < py1:
                    continue
                x = (max(x1, px1) + min(x2, px2)) // 2
                contact[name] = (mpin, x, (py1 + py2) // 2, net.getName())


for net in nets:
    find_landings(net)

# ---- Choice of each pin's point ----------------------------------------------

# In order: the pin's A0 landing, so the A0 pad is drawn again; else its A0
# preferred point, where the whole VIA12 pad lies inside the pin; else a
# point of its own (below). A pin that moved to another net keeps its A0
# landing only where the pad juts out of the pin, because beside it the
# pads of its former net's other pins (a spare's inputs, all on one tie
# net in A0) now belong to other nets and may be too near.
new_via = layout_tech.findVia("VIA12")
via_boxes = {box.getTechLayer().getName(): box for box in new_via.getBoxes()}
pad_x = (via_boxes["M1"].xMax() - via_boxes["M1"].xMin()) // 2
pad_y = (via_boxes["M1"].yMax() - via_boxes["M1"].yMin()) // 2

routed = {}
choice = {}
own = []


def choose(net):
    for iterm in net.getITerms():
        name = iterm.getName()
        routed[name] = iterm
        rects = pin_shapes[name][1]
        if not rects:
            continue
        if name in landing:
            mpin, x, y, via, former = landing[name]
            if former == net.getName():
                choice[name] = (mpin, x, y, via, None, "A0 landing")
            elif not inside(rects, x, y, pad_x, pad_y):
                choice[name] = (mpin, x, y, via, None, "A0 landing of another net, pad outside the pin")
            else:
                own.append(name)
            continue
        if name in contact:
            mpin, x, y, former = contact[name]
            choice[name] = (mpin, x, y, None, "M2", "A0 contact on M2")
            continue
        x0, y0 = iterm.getInst().getLocation()
        preferred = None
        for point in iterm.getPrefAccessPoints():
            px, py = point.getPoint()
            if point.getLayer().getName() != "M1":
                preferred = (point.getMPin(), x0 + px, y0 + py, None, point,
                             f"A0 point on {point.getLayer().getName()}")
            elif inside(rects, x0 + px, y0 + py, pad_x, pad_y):
                preferred = (point.getMPin(), x0 + px, y0 + py, new_via, point, "A0 point, pad inside the pin")
        if preferred:
            choice[name] = preferred
        else:
            own.append(name)


for net in nets:
    choose(net)

# ---- Points of their own -----------------------------------------------------

# A pin with neither gets a point where the whole VIA12 pad lies inside one
# pin shape, with 5 nm of M1 beyond the cut along the pin (V1.M1.EN.1), on
# an M2 track, and clear of the M2 and V1 shapes of other nets, of cell
# obstructions and of the points already chosen. The M2 pad keeps 40 nm
# along its track (end of line) and 20 nm in x or y at a corner, and the cut 18 nm
# from a cut in line with it and 30 nm at a corner.
#
# Where every such point meets a held signal wire (an output pin under a
# full column of M2 tracks), the wire's net is routed again with the change,
# landing on its own A0 points, rather than leaving a fault that the router
# cannot mend at a fixed point. Clock and supply wires are never moved.
BIN = 1000
REACH = 2000
end_y = via_boxes["V1"].yMax() + 5
tracks = sorted(block.findTrackGrid(m2).getGridY())
shapes = defaultdict(list)
moved = set()


def bins_of(rect, margin):
    x1, y1, x2, y2 = rect
    for bx in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
        for by in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
            yield bx, by


def add_shape(owner, layer, rect, movable, wanted=None):
    for key in bins_of(rect, 0):
        if wanted is None or key in wanted:
            shapes[key].append((owner, layer, rect, movable))


def point_shapes(x, y, via):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer().getName() in ("M2", "V1")]


def gaps(a, b):
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def conflicts(owner, x, y):
    fixed = 0
    movable = set()
    for layer, rect in point_shapes(x, y, new_via):
        seen = set()
        for key in bins_of(rect, 100):
            for other, other_layer, other_rect, can_move in shapes.get(key, ()):
                if other == owner or other_layer != layer or (can_move and other in moved) or (other, other_rect) in seen:
                    continue
                seen.add((other, other_rect))
                gap_x, gap_y = gaps(rect, other_rect)
                if layer == "M2":
                    bad = (gap_y < 18 and gap_x < 40) or (min(gap_x, gap_y) >= 0 and max(gap_x, gap_y) < 20)
                elif gap_x <= 0 or gap_y <= 0:
                    bad = max(gap_x, gap_y) < 18
                else:
                    bad = math.hypot(gap_x, gap_y) < 30
                if bad and can_move:
                    movable.add(other)
                elif bad:
                    fixed += 1
    return fixed, movable


def own_point(owner, rects, former):
    best = None
    if former:
        mpin, x, y, via, _ = former
        fixed, movable = conflicts(owner, x, y)
        best = ((fixed, len(movable), 0, 0), mpin, x, y, movable)
    for mpin, (x1, y1, x2, y2) in rects:
        if x2 - x1 < 2 * pad_x or y2 - y1 < 2 * max(pad_y, end_y):
            continue
        x = (x1 + x2) // 2
        middle = (y1 + y2) / 2
        low = bisect.bisect_left(tracks, y1 + max(pad_y, end_y))
        high = bisect.bisect_right(tracks, y2 - max(pad_y, end_y))
        for y in tracks[low:high]:
            fixed, movable = conflicts(owner, x, y)
            score = (fixed, len(movable), 1, abs(y - middle))
            if best is None or score < best[0]:
                best = (score, mpin, x, y, movable)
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
                add_shape(owner, layer, rect, False, wanted)
    for net in block.getNets():
        if net.getName() in net_names:
            continue
        can_move = not net.isSpecial() and net.getSigType() == "SIGNAL"
        for layer, rect in net_rects(net, ("M2", "V1")):
            add_shape(net.getName(), layer, rect, can_move, wanted)
    for name, (mpin, x, y, via, source, how) in choice.items():
        if via is not None:
            for layer, rect in point_shapes(x, y, via):
                add_shape(routed[name].getNet().getName(), layer, rect, False)

crowded = []
for name in own:
    owner = routed[name].getNet().getName()
    found = own_point(owner, pin_shapes[name][1], landing.get(name))
    if found is None:
        raise SystemExit(f"access: no point on {name} holds the VIA12 pad")
    (clashes, _, _, _), mpin, x, y, movable = found
    kept = name in landing and (x, y) == landing[name][1:3]
    choice[name] = (mpin, x, y, new_via, None, ("A0 landing of another net" if kept else "own point") +
                    ", pad inside the pin" + (f", {clashes} shapes too near" if clashes else "") +
                    (f", moves {' '.join(sorted(movable))}" if movable else ""))
    if clashes:
        crowded.append(name)
    for layer, rect in point_shapes(x, y, new_via):
        add_shape(owner, layer, rect, False)
    for net_name in movable:
        moved.add(net_name)
        net = block.findNet(net_name)
        for iterm in net.getITerms():
            add_candidate(iterm.getInst())
        find_landings(net)
        nets.append(net)
        net_names.add(net_name)
        before = set(choice)
        choose(net)
        for other in set(choice) - before:
            mpin, x, y, via, source, how = choice[other]
            if via is not None:
                for layer, rect in point_shapes(x, y, via):
                    add_shape(net_name, layer, rect, False)

unplaced = [name for name in own if name not in choice]
if unplaced:
    raise SystemExit(f"access: pins of moved nets without an A0 landing: {' '.join(unplaced)}")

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
# A point on an M2 pin shape is reached along the shape or from above.
def add_point(iterm, mpin, x, y, via, source):
    inst = iterm.getInst()
    x0, y0 = inst.getLocation()
    point = odb.dbAccessPoint_create(block, mpin, inst.getPinAccessIdx())
    point.setPoint(odb.Point(x - x0, y - y0))
    if source == "M2":
        point.setLayer(m2)
        source = None
        for direction in ("UP", "EAST", "WEST"):
            point.setAccess(True, direction)
    else:
        point.setLayer(source.getLayer() if source else m1)
        if source:
            for direction in directions:
                if source.hasAccess(direction):
                    point.setAccess(True, direction)
        else:
            point.setAccess(True, "UP")
    point.setLowType((source or template).getLowType())
    point.setHighType((source or template).getHighType())
    # The router takes the via of an upward access from the point itself.
    if point.hasAccess("UP"):
        point.addTechVia(1, via or up_via[point.getLayer().getName()])
    iterm.setAccessPoint(mpin, point)


# A hardened lane's pin has no M1 shape and no stored access point, since the
# router finds a block's points in its own pin access, which the ECO's route
# does not run. A rerouted net with a lane pin (change 1's repeater on a
# lane's status bit 3) gets one point at the middle of the pin's lowest
# shape, reached along that layer from outside the lane and from above. It
# is added to the lane's own pin access index, which the other lanes of its
# orientation share, so that the lane's held nets keep theirs.
def block_point(iterm):
    inst = iterm.getInst()
    outline = inst.getBBox()
    best = None
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            if best is None or layer.getRoutingLevel() < best[1].getRoutingLevel():
                best = (mpin, layer, place_rect(inst, box))
    if best is None:
        raise SystemExit(f"access: pin {iterm.getName()} of {inst.getName()} has no routing shape")
    mpin, layer, (x1, y1, x2, y2) = best
    sides = [side for side, edge in (("WEST", x1 <= outline.xMin()), ("EAST", x2 >= outline.xMax()),
                                     ("SOUTH", y1 <= outline.yMin()), ("NORTH", y2 >= outline.yMax())) if edge]
    if not sides:
        raise SystemExit(f"access: pin {iterm.getName()} of {inst.getName()} lies off the block's edge")
    x, y = (x1 + x2) // 2, (y1 + y2) // 2
    x0, y0 = inst.getLocation()
    point = odb.dbAccessPoint_create(block, mpin, inst.getPinAccessIdx())
    point.setPoint(odb.Point(x - x0, y - y0))
    point.setLayer(layer)
    for side in sides:
        point.setAccess(True, side)
    above = layout_tech.findRoutingLayer(layer.getRoutingLevel() + 1)
    up = [via for via in layout_tech.getVias() if above is not None
          and via.getBottomLayer().getName() == layer.getName() and via.getTopLayer().getName() == above.getName()]
    if up:
        point.setAccess(True, "UP")
        point.addTechVia(1, up[0])
    point.setLowType(template.getLowType())
    point.setHighType(template.getHighType())
    iterm.setAccessPoint(mpin, point)
    return x, y, layer.getName(), sides


counts = defaultdict(int)
lines = []
for inst in candidates.values():
    if not any(iterm.getName() in routed for iterm in signal_iterms(inst)):
        continue
    if inst.getMaster().isBlock():
        for iterm in signal_iterms(inst):
            if iterm.getName() not in routed:
                continue
            x, y, layer_name, sides = block_point(iterm)
            counts["block pin"] += 1
            lines.append(f"{iterm.getName():64} {iterm.getNet().getName():40} {x:8d} {y:8d} "
                         f"block pin on {layer_name}, from {' '.join(sides).lower()} and above")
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

# A released pin's A0 pad that juts out of the pin is drawn again by
# keep_pads.py, else M1 would lose it.
lost = [iterm.getName() for iterm in released if iterm.getName() in landing]
with open(args.pads_out, "w") as handle:
    for iterm in released:
        if iterm.getName() not in landing:
            continue
        mpin, x, y, via, former = landing[iterm.getName()]
        if not inside(pin_shapes[iterm.getName()][1], x, y, pad_x, pad_y):
            handle.write(f"{iterm.getInst().getName()} {iterm.getMTerm().getName()} {x} {y} {via.getName()}\n")
with open(args.report, "w") as handle:
    handle.write("\n".join(sorted(lines)) + "\n")
    for name in lost:
        handle.write(f"{name:64} released, its A0 landing goes\n")
with open(args.nets_out, "w") as handle:
    for net in nets:
        handle.write(f"net {net.getName()}\n")
summary = ", ".join(f"{count} {how}" for how, count in sorted(counts.items()))
print(f"access: {len(choice)} pins of {len(nets)} nets ({summary}), {len(moved)} held nets routed again, "
      f"{len(crowded)} own points near fixed shapes, {len(lost)} landings of released pins dropped, "
      f"{stray} landings off a pin")
design.writeDb(args.output)
