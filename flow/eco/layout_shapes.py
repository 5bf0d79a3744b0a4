# ==============================================================================
# layout_shapes.py
# Wire, via and cell shapes of a database by layer
# ==============================================================================

import odb


def via_rects(via, x, y, layers):
    rects = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            rects.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return rects


# The router's patches (RECT in DEF) are missing from dbWirePathItr. Each is
# stored as a RECT opcode and three operands, offsets from the point before
# it, and the decoder gives that point and the layer.
RECT_OPCODE = 14
OPCODE_MASK = 31


def wire_patches(wire, layers):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + step) for step in range(4)])
    if not offsets:
        return []
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = offsets[len(rects)]
            rects.append((decoder.getLayer().getName(), (x + dx1, y + dy1, x + dx2, y + dy2)))
    if len(rects) != len(offsets):
        raise SystemExit(f"layout: {wire.getNet().getName()} has {len(offsets)} patches, "
                         f"{len(rects)} decoded")
    return [(layer, rect) for layer, rect in rects if layer in layers]


def net_rects(net, layers):
    rects = []
    wire = net.getWire()
    if wire is not None:
        rects += wire_patches(wire, layers)
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    rects += via_rects(via, shape.point.getX(), shape.point.getY(), layers)
                elif box.getTechLayer().getName() in layers:
                    rects.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                rects += via_rects(via, x, y, layers)
            elif box.getTechLayer().getName() in layers:
                rects.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return rects


def place_rect(inst, box):
    x0, y0 = inst.getOrigin()
    sign_x, sign_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[inst.getOrient()]
    xs = (x0 + sign_x * box.xMin(), x0 + sign_x * box.xMax())
    ys = (y0 + sign_y * box.yMin(), y0 + sign_y * box.yMax())
    return (min(xs), min(ys), max(xs), max(ys))


# Pin shapes under the name of the pin's net (or of the pin, when open) and
# obstructions under the cell's name
def cell_rects(inst, layers):
    rects = []
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() else iterm.getName()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    rects.append((owner, layer.getName(), place_rect(inst, box)))
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            rects.append((inst.getName(), layer.getName(), place_rect(inst, box)))
    return rects
