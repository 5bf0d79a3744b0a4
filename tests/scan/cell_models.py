# ==============================================================================
# cell_models.py
# Combinational kit cell models in the flavours a netlist uses
# ==============================================================================

import glob
import os
import re
import sys

# The kit ships RVT models only. Each combinational module is written again
# under the LVT and SLVT names; sequential cells come from scan_models.sv.
output = sys.argv[1]
folder = os.environ["FLOW_HOME"] + "/platforms/asap7/verilog/stdcell"
sequential = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC|SDFL|DFFL|DFFH)")

modules = []
for path in sorted(glob.glob(folder + "/asap7sc7p5t_*_RVT_*.v")):
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        if sequential.match(match.group(1)):
            continue
        for flavour in ("L", "SL"):
            modules.append(match.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour, 1))

with open(output, "w") as handle:
    handle.write("// written by tests/scan/cell_models.py from the kit's RVT models\n")
    handle.write("\n\n".join(modules) + "\n")
print(f"{len(modules)} cell models in {output}")
