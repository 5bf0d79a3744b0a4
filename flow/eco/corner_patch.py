# ==============================================================================
# corner_patch.py
# Line-end patches for corner faults between staggered line ends on
# neighbouring tracks
# ==============================================================================
#
# The router keeps no corner spacing to held wires, and on the routed top
# (run 037) every corner fault left after three repair passes was one kind:
# two line ends on neighbouring M2 or M3 tracks (18 nm apart across the
# tracks), staggered by 3 nm along them, so that their corners lie 18 nm
# apart in one axis and 3 nm in the other, under the 20 nm of the technology
# LEF's CORNERSPACING. Routing the nets again moved such faults between
# line ends rather than ending them (17 faults after pass 3 and 17 new ones
# after pass 4). Extending one line end along its track until the two ends
# overlap by 1 nm turns the corner into plain parallel spacing of 18 nm,
# the layer's SPACING. This script adds that extension as a patch (a RECT
# of the net's wire, as the router writes its own patches) on the line end
# of the checked net, or else on the other net's, where the patch keeps
# the layer's end-to-end spacing (LEF58_SPACING ENDTOEND 31 nm) along its
# track, its plain spacing across it, and the corner spacing to every other
# net's shape. A fault of any other kind, or one whose patch would not keep
# those, is left as it is and reported, and the corner check that follows
# still finds it.

import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corner_check  # noqa: E402
from layout_shapes import net_rects  # noqa: E402

# The axis along the tracks of each layer, and the layer's rules in nm
ALONG = {"M2": 0, "M3": 1}
SPACING = 18
END_TO_END = 31
CORNER = 20
OVERLAP = 1


def gaps(a, b):
    gx = max(b[0] - a[2], a[0] - b[2])
    gy = max(b[1] - a[3], a[1] - b[3])
    return gx, gy


def clear(patch, layer, net_name, layer_rects):
    along = ALONG[layer]
    for other, rect in layer_rects:
        if other == net_name:
            continue
        gx, gy = gaps(patch, rect)
        g_along, g_across = (gx, gy) if along == 0 else (gy, gx)
        if g_along < 0 and g_across < 0:
            return f"overlaps {other}"
        if g_across < 0 and g_along < END_TO_END:
            return f"{g_along} nm end to end from {other}"
        if g_along < 0 and g_across < SPACING:
            return f"{g_across} nm beside {other}"
        if g_along >= 0 and g_across >= 0 and max(g_along, g_across) < CORNER \
                and convex_toward(rect, patch, other, layer_rects):
            return f"corner {g_along} by {g_across} nm from {other}"
    return None


def covered(layer_rects, owner, x, y):
    return any(name == owner and r[0] <= x <= r[2] and r[1] <= y <= r[3] for name, r in layer_rects)


# Whether the corner of rect that faces the patch is a corner of its net's
# merged shape (as corner_check.convex judges it): a pad or patch of the
# same net that continues past it makes it none.
def convex_toward(rect, patch, owner, layer_rects):
    sx = 1 if rect[2] <= patch[0] else -1
    sy = 1 if rect[3] <= patch[1] else -1
    x = rect[2] if sx > 0 else rect[0]
    y = rect[3] if sy > 0 else rect[1]
    return not any(covered(layer_rects, owner, px, py)
                   for px, py in ((x + sx, y - sy), (x - sx, y + sy), (x + sx, y + sy)))


# The rectangle of a net on a layer with a corner at x, y
def rect_at(rects, layer, x, y):
    for rect_layer, rect in rects:
        if rect_layer == layer and x in (rect[0], rect[2]) and y in (rect[1], rect[3]):
            return rect
    return None


# The patch that carries rect's end at corner (x, y) along the track to
# OVERLAP nm past the other end's coordinate
def extension(rect, layer, x, y, other_x, other_y):
    along = ALONG[layer]
    lo, hi = (rect[0], rect[2]) if along == 0 else (rect[1], rect[3])
    end, target = (x, other_x) if along == 0 else (y, other_y)
    if end == hi and target >= hi:
        span = (hi, target + OVERLAP)
    elif end == lo and target <= lo:
        span = (target - OVERLAP, lo)
    else:
        return None
    if along == 0:
        return (span[0], rect[1], span[1], rect[3])
    return (rect[0], span[0], rect[2], span[1])


def add_patch(block, layer, net, patch):
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(block.getTech().findLayer(layer), "ROUTED")
    x, y = (patch[0] + patch[2]) // 2, (patch[1] + patch[3]) // 2
    encoder.addPoint(x, y)
    encoder.addRect(patch[0] - x, patch[1] - y, patch[2] - x, patch[3] - y)
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    layout_tech = block.getTech()
    corner_check.up_via.update({"M1": layout_tech.findVia("VIA12"), "M2": layout_tech.findVia("VIA23")})
    layers = list(ALONG)
    if block.getDbUnitsPerMicron() != 1000:
        raise SystemExit("patch: the rules are written in nm at 1000 units a micron")

    names = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "net":
                names.append(fields[1])
    if not names:
        raise SystemExit(f"patch: no nets in {args.nets}")
    names += corner_check.changed_nets(block, args.start, set(names), layers)
    reach = 10
    faults = corner_check.corner_faults(block, names, layers, CORNER, reach)

    patched = 0
    left = []
    lines = []
    for name, layer, bx, by, other, ax, ay, distance, _, _ in faults:
        along = ALONG[layer]
        stagger = abs(ax - bx) if along == 0 else abs(ay - by)
        across = abs(ay - by) if along == 0 else abs(ax - bx)
        where = f"{layer} {name} at {ax} {ay} and {other} at {bx} {by}"
        if across < SPACING or stagger >= CORNER:
            left.append(f"{where}: not staggered line ends on neighbouring tracks")
            continue
        done = None
        reasons = []
        for net_name, (x, y), (ox, oy) in ((name, (ax, ay), (bx, by)), (other, (bx, by), (ax, ay))):
            net = block.findNet(net_name)
            if net is None or net.isSpecial() or net.getWire() is None:
                reasons.append(f"{net_name} is special or has no wire")
                continue
            rects = net_rects(net, [layer])
            rect = rect_at(rects, layer, x, y)
            if rect is None:
                reasons.append(f"{net_name} has no rectangle with that corner")
                continue
            patch = extension(rect, layer, x, y, ox, oy)
            if patch is None:
                reasons.append(f"{net_name}'s corner is not a line end toward the other")
                continue
            margin = END_TO_END + CORNER
            box = (patch[0] - margin, patch[1] - margin, patch[2] + margin, patch[3] + margin)
            layer_rects = nearby(block, layer, box)
            reason = clear(patch, layer, net_name, layer_rects)
            if reason is not None:
                reasons.append(f"{net_name}'s patch {patch} is {reason}")
                continue
            add_patch(block, layer, net, patch)
            done = (net_name, patch)
            break
        if done is None:
            left.append(f"{where}: " + "; ".join(reasons))
            continue
        patched += 1
        lines.append(f"{where} ({distance} nm): {done[0]} patched over {done[1]}")

    with open(args.report, "w") as handle:
        for line in lines:
            handle.write(f"patched {line}\n")
        for line in left:
            handle.write(f"left {line}\n")
    for line in lines:
        print(f"patch: {line}")
    for line in left:
        print(f"patch: left {line}")
    print(f"patch: {len(faults)} corner faults on {' '.join(layers)}, {patched} patched, {len(left)} left")
    if patched:
        design.writeDb(args.out)
    elif os.path.abspath(args.out) != os.path.abspath(args.odb):
        design.writeDb(args.out)


# Every wire, special wire and pin shape of any net on the layer that meets
# the box. The index of the whole block is built once.
_index = {}


def nearby(block, layer, box):
    if layer not in _index:
        shapes = []
        for net in block.getNets():
            for rect_layer, rect in net_rects(net, [layer]):
                shapes.append((net.getName(), rect))
        for inst in block.getInsts():
            for owner, rect_layer, rect in cell_shapes(inst, layer):
                shapes.append((owner, rect))
        bins = {}
        for owner, rect in shapes:
            for key in corner_check.bins_of(rect, 0):
                bins.setdefault(key, []).append((owner, rect))
        _index[layer] = bins
    found = []
    seen = set()
    for key in corner_check.bins_of(box, 0):
        for owner, rect in _index[layer].get(key, ()):
            if (owner, rect) in seen:
                continue
            seen.add((owner, rect))
            if rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]:
                found.append((owner, rect))
    return found


def cell_shapes(inst, layer):
    from layout_shapes import cell_rects
    return cell_rects(inst, [layer])


if __name__ == "__main__":
    main()
