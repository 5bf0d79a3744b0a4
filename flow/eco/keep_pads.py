# ==============================================================================
# keep_pads.py
# A0 V1 pads of released pins, kept as stubs
# ==============================================================================

import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pads", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
layout_tech = block.getTech()

# A pin that the ECO left open keeps its A0 landing as a via on a net of its
# own, which no other pin shares. The via's M1 pad is the part of M1 that
# the pin loses otherwise.
count = 0
with open(args.pads) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        inst_name, pin, x, y, via_name = fields
        iterm = block.findInst(inst_name).findITerm(pin)
        if iterm.getNet() is not None:
            raise SystemExit(f"pads: {inst_name}/{pin} is on {iterm.getNet().getName()}, not open")
        net = odb.dbNet_create(block, f"eco_kept_pad_{count}")
        iterm.connect(net)
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layout_tech.findLayer("M1"), "ROUTED")
        encoder.addPoint(int(x), int(y))
        encoder.addTechVia(layout_tech.findVia(via_name))
        encoder.end()
        count += 1
        print(f"pads: {inst_name}/{pin} keeps its A0 landing at {x} {y} on {net.getName()}")
print(f"pads: {count} A0 pads kept")
design.writeDb(args.output)
