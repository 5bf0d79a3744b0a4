# ==============================================================================
# break_chain.py
# Cuts one scan chain in a copy of a netlist
# ==============================================================================

import re
import sys

netlist, report, broken = sys.argv[1:4]

# Third flop of chain 5, its scan input tied low
flop = [line.split()[2] for line in open(report) if line.split()[:2] == ["5", "2"]][0]
text = open(netlist).read()
name = re.escape(flop.replace("\\", ""))
pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+\\?" + name.replace("\\\\", "\\\\?") + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"flop {flop} not found in {netlist}")
open(broken, "w").write(text)
print(f"chain 5 cut at {flop}")
