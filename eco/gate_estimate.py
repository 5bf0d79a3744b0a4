#!/usr/bin/env python3
# ==============================================================================
# gate_estimate.py
# Cell counts of each stepping A1 change
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

LIMIT = 30
MAPS = ["generic", "liberty", "spares"]
SEQUENTIAL = re.compile(r"DFF|ICG|fakeram")

# ---- Modules of each change --------------------------------------------------

# Change 1 alters a cone that exists in A0, so it is counted as the module's
# difference. Change 2 adds cones of its own, so it is counted as the cells
# that only its new nets need, which keeps ABC's restructuring of the rest of a
# large module out of the figure.
LANE_PARTS = ["wde_link_fifo", "wde_buffer_control", "wde_code_limits", "wde_decoder", "wde_header_buffer",
              "wde_bitmap_parser", "wde_sequencer", "wde_scatter", "wde_row_register", "wde_configuration",
              "wde_status", "wde_clock_gate", "wde_stream_ram", "wde_table_ram"]

# change, module, instances in the level, sources, black boxes, method, new nets
CHANGES = [
    ("change1", "wde_ready", 1, ["wde_pkg", "wde_credit_counter", "wde_ready"], [], "difference", []),
    ("change2", "wde_decoder", 4, ["wde_pkg", "wde_decoder"], ["wde_clock_gate", "wde_table_ram"], "new cone",
     [("port", "invalid_code", None)]),
    ("change2", "wde_status", 1, ["wde_status"], [], "new cone",
     [("port", "lane_status", 3), ("flop", "invalid_flag", None)]),
    ("change2", "wde_lane", 1, ["wde_pkg", "wde_lane"], LANE_PARTS, "new cone",
     [("pin", "u_status", "invalid_code")]),
]


def port_list(path):
    # The module header up to its closing ");", which every file here has at column 0
    text = open(path).read()
    start = text.index("module ")
    end = text.index("\n);", start) + 3
    return text[start:end] + "\n\nendmodule\n"


def synthesize(rtl, work, top, sources, boxes, mapping):
    os.makedirs(work, exist_ok=True)
    files = [os.path.join(rtl, name + ".sv") for name in sources]
    for name in boxes:
        stub = os.path.join(work, name + ".sv")
        with open(stub, "w") as handle:
            handle.write(port_list(os.path.join(rtl, name + ".sv")))
        files.append(stub)
    if boxes and "wde_pkg" not in sources:
        files.insert(0, os.path.join(rtl, "wde_pkg.sv"))
    stem = os.path.join(work, f"{top}_{mapping}")
    environment = dict(os.environ, GATES_TOP=top, GATES_MAP=mapping, GATES_REPORT=stem + ".txt",
                       GATES_JSON=stem + ".json", GATES_FILES=" ".join(files))
    with open(stem + ".log", "w") as handle:
        result = subprocess.run(["yosys", "-c", args.script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed on {top} ({mapping}), log in {stem}.log")
    with open(stem + ".json") as handle:
        return json.load(handle)["modules"][top]


# ---- Netlist queries ---------------------------------------------------------

def cells_and_flops(module):
    cells = module["cells"]
    flops = sum(1 for cell in cells.values() if "DFF" in cell["type"])
    return len(cells), flops


def drivers(module):
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    return driver


def cone(module, driver, bits):
    # Combinational cells behind the bits, up to flops, macros and ports
    seen = set()
    stack = [bit for bit in bits if bit in driver]
    while stack:
        name = driver[stack.pop()]
        cell = module["cells"][name]
        if name in seen or SEQUENTIAL.search(cell["type"]) or cell["type"] in module.get("boxes", ()):
            continue
        seen.add(name)
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(bit for bit in cell["connections"][port] if bit in driver)
    return seen


def flops_behind(module, driver, bits):
    found, seen = set(), set()
    stack = [bit for bit in bits if bit in driver]
    while stack:
        name = driver[stack.pop()]
        if name in seen:
            continue
        seen.add(name)
        cell = module["cells"][name]
        if "DFF" in cell["type"]:
            found.add(name)
        elif cell["type"].startswith(("INV", "BUF", "$_NOT_", "$_BUF_")):
            stack.extend(bit for bit in cell["connections"]["A"] if bit in driver)
    return found


def new_cone(module, anchors, boxes):
    module["boxes"] = set(boxes)
    driver = drivers(module)
    new_bits, new_flops = [], set()
    for kind, name, part in anchors:
        if kind == "port":
            bits = module["ports"][name]["bits"]
            new_bits += bits if part is None else [bits[part]]
        elif kind == "flop":
            # The register's net may sit behind an inverter on the flop's QN
            flops = flops_behind(module, driver, module["netnames"][name]["bits"])
            if len(flops) != 1:
                sys.exit(f"{name}: {len(flops)} flops found")
            for flop in flops:
                cell = module["cells"][flop]
                new_flops.add(flop)
                new_bits += [bit for port, bits in cell["connections"].items()
                             if cell["port_directions"][port] == "input" for bit in bits]
        elif kind == "pin":
            cell = module["cells"][name]
            new_bits += cell["connections"][part]
    new_set = set(map(str, new_bits))

    # Every other endpoint: output ports, flop and macro inputs
    other_bits = []
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            other_bits += [bit for bit in port["bits"] if str(bit) not in new_set]
    for cell_name, cell in module["cells"].items():
        if cell_name in new_flops:
            continue
        if SEQUENTIAL.search(cell["type"]) or cell["type"] in module["boxes"]:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    other_bits += [bit for bit in bits if not (cell_name, port) in pins(anchors)]
    own = cone(module, driver, new_bits) - cone(module, driver, other_bits)
    return len(own) + len(new_flops), len(new_flops)


def pins(anchors):
    return {(name, part) for kind, name, part in anchors if kind == "pin"}


# ---- Counts ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--a0", required=True, help="frozen RTL folder")
parser.add_argument("--a1", required=True, help="patched RTL folder")
parser.add_argument("--work", required=True)
parser.add_argument("--script", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

rows = []
totals = {}
for change, top, instances, sources, boxes, method, anchors in CHANGES:
    for mapping in MAPS:
        after = synthesize(args.a1, os.path.join(args.work, "a1"), top, sources, boxes, mapping)
        if method == "difference":
            before = synthesize(args.a0, os.path.join(args.work, "a0"), top, sources, boxes, mapping)
            cells_before, flops_before = cells_and_flops(before)
            cells_after, flops_after = cells_and_flops(after)
            cells, flops = cells_after - cells_before, flops_after - flops_before
        else:
            cells, flops = new_cone(after, anchors, boxes)
        rows.append((change, top, mapping, method, instances, cells, flops))
        total = totals.setdefault((change, mapping), [0, 0])
        total[0] += instances * cells
        total[1] += instances * flops

failed = []
for (change, mapping), (cells, flops) in totals.items():
    rows.append((change, "total", mapping, "", "", cells, flops))
    if cells > LIMIT:
        failed.append(f"{change} {mapping}: {cells} cells, over {LIMIT}")
    expected = {"change1": 0, "change2": 1}[change]
    if flops != expected:
        failed.append(f"{change} {mapping}: {flops} new flops, {expected} expected")

with open(args.report, "w") as handle:
    handle.write("# generated by eco/gate_estimate.py\n")
    handle.write(f"{'change':<9}{'module':<13}{'mapping':<9}{'method':<12}{'copies':>7}{'cells':>7}{'flops':>7}\n")
    for row in rows:
        handle.write(f"{row[0]:<9}{row[1]:<13}{row[2]:<9}{row[3]:<12}{row[4]:>7}{row[5]:>7}{row[6]:>7}\n")
print(open(args.report).read(), end="")

for line in failed:
    print("FAIL", line)
sys.exit(1 if failed else 0)
