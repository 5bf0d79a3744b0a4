# ==============================================================================
# picture_draw.py
# Layout picture of a level from its dump
# ==============================================================================

import re

import pya

# Set by klayout -rd: dump, picture, width and run
width = int(width)

# ---- Dump --------------------------------------------------------------------

header = {}
cells = {}
macros = []
regions = []
pins = []
markers = []
count = 0
end = None
with open(dump) as stream:
    for number, line in enumerate(stream, 1):
        count = number
        fields = line.split()
        where = "%s:%d" % (dump, number)
        if end is not None:
            raise RuntimeError("[ERROR FLW-1022] %s: line after the end" % where)
        if not fields:
            raise RuntimeError("[ERROR FLW-1022] %s: empty line" % where)
        kind = fields[0]
        try:
            if kind == "#":
                continue
            elif kind in ("database", "block") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "markers" and len(fields) in (2, 3):
                header[kind] = fields[1:]
            elif kind in ("die", "core") and len(fields) == 5:
                header[kind] = pya.DBox(*map(float, fields[1:5]))
            elif kind == "cell" and len(fields) == 6:
                cells.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
            elif kind == "macro" and len(fields) == 7:
                macros.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
            elif kind == "region" and len(fields) == 6:
                regions.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
            elif kind == "pin" and len(fields) == 8:
                pins.append((fields[1], fields[2], pya.DBox(*map(float, fields[4:8]))))
            elif kind == "marker" and len(fields) == 8:
                markers.append((fields[1], int(fields[3]), pya.DBox(*map(float, fields[4:8]))))
            elif kind == "end" and len(fields) == 2:
                end = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise RuntimeError("[ERROR FLW-1022] %s: unparsed line: %s" % (where, line.strip()))

if end != count:
    raise RuntimeError("[ERROR FLW-1021] %s: truncated, %d lines against its end line %s" % (dump, count, end))
for key in ("database", "block", "markers", "die", "core"):
    if key not in header:
        raise RuntimeError("[ERROR FLW-1023] %s: no %s line" % (dump, key))

die = header["die"]
marker_kind = header["markers"][0]

# ---- Groups ------------------------------------------------------------------

# Indexed groups of one kind (g_east[0] to g_east[7]) share a colour when
# there are more groups than colours.
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0x9edae5]
special = {"clock": (0x000000, "clock tree"), "spare": (0x404040, "spare cells"),
           "shared": (0x808080, "shared logic"), "other": (0xb8b8b8, "unassigned"),
           "physical": (0xe4e4e4, "tap and decap")}

named = sorted(name for name in cells if name not in special)
if len(named) > len(palette):
    merged = {}
    for name in named:
        merged.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).extend(cells.pop(name))
    cells.update(merged)
    named = sorted(merged)
if len(named) > len(palette):
    raise RuntimeError("[ERROR FLW-1024] %s: %d groups for %d colours" % (dump, len(named), len(palette)))

# name: (colour, label, count)
groups = {}
for index, name in enumerate(named):
    groups[name] = (palette[index], name, len(cells[name]))
for name, (colour, label) in special.items():
    if name in cells:
        groups[name] = (colour, label, len(cells[name]))

# ---- Pin edges ---------------------------------------------------------------

# Each bus gets one label beside its ticks, and the side labels set the
# margins, so the scale follows from them.
edges = []
buses = {}
for name, direction, box in pins:
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    edge = min(distances, key=distances.get)
    edges.append(edge)
    bus = re.sub(r"\[\d+\]$", "", name)
    position = centre.y if edge in ("west", "east") else centre.x
    low, high = buses.get((edge, bus), (position, position))
    buses[(edge, bus)] = (min(low, position), max(high, position))

margin = {"west": 0, "east": 0}
labels = {"west": [], "east": [], "south": [], "north": []}
for (edge, bus), (low, high) in buses.items():
    labels[edge].append([(low + high) / 2, bus])
    if edge in margin:
        margin[edge] = max(margin[edge], len(bus) * 8 + 8)
pixel = die.width() / (width - margin["west"] - margin["east"] - 6)
tick = 4 * pixel
line = 12 * pixel
margin = {edge: value * pixel for edge, value in margin.items()}

# ---- Layout ------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# name: (layer number, fill, frame, dither pattern, frame width)
styles = {}


def layer(name, fill, frame, dither=0, frame_width=1):
    number = len(styles) + 1
    styles[name] = (number, fill, frame, dither, frame_width)
    return top.shapes(layout.layer(number, 0))


def text(shapes, label, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
    shape = pya.DText(label, pya.DTrans(pya.DVector(x, y)))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


# Layers are given from the top down and handed to the view in reverse,
# because the view draws its last layer on top.
# Every text is black. The view marks the origin of a text with a dot in the
# frame colour of its layer, so text layers take the ground below as frame.
text_shapes = layer("text", 0, 0xffffff, 1)
region_text = layer("region_text", 0, 0xffffff, 1)
macro_text = layer("macro_text", 0, 0xf2f2f2, 1)
region_shapes = layer("region", 0, 0x0030c0, 1, 2)
heat_colours = (0xffd000, 0xff9000, 0xff4000, 0xd00000, 0x800000)
marker_shapes = [layer("heat_%d" % step, colour, colour) for step, colour in enumerate(heat_colours)]
macro_frames = layer("macro_frame", 0, 0x202020, 1, 2)
macro_fill = layer("macro_fill", 0xf2f2f2, 0xf2f2f2)
input_pins = layer("input_pin", 0x008000, 0x008000)
output_pins = layer("output_pin", 0xc00000, 0xc00000)
die_shapes = layer("die", 0, 0x000000, 1, 1)
group_shapes = {name: layer("group_" + name, colour, colour) for name, (colour, label, number) in groups.items()
                if name != "physical"}
if "physical" in groups:
    group_shapes["physical"] = layer("group_physical", groups["physical"][0], groups["physical"][0])

die_shapes.insert(die)
for name, boxes in cells.items():
    for box in boxes:
        group_shapes[name].insert(box)

# A label that the row font cannot fit inside its box is written in a stroke
# font, along the long side and scaled to fit, or below a box too thin for it.
def label_box(shapes, label, box, centred):
    if len(label) * 8 * pixel <= box.width() and 12 * pixel <= box.height():
        if centred:
            text(shapes, label, box.center().x, box.center().y, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
        else:
            text(shapes, label, box.left + pixel, box.top - pixel, valign=pya.VAlign.VAlignTop)
        return
    tall = box.height() > box.width()
    across, along = (box.width(), box.height()) if tall else (box.height(), box.width())
    size = min(0.6 * across, 0.9 * along / (0.8 * len(label)), 10 * pixel)
    if size < 5 * pixel:
        text(shapes, label, box.left, box.bottom - pixel, valign=pya.VAlign.VAlignTop)
        return
    shape = pya.DText(label, pya.DTrans(pya.DTrans.R90 if tall else pya.DTrans.R0, box.center().to_v()))
    shape.size = size
    shape.font = 2
    shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    shapes.insert(shape)


# Macros are labelled with the group of their path and their last instance,
# without the group's name when that does not fit.
for name, master, box in macros:
    macro_fill.insert(box)
    macro_frames.insert(box)
    parts = name.split(".")
    label = parts[0] if len(parts) == 1 else "%s %s" % (parts[0], parts[-2] if len(parts) > 2 else parts[-1])
    label = re.sub(r"^g_(\w+)\[(\d+)\]", r"\1 \2", label).replace("u_", "")
    if len(label) * 0.5 * min(box.width(), box.height()) > 0.9 * max(box.width(), box.height()):
        label = re.sub(r"^(\w+) (\d+) ", r"\2 ", label)
    label_box(macro_text, label, box, True)

labelled = set()
for name, box in regions:
    region_shapes.insert(box)
    if name not in labelled:
        labelled.add(name)
        label_box(region_text, name, box, False)

# ---- Pins --------------------------------------------------------------------

# Pins become ticks four pixels long outside their edge.
for (name, direction, box), edge in zip(pins, edges):
    centre = box.center()
    shapes = output_pins if direction == "OUTPUT" else input_pins
    if edge == "west":
        shapes.insert(pya.DBox(die.left - tick, centre.y - pixel / 2, die.left, centre.y + pixel / 2))
    elif edge == "east":
        shapes.insert(pya.DBox(die.right, centre.y - pixel / 2, die.right + tick, centre.y + pixel / 2))
    elif edge == "south":
        shapes.insert(pya.DBox(centre.x - pixel / 2, die.bottom - tick, centre.x + pixel / 2, die.bottom))
    else:
        shapes.insert(pya.DBox(centre.x - pixel / 2, die.top, centre.x + pixel / 2, die.top + tick))

# Side labels are pushed apart to one line each within the die height, and
# labels that would overlap on the south or north edge are joined into one.
for edge in ("west", "east"):
    entries = sorted(labels[edge])
    for index in range(1, len(entries)):
        entries[index][0] = max(entries[index][0], entries[index - 1][0] + line)
    if entries:
        entries[-1][0] = min(entries[-1][0], die.top - line / 2)
    for index in range(len(entries) - 2, -1, -1):
        entries[index][0] = min(entries[index][0], entries[index + 1][0] - line)
    x = die.left - tick - pixel if edge == "west" else die.right + tick + pixel
    halign = pya.HAlign.HAlignRight if edge == "west" else pya.HAlign.HAlignLeft
    for position, bus in entries:
        text(text_shapes, bus, x, position, halign, pya.VAlign.VAlignCenter)
for edge in ("south", "north"):
    entries = []
    for position, bus in sorted(labels[edge]):
        if entries and position - len(bus) * 4 * pixel < entries[-1][0] + len(entries[-1][1]) * 4 * pixel + 8 * pixel:
            previous, names = entries.pop()
            position, bus = (previous + position) / 2, names + ", " + bus
        entries.append((position, bus))
    y = die.bottom - tick - pixel if edge == "south" else die.top + tick + pixel
    valign = pya.VAlign.VAlignTop if edge == "south" else pya.VAlign.VAlignBottom
    for position, bus in entries:
        text(text_shapes, bus, position, y, pya.HAlign.HAlignCenter, valign)

# ---- Markers -----------------------------------------------------------------

# Markers are counted in square bins of about a sixtieth of the die, or
# summed by overflow for congestion, and drawn in five steps.
bin_size = max(1.0, round(max(die.width(), die.height()) / 60))
steps = (1, 2, 4, 10, 32)
heat = {}
for violation, weight, box in markers:
    centre = box.center()
    key = (int((centre.x - die.left) // bin_size), int((centre.y - die.bottom) // bin_size))
    heat[key] = heat.get(key, 0) + weight
for (column, row), value in heat.items():
    step = max(index for index, floor in enumerate(steps) if value >= floor)
    x0 = die.left + column * bin_size
    y0 = die.bottom + row * bin_size
    cell = pya.DBox(x0, y0, x0 + bin_size, y0 + bin_size) & die
    if not cell.empty():
        marker_shapes[step].insert(cell)

# ---- Legend ------------------------------------------------------------------

# The run is named on the command line, or by the database's path
database = header["database"].split("/")
if not run:
    run = "/".join(database[-3:]) if "results" in database else database[-1]
titles = ["%s, %s" % (header["block"], run)]
if marker_kind == "drc":
    kinds = {}
    for violation, weight, box in markers:
        kinds[violation] = kinds.get(violation, 0) + 1
    common = sorted(kinds.items(), key=lambda item: -item[1])[:3]
    titles.append("%d DRC markers in %g um bins%s" % (
        len(markers), bin_size,
        "".join(", %s %d" % (name.replace("_", " "), number) for name, number in common)))
elif marker_kind == "congestion":
    titles.append("%d overflowed gcells, overflow %d, in %g um bins" % (
        len(markers), sum(weight for violation, weight, box in markers), bin_size))

entries = [(groups[name][0], groups[name][1]) for name in named + [key for key in special if key in groups]]
directions = set(direction for name, direction, box in pins)
entries.append((0xf2f2f2, "macro"))
if directions - {"OUTPUT"}:
    entries.append((0x008000, "input pin"))
if "OUTPUT" in directions:
    entries.append((0xc00000, "output pin"))
if regions:
    entries.append((None, "fence"))
if marker_kind != "none":
    unit = "marker" if marker_kind == "drc" else "overflow"
    names = ["%s 1" % unit, "%s 2-3" % unit, "%s 4-9" % unit, "%s 10-31" % unit, "%s 32 up" % unit]
    entries += list(zip(heat_colours, names))

left = die.left - margin["west"]
right = die.right + margin["east"]
column_width = max(len(label) for colour, label in entries) * 8 * pixel + 16 * pixel
columns = max(1, int((right - left) // column_width))
rows = (len(entries) + columns - 1) // columns
legend_top = die.bottom - tick - (16 * pixel if labels["south"] else 4 * pixel)
swatches = {}
for index, (colour, label) in enumerate(entries):
    x = left + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * line
    swatch = pya.DBox(x, y + 2 * pixel, x + 8 * pixel, y + 10 * pixel)
    if colour is None:
        region_shapes.insert(swatch)
    else:
        if colour not in swatches:
            swatches[colour] = layer("swatch_%06x" % colour, colour, 0x404040 if colour == 0xf2f2f2 else colour)
        swatches[colour].insert(swatch)
    text(text_shapes, label, x + 11 * pixel, y + 6 * pixel, valign=pya.VAlign.VAlignCenter)
bottom = legend_top - (rows + len(titles)) * line
for index, title in enumerate(titles):
    text(text_shapes, title, left, legend_top - (rows + index + 1) * line + 6 * pixel, valign=pya.VAlign.VAlignCenter)

north = die.top + tick + (14 * pixel if labels["north"] else 2 * pixel)

# ---- Picture -----------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "0")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("bitmap-oversampling", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (number, fill, frame, dither, frame_width) in reversed(list(styles.items())):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

canvas = pya.DBox(left - 2 * pixel, bottom - pixel, right + 2 * pixel, north)
height = int(round(width * canvas.height() / canvas.width()))
view.zoom_box(canvas)
view.save_image(picture, width, height)

print("picture_draw: %s, %d x %d px, %d cells, %d macros, %d fences, %d pins, %d markers"
      % (picture, width, height, sum(len(boxes) for boxes in cells.values()), len(macros), len(regions),
         len(pins), len(markers)))
for name in named + [key for key in special if key in groups]:
    print("  %-22s %6d" % (groups[name][1], groups[name][2]))
