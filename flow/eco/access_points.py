# ==============================================================================
# access_points.py
# V1 access points for the pins of rerouted nets
# ==============================================================================

import argparse
import bisect

import odb
from openroad import Design, Tech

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


# ---- Pin shapes --------------------------------------------------------------

def place_rect(inst, box):
    x0, y0 = inst.getOrigin()
    orient = inst.getOrient()
    sign_x, sign_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[orient]
    xs = (x0 + sign_x * box.xMin(), x0 + sign_x * box.xMax())
    ys = (y0 + sign_y * box.yMin(), y0 + sign_y * box.yMax())
    return (min(xs), min(ys), max(xs), max(ys))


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

# ---- New points --------------------------------------------------------------

# A new landing puts the whole M1 pad of VIA12 inside one pin shape, centred
# across the pin and on an M2 track, as near the middle of the shape as the
# tracks allow.
new_via = layout_tech.findVia("VIA12")
pad = [box for box in new_via.getBoxes() if box.getTechLayer().getName() == "M1"][0]
half_x = (pad.xMax() - pad.xMin()) // 2
half_y = (pad.yMax() - pad.yMin()) // 2
tracks = sorted(block.findTrackGrid(m2).getGridY())


def inside_point(rects):
    best = None
    for mpin, (x1, y1, x2, y2) in rects:
        if x2 - x1 < 2 * half_x or y2 - y1 < 2 * half_y:
            continue
        x = (x1 + x2) // 2
        middle = (y1 + y2) / 2
        low = bisect.bisect_left(tracks, y1 + half_y)
        high = bisect.bisect_right(tracks, y2 - half_y)
        for y in tracks[low:high]:
            distance = abs(y - middle)
            if best is None or distance < best[0]:
                best = (distance, mpin, x, y)
    return None if best is None else best[1:]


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
    if via is not None:
        point.addTechVia(1, via)
    iterm.setAccessPoint(mpin, point)


routed = {iterm.getName() for net in nets for iterm in net.getITerms()}
counts = {"kept": 0, "new": 0, "copied": 0}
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
        net = iterm.getNet().getName() if iterm.getNet() else "-"
        if name in routed and name in landing:
            mpin, x, y, via = landing[name]
            add_point(iterm, mpin, x, y, via, None)
            counts["kept"] += 1
            lines.append(f"{name:48} {net:40} {x:8d} {y:8d} A0 landing")
        elif name in routed:
            found = inside_point(rects)
            if found is None:
                raise SystemExit(f"access: no point on {name} holds the VIA12 pad")
            mpin, x, y = found
            add_point(iterm, mpin, x, y, new_via, None)
            counts["new"] += 1
            lines.append(f"{name:48} {net:40} {x:8d} {y:8d} new, pad inside the pin")
        elif preferred[name]:
            for source in preferred[name]:
                x0, y0 = inst.getLocation()
                sx, sy = source.getPoint()
                add_point(iterm, source.getMPin(), x0 + sx, y0 + sy, new_via, source)
                counts["copied"] += 1
        else:
            # The router reads an index of every pin, so an open pin gets one too.
            found = inside_point(rects)
            mpin, (x1, y1, x2, y2) = rects[0]
            mpin, x, y = found if found else (mpin, (x1 + x2) // 2, (y1 + y2) // 2)
            add_point(iterm, mpin, x, y, new_via, None)
            counts["copied"] += 1

lost = [iterm.getName() for iterm in released if iterm.getName() in landing]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
    for name in lost:
        handle.write(f"{name:48} released, its A0 landing goes\n")
print(f"access: {counts['kept'] + counts['new']} pins of {len(nets)} nets, {counts['kept']} at their "
      f"A0 landing, {counts['new']} new inside the pin, {counts['copied']} other pins copied, "
      f"{len(lost)} landings of released pins dropped, {stray} landings off a pin")
design.writeDb(args.output)
