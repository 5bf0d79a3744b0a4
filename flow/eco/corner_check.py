# ==============================================================================
# corner_check.py
# Corner spacing of the ECO's M2 and M3 wires
# ==============================================================================

import argparse
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import net_rects, via_rects  # noqa: E402

BIN = 500
up_via = {}


def bins_of(rect, margin):
    x1, y1, x2, y2 = rect
    for bx in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
        for by in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
            yield bx, by


def covers(index, net, layer, x, y):
    for other_net, other_layer, (x1, y1, x2, y2) in index.get((x // BIN, y // BIN), ()):
        if other_net == net and other_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
            return True
    return False


# A corner of a rectangle is a corner of its net's merged shape only when
# no other shape of that net continues past it.
def convex(index, net, layer, x, y, sx, sy):
    return not any(covers(index, net, layer, px, py)
                   for px, py in ((x + sx, y - sy), (x - sx, y + sy), (x + sx, y + sy)))


# The blockage of a repair pass covers the held shape within 40 nm of the
# corner, which takes in both corners of a line end.
def end_box(rect, x, y):
    x1, y1, x2, y2 = rect
    return (max(x1, x - 40), max(y1, y - 40), min(x2, x + 40), min(y2, y + 40))


# The router pads a VIA12 landing with a short patch (5 nm on this lane),
# which is as fixed as the pad, so a corner within 10 nm of one of the net's
# pads counts as the pad's.
def at_pad(pads, layer, x, y, reach):
    return any(pad_layer == layer and x1 - reach <= x <= x2 + reach and y1 - reach <= y <= y2 + reach
               for pad_layer, (x1, y1, x2, y2) in pads)


def corner_faults(block, names, layers, spacing, reach):
    checked = set(names)
    index = defaultdict(list)
    own = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"corner: no net {name}")
        if net.getWire() is None:
            raise SystemExit(f"corner: {name} has no wire")
        # A routed net may keep off the layers of one check (M4 to M6).
        rects = net_rects(net, layers)
        for layer, rect in rects:
            own.append((name, layer, rect))
    wanted = set()
    for _, _, rect in own:
        wanted.update(bins_of(rect, spacing))
    for net in block.getNets():
        for layer, rect in net_rects(net, layers):
            for key in bins_of(rect, 0):
                if key in wanted:
                    index[key].append((net.getName(), layer, rect))

    # The M2 pads of the checked nets' access points are fixed, so a fault
    # at one is mended by routing the other net, with the blockage on the pad.
    pads = defaultdict(set)
    for name in names:
        for iterm in block.findNet(name).getITerms():
            x0, y0 = iterm.getInst().getLocation()
            for point in iterm.getPrefAccessPoints():
                via = up_via.get(point.getLayer().getName())
                if via is None:
                    continue
                px, py = point.getPoint()
                for layer, rect in via_rects(via, x0 + px, y0 + py, layers):
                    pads[name].add((layer, rect))

    faults = {}
    for name, layer, (ax1, ay1, ax2, ay2) in own:
        seen = set()
        for key in bins_of((ax1, ay1, ax2, ay2), spacing):
            for other, other_layer, rect in index.get(key, ()):
                if other == name or other_layer != layer or (other, rect) in seen:
                    continue
                seen.add((other, rect))
                bx1, by1, bx2, by2 = rect
                sx = 1 if bx1 >= ax2 else -1
                sy = 1 if by1 >= ay2 else -1
                dx = bx1 - ax2 if sx > 0 else ax1 - bx2
                dy = by1 - ay2 if sy > 0 else ay1 - by2
                # The router's checker measures the corner rule in x and y
                # alone, not along the diagonal, so 17 by 18 nm is a fault, and
                # so is a corner level with the other one (18 by 0 nm).
                if dx < 0 or dy < 0 or dx + dy == 0 or max(dx, dy) >= spacing:
                    continue
                ax, ay = (ax2 if sx > 0 else ax1), (ay2 if sy > 0 else ay1)
                bx, by = (bx1 if sx > 0 else bx2), (by1 if sy > 0 else by2)
                if not convex(index, name, layer, ax, ay, sx, sy):
                    continue
                if not convex(index, other, layer, bx, by, -sx, -sy):
                    continue
                pair = tuple(sorted(((name, ax, ay), (other, bx, by))))
                if pair in faults:
                    continue
                reroute, blockage = name, end_box(rect, bx, by)
                if at_pad(pads[name], layer, ax, ay, reach) and other in checked \
                        and not at_pad(pads[other], layer, bx, by, reach):
                    reroute, blockage = other, end_box((ax1, ay1, ax2, ay2), ax, ay)
                faults[pair] = (name, layer, bx, by, other, ax, ay, max(dx, dy), reroute, blockage)
    return list(faults.values())


# The router keeps no corner spacing to held wires, so a net routed again
# may leave a new fault beside another held line end. Every convex corner of
# another net's M2 and M3 near the net's faults therefore gets a blockage over
# its line end in the repair pass. A blockage is 2 nm wider than the line end,
# so it also closes both tracks beside it. Line ends elsewhere along the net
# get none, because around a tie net's pins they left the router no legal way
# out.
def line_ends(block, faults, layers, reach, reroute):
    centres = defaultdict(set)
    for name, layer, bx, by, other, ax, ay, distance, reroute, blockage in faults:
        for x, y in ((ax, ay), (bx, by)):
            for key in bins_of((x, y, x, y), reach):
                centres[key].add((x, y))
    index = defaultdict(list)
    for net in block.getNets():
        if net.isSpecial() or net.getName() in reroute:
            continue
        for layer, rect in net_rects(net, layers):
            for key in bins_of(rect, 0):
                if key in centres:
                    index[key].append((net.getName(), layer, rect))
    ends = {}
    for entries in index.values():
        for name, layer, rect in entries:
            x1, y1, x2, y2 = rect
            for x, y, sx, sy in ((x1, y1, -1, -1), (x2, y1, 1, -1), (x1, y2, -1, 1), (x2, y2, 1, 1)):
                near = centres.get((x // BIN, y // BIN), ())
                if any(abs(x - cx) <= reach and abs(y - cy) <= reach for cx, cy in near) \
                        and convex(index, name, layer, x, y, sx, sy):
                    ends[(layer, end_box(rect, x, y))] = name
    return ends


# A plain signal net that the router may route again: clock and supply
# wires, and special nets, stay as they are.
def movable(block, name):
    net = block.findNet(name)
    return net is not None and not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire() is not None


# A router may move a neighbour of the nets that it was given, so every
# net whose wires differ from the start is checked too.
def changed_nets(block, start, listed, checked_layers):
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, start)
    if start_db.getChip() is None:
        raise SystemExit(f"corner: cannot read {start}")
    start_block = start_db.getChip().getBlock()
    layers = [layer.getName() for layer in block.getTech().getLayers()]
    changed = []
    for net in block.getNets():
        name = net.getName()
        if name in listed or net.isSpecial():
            continue
        before = start_block.findNet(name)
        shapes = sorted(net_rects(net, layers))
        if before is None or sorted(net_rects(before, layers)) != shapes:
            if any(layer in checked_layers for layer, _ in shapes):
                changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--spacing-nm", type=float, default=20.0)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3"])
    parser.add_argument("--start")
    parser.add_argument("--ends")
    parser.add_argument("--previous")
    parser.add_argument("--ends-reach-nm", type=int, default=600)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    layout_tech = block.getTech()
    up_via.update({"M1": layout_tech.findVia("VIA12"), "M2": layout_tech.findVia("VIA23")})
    spacing = round(args.spacing_nm * block.getDbUnitsPerMicron() / 1000)

    names = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "net":
                names.append(fields[1])
    if not names:
        raise SystemExit(f"corner: no nets in {args.nets}")
    listed = len(names)
    if args.start:
        names += changed_nets(block, args.start, set(names), args.layers)

    reach = round(10 * block.getDbUnitsPerMicron() / 1000)
    faults = corner_faults(block, names, args.layers, spacing, reach)
    # The router keeps the corner rule between the nets that it routes, but
    # not against held wires, and a blockage cannot mend a fault that the
    # routed net has no other way past: run A1-14's lane kept the same four
    # faults through three repair passes, each of them a marker against its
    # blockage, beside a pad or a held line end on both neighbouring tracks.
    # A fault that the previous pass listed at the same place therefore gets
    # both its nets routed again, with no blockage between them ('route'),
    # where the held net is a plain signal net. Every other fault, and one
    # against a clock, supply or special net, gets the blockage over the
    # other net's line end: pairing every fault spread the faults along the
    # held nets routed again (4, 9, then 18 in three passes).
    previous = set()
    if args.previous:
        with open(args.previous) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 6:
                    previous.add(tuple(fields[:6]))

    def paired(reroute, layer, box, partner):
        return (reroute, layer, *map(str, box)) in previous and movable(block, partner)

    with open(args.faults, "w") as handle:
        for name, layer, bx, by, other, ax, ay, distance, reroute, (x1, y1, x2, y2) in faults:
            partner = other if reroute == name else name
            if paired(reroute, layer, (x1, y1, x2, y2), partner):
                handle.write(f"{reroute} {layer} {x1} {y1} {x2} {y2} route\n")
                handle.write(f"{partner} {layer} {x1} {y1} {x2} {y2} route\n")
            else:
                handle.write(f"{reroute} {layer} {x1} {y1} {x2} {y2}\n")
    reroute = set()
    for name, layer, bx, by, other, ax, ay, distance, fault_net, blockage in faults:
        partner = other if fault_net == name else name
        reroute.add(fault_net)
        if paired(fault_net, layer, blockage, partner):
            reroute.add(partner)
            how = "again, both routed again"
        else:
            how = f"{fault_net} routed again beside a blockage"
        print(f"corner: {layer} {name} at {ax} {ay} is {distance} nm from {other} at {bx} {by}, {how}")
    if args.ends:
        ends = line_ends(block, faults, args.layers, args.ends_reach_nm, reroute) if faults else {}
        with open(args.ends, "w") as handle:
            for (layer, (x1, y1, x2, y2)), name in sorted(ends.items()):
                handle.write(f"{name} {layer} {x1} {y1} {x2} {y2} end\n")
        print(f"corner: {len(ends)} line ends of other nets within {args.ends_reach_nm} nm "
              f"of the faults of the {len(reroute)} nets to route again")
    verdict = "FAIL" if faults else "PASS"
    print(f"corner: {len(names)} nets ({listed} listed, {len(names) - listed} others changed), "
          f"{len(faults)} corners under {args.spacing_nm:g} nm on "
          f"{' '.join(args.layers)}\nCORNER {verdict}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
