# ==============================================================================
# instance_names.py
# Renames instances whose names clash with nets
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]

# Verilog keeps nets and instances in one name space, and the database
# allows a buffer to drive a net of its own name. Such an instance takes the
# suffix _cell, which leaves every net and port as it is.
name = r"(\\\S+ |[A-Za-z_]\w*)"
declaration = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
instance = re.compile(r"^( [A-Za-z_]\w* )" + name + r"(\s*\()", re.M)

modules = re.split(r"(?=^module\s)", open(source).read(), flags=re.M)
renamed = 0
for index, module in enumerate(modules):
    nets = {net.strip() for net in declaration.findall(module)}
    taken = nets | {match.group(2).strip() for match in instance.finditer(module)}

    def rename(match):
        global renamed
        old = match.group(2).strip()
        if old not in nets:
            return match.group(0)
        new = old + "_cell"
        if new in taken:
            sys.exit(f"no free name for instance {old}")
        taken.add(new)
        renamed += 1
        return match.group(1) + new + (" " if new.startswith("\\") else "") + match.group(3)

    modules[index] = instance.sub(rename, module)

with open(target, "w") as handle:
    handle.write("".join(modules))
print(f"{renamed} instances renamed in {target}")
