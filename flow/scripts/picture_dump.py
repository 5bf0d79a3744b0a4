# ==============================================================================
# picture_dump.py
# Cells, macros, pins, fences and markers of a database
# ==============================================================================

import os
import re
import sys

import odb


def fail(code, message):
    print("[ERROR FLW-%04d] %s" % (code, message), file=sys.stderr)
    sys.exit(1)


database = os.environ["PICTURE_ODB"]
dump = os.environ["PICTURE_DUMP"]
drc = os.environ.get("PICTURE_DRC", "") or "none"
congestion = os.environ.get("PICTURE_CONGESTION", "") or "none"
cells_wanted = os.environ.get("PICTURE_CELLS", "placed")

if cells_wanted not in ("placed", "none"):
    fail(1001, "PICTURE_CELLS must be placed or none, not %s" % cells_wanted)
if drc != "none" and congestion != "none":
    fail(1002, "give either a DRC report or a congestion report, not both")

# ---- Marker reports ----------------------------------------------------------

# The detailed router's DRC report and the global router's congestion report
# share one format. Every line must be one of the four kinds below.
violation_line = re.compile(r"^violation type: (.+)$")
sources_line = re.compile(r"^\tsrcs:( .*)?$")
comment_line = re.compile(r"^\tcomment: (.*)$")
box_line = re.compile(r"^\tbbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                      r"( on Layer (\S+))?$")
overflow_comment = re.compile(r"^capacity:\d+ usage:\d+ overflow:(\d+)$")


def read_report(path, kind):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(1003, "%s report %s not found" % (kind, path))
    markers = []
    violation = None
    weight = 1
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (path, number)
            if violation_line.match(line):
                violation = violation_line.match(line).group(1).strip()
                weight = 1
                if kind == "congestion" and not re.match(r"^(Horizontal|Vertical) congestion$", violation):
                    fail(1004, "%s: not a congestion violation: %s" % (where, line))
            elif sources_line.match(line):
                if violation is None:
                    fail(1004, "%s: sources before any violation" % where)
            elif comment_line.match(line):
                if violation is None:
                    fail(1004, "%s: comment before any violation" % where)
                if kind == "congestion":
                    overflow = overflow_comment.match(comment_line.match(line).group(1))
                    if not overflow:
                        fail(1004, "%s: unparsed congestion comment: %s" % (where, line))
                    weight = int(overflow.group(1))
            elif box_line.match(line):
                if violation is None:
                    fail(1004, "%s: box before any violation" % where)
                match = box_line.match(line)
                box = [float(match.group(index)) for index in range(1, 5)]
                layer = match.group(6) or "-"
                markers.append((violation.replace(" ", "_"), layer, weight, box))
                violation = None
            else:
                fail(1004, "%s: unparsed line: %s" % (where, line))
    if violation is not None:
        fail(1005, "%s: violation %s has no box" % (path, violation))
    return markers


markers = []
marker_source = "none"
if drc not in ("none", "database"):
    markers = read_report(drc, "DRC")
    marker_source = "drc " + drc
elif congestion != "none":
    markers = read_report(congestion, "congestion")
    marker_source = "congestion " + congestion

# ---- Database ----------------------------------------------------------------

if not os.path.isfile(database) or not os.access(database, os.R_OK):
    fail(1006, "database %s not found" % database)
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(1007, "database %s holds no block" % database)
block = chip.getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return "%.3f" % (value / units)


def box_text(box):
    return " ".join(microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Markers that the detailed router stored under its DRC category. Other
# tools store theirs beside it (the power grid's via repair), and these stay out.
if drc == "database":
    marker_source = "drc database"
    router = block.findMarkerCategory("DRC")
    if router is None:
        fail(1008, "database %s stores no DRC markers" % database)

    def collect(category):
        for marker in category.getMarkers():
            box = marker.getBBox()
            layer = marker.getTechLayer()
            markers.append((category.getName().replace(" ", "_"), layer.getName() if layer else "-", 1,
                            [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]))
        for child in category.getMarkerCategories():
            collect(child)

    collect(router)

# ---- Instance groups ---------------------------------------------------------

# Synthesis flattens the level and joins the RTL path with dots, so only
# registers, clock gates and macros keep it. A gate takes the group that most
# of the cells it drives belong to, taken level by level back from the
# registers, and failing that the group of most of its drivers. A tie makes
# it shared.
def path_group(name):
    parts = name.replace("\\", "").split(".")
    return parts[0] if len(parts) > 1 else None


def physical_kind(master):
    kind = master.getType()
    name = master.getName()
    if master.isFiller() or kind == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if master.isEndCap() or kind in ("CORE_WELLTAP", "CORE_ANTENNACELL") or name.startswith(("TAPCELL", "DECAP")):
        return "physical"
    return None


instances = list(block.getInsts())
group = {}
special = {}
for inst in instances:
    master = inst.getMaster()
    name = inst.getName()
    if physical_kind(master):
        continue
    named = path_group(name)
    # Tree buffers are named after the gated clock net that they drive, which
    # carries the RTL path of its clock gate.
    if name.startswith(("clkbuf_", "clkload")):
        special[name] = "clock"
    elif named is not None:
        group[name] = named
    elif name.startswith("spare_"):
        special[name] = "spare"
    elif any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
             for iterm in inst.getITerms()):
        special[name] = "clock"

# Drivers and loads of every gate, clock pins left out
fanin = {}
fanout = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    drivers = []
    loads = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            continue
        if iterm.isOutputSignal():
            drivers.append(iterm.getInst().getName())
        elif iterm.isInputSignal():
            loads.append(iterm.getInst().getName())
    for driver in drivers:
        fanout.setdefault(driver, set()).update(loads)
    for load in loads:
        fanin.setdefault(load, set()).update(drivers)


def spread(frontier, neighbours):
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other in group or other in special:
                    continue
                tally = votes.setdefault(other, {})
                tally[group[name]] = tally.get(group[name], 0) + 1
        for name, tally in votes.items():
            most = max(tally.values())
            leaders = [key for key, count in tally.items() if count == most]
            group[name] = leaders[0] if len(leaders) == 1 else "shared"
        frontier = list(votes)


spread(list(group), fanin)
spread(list(group), fanout)

# ---- Dump --------------------------------------------------------------------

lines = ["# Written by flow/scripts/picture_dump.py",
         "database %s" % database,
         "block %s" % block.getName(),
         "markers %s" % marker_source,
         "die %s" % box_text(block.getDieArea()),
         "core %s" % box_text(block.getCoreArea())]

unplaced_cells = 0
unplaced_macros = 0
fills = 0
for inst in instances:
    master = inst.getMaster()
    kind = physical_kind(master)
    if kind == "fill":
        fills += 1
        continue
    if not inst.isPlaced():
        if master.isBlock():
            unplaced_macros += 1
        else:
            unplaced_cells += 1
        continue
    box = inst.getBBox()
    if master.isBlock():
        lines.append("macro %s %s %s" % (inst.getName().replace("\\", ""), master.getName(), box_text(box)))
    elif cells_wanted == "none":
        continue
    elif kind == "physical":
        lines.append("cell physical %s" % box_text(box))
    elif inst.getName() in special:
        lines.append("cell %s %s" % (special[inst.getName()], box_text(box)))
    else:
        lines.append("cell %s %s" % (group.get(inst.getName(), "other"), box_text(box)))

if unplaced_macros:
    fail(1009, "%d macros of %s are not placed" % (unplaced_macros, block.getName()))
if cells_wanted == "placed" and unplaced_cells:
    fail(1010, "%d cells of %s are not placed" % (unplaced_cells, block.getName()))

for region in block.getRegions():
    for box in region.getBoundaries():
        lines.append("region %s %s" % (region.getName(), box_text(box)))

# A floorplan may have its pins still unplaced, and they are left out.
placed = ("PLACED", "LOCKED", "FIRM", "COVER")
pins = 0
unplaced_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() in placed]
    if not bpins:
        unplaced_pins += 1
    for bpin in bpins:
        for box in bpin.getBoxes():
            lines.append("pin %s %s %s %s" % (bterm.getName().replace("\\", ""), bterm.getIoType(),
                                              box.getTechLayer().getName(), box_text(box)))
            pins += 1
if cells_wanted == "placed" and unplaced_pins:
    fail(1011, "%d pins of %s are not placed" % (unplaced_pins, block.getName()))
if cells_wanted == "placed" and not pins:
    fail(1011, "%s has no pins" % block.getName())

for violation, layer, weight, box in markers:
    lines.append("marker %s %s %d %s" % (violation, layer, weight, " ".join("%.3f" % value for value in box)))

lines.append("end %d" % (len(lines) + 1))
with open(dump, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("picture_dump: %d lines, %d fill cells left out, %d markers" % (len(lines), fills, len(markers)))
if cells_wanted == "none":
    print("picture_dump: floorplan, %d cells and %d pins not placed and left out" % (unplaced_cells, unplaced_pins))
