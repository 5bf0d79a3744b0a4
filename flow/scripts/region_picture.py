# ==============================================================================
# region_picture.py
# Density and congestion picture of a die strip
# ==============================================================================

import os

import pya

# Set by klayout -rd: dump, picture, legend and width
width = int(width)

# ---- Dump --------------------------------------------------------------------

bins = []
macros = []
regions = []
pins = []
markers = []
header = {}
window = None
with open(dump) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        kind = fields[0]
        if kind in ("database", "congestion"):
            header[kind] = fields[1]
        elif kind == "window":
            x0, y0, x1, y1, bin_size = map(float, fields[1:6])
            window = pya.DBox(x0, y0, x1, y1)
        elif kind == "bin":
            bins.append((int(fields[1]), int(fields[2]), float(fields[3])))
        elif kind == "macro":
            macros.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "region":
            regions.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "pin":
            pins.append((fields[1], fields[2], pya.DBox(*map(float, fields[4:8]))))
        elif kind == "marker":
            markers.append((fields[1], int(fields[2]), pya.DBox(*map(float, fields[3:7]))))
        else:
            raise RuntimeError("%s:%d: unparsed line: %s" % (dump, number, line.strip()))

if window is None:
    raise RuntimeError(dump + ": no window line")
have_congestion = header.get("congestion", "none") != "none"

# ---- Figures -----------------------------------------------------------------

def bin_box(column, row):
    return pya.DBox(x0 + column * bin_size, y0 + row * bin_size,
                    min(x1, x0 + (column + 1) * bin_size), min(y1, y0 + (row + 1) * bin_size))

input_boxes = [box for name, box in regions if name == "input"]
if not input_boxes:
    raise RuntimeError(dump + ": no input fence in the window")

def in_input(column, row):
    return any(box.contains(bin_box(column, row).center()) for box in input_boxes)

# Mean over every bin of the fence, empty ones included
columns = int(round(window.width() / bin_size + 0.4999))
rows = int(round(window.height() / bin_size + 0.4999))
input_count = sum(1 for column in range(columns) for row in range(rows) if in_input(column, row))
input_bins = [density for column, row, density in bins if in_input(column, row)]
input_area = sum(box.area() for box in input_boxes)
input_peak = max(input_bins, default=0.0)
input_mean = sum(input_bins) / input_count if input_count else 0.0
peak_column, peak_row, peak = max(bins, key=lambda entry: entry[2], default=(0, 0, 0.0))
peak_at = bin_box(peak_column, peak_row).center()

inside = [marker for marker in markers
          if window.left <= marker[2].center().x < window.right
          and window.bottom <= marker[2].center().y < window.top]
overflow = sum(marker[1] for marker in inside)

database = os.path.basename(header["database"])
report = os.path.basename(header["congestion"])
title = os.path.splitext(os.path.basename(picture))[0]
lines = ["%s: %s, %g um bins" % (title, database, bin_size),
         "density peak %.2f at (%.0f, %.0f) um" % (peak, peak_at.x, peak_at.y),
         "input fence peak %.2f, mean %.2f" % (input_peak, input_mean)]
if have_congestion:
    lines.append("%s: %d markers" % (report, len(markers)))
    lines.append("in the strip: %d markers, overflow %d" % (len(inside), overflow))
else:
    lines.append("no global route given, no markers")

# ---- Legend file -------------------------------------------------------------

# Paths from the flow's work directory on
def run_path(path):
    parts = path.split("/")
    for index, part in enumerate(parts[1:], 1):
        if part in ("results", "reports"):
            return "/".join(parts[index - 1:])
    return path

with open(legend, "w") as stream:
    stream.write("# Written by flow/scripts/region_picture.py beside %s\n" % os.path.basename(picture))
    stream.write("database              %s\n" % run_path(header["database"]))
    stream.write("congestion            %s\n" % run_path(header["congestion"]))
    stream.write("window_um             %g %g %g %g\n" % (x0, y0, x1, y1))
    stream.write("bin_um                %g\n" % bin_size)
    stream.write("density_peak          %.3f at %.1f %.1f um\n" % (peak, peak_at.x, peak_at.y))
    stream.write("input_fence_um2       %.1f\n" % input_area)
    stream.write("input_density_peak    %.3f\n" % input_peak)
    stream.write("input_density_mean    %.3f\n" % input_mean)
    if have_congestion:
        stream.write("markers_total         %d\n" % len(markers))
        stream.write("markers_in_window     %d\n" % len(inside))
        stream.write("overflow_in_window    %d\n" % overflow)
        for direction, amount, box in inside:
            stream.write("marker                %-10s %d  %.2f %.2f %.2f %.2f\n"
                         % (direction, amount, box.left, box.bottom, box.right, box.top))

# ---- Layout ------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")

# name: (layer number, fill, frame, dither pattern, frame width)
styles = {}
def layer(name, fill, frame, dither=0, frame_width=1):
    number = len(styles) + 1
    styles[name] = (number, fill, frame, dither, frame_width)
    return top.shapes(layout.layer(number, 0))

# Ten grey steps of 0.1, and one above 1.0 for overlaps before legalization
grey = [layer("density_%d" % step, 0x010101 * (245 - 19 * step), 0x010101 * (245 - 19 * step))
        for step in range(10)]
over = layer("density_over", 0x7030a0, 0x7030a0)
macro_shapes = layer("macro", 0xc8dcf0, 0x6080a0)
region_shapes = layer("region", 0, 0x0050ff, 1, 2)
die_shapes = layer("die", 0, 0x000000, 1, 1)
input_pin_shapes = layer("input_pin", 0x008000, 0x008000)
output_pin_shapes = layer("output_pin", 0xff8000, 0xff8000)
marker_shapes = layer("marker", 0xff0000, 0x800000)
label_shapes = layer("label", 0, 0x0030a0, 1, 0)
text_shapes = layer("text", 0, 0x000000, 1, 0)

for column, row, density in bins:
    shapes = over if density > 1.0005 else grey[min(9, int(density * 10))]
    shapes.insert(bin_box(column, row))

for name, box in macros:
    macro_shapes.insert(box)
    label = name.replace("u_", "").replace("_", " ")
    label_shapes.insert(pya.DText(label, pya.DTrans(pya.DVector(box.left + 1, box.top - 3))))

for name, box in regions:
    region_shapes.insert(box)
    label_shapes.insert(pya.DText(name, pya.DTrans(pya.DVector(box.left + 0.5, box.top - 3))))

die_shapes.insert(window)

# Pins are drawn as ticks west of the edge, at least a pixel tall.
pixel = (window.width() + 10) / width
for name, direction, box in pins:
    tick = pya.DBox(x0 - 4, box.center().y - pixel / 2, x0, box.center().y + pixel / 2)
    (output_pin_shapes if direction == "OUTPUT" else input_pin_shapes).insert(tick)

# Markers are grown to a few pixels, because a gcell is about one.
grow = max(0.0, 5 * pixel - 0.57) / 2
for direction, amount, box in markers:
    if window.overlaps(box):
        marker_shapes.insert(box.enlarged(grow, grow))

# Legend above the map
line_height = 14 * pixel
legend_top = y1 + (len(lines) + 2) * line_height
for index, text in enumerate(lines):
    origin = pya.DVector(x0 - 4, legend_top - (index + 1) * line_height)
    text_shapes.insert(pya.DText(text, pya.DTrans(origin)))
key_y = legend_top - (len(lines) + 1) * line_height - 0.3 * line_height
step = window.width() / 16
for index in range(10):
    grey[index].insert(pya.DBox(x0 + index * step, key_y, x0 + (index + 1) * step, key_y + 0.7 * line_height))
die_shapes.insert(pya.DBox(x0, key_y, x0 + 10 * step, key_y + 0.7 * line_height))
text_shapes.insert(pya.DText("0", pya.DTrans(pya.DVector(x0 - 3.5, key_y))))
text_shapes.insert(pya.DText("1", pya.DTrans(pya.DVector(x0 + 10 * step + 1, key_y))))
marker_shapes.insert(pya.DBox(x0 + 13 * step, key_y, x0 + 13 * step + 5 * pixel, key_y + 5 * pixel))
text_shapes.insert(pya.DText("overflow", pya.DTrans(pya.DVector(x0 + 13 * step + 7 * pixel, key_y))))

# ---- Picture -----------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "0")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (number, fill, frame, dither, frame_width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = fill
    node.frame_color = frame
    node.text_color = frame
    node.dither_pattern = dither
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

canvas = pya.DBox(x0 - 6, y0 - 2, x1 + 4, legend_top + 1)
height = int(round(width * canvas.height() / canvas.width()))
view.zoom_box(canvas)
view.save_image(picture, width, height)
