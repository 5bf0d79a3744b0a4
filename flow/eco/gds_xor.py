# ==============================================================================
# gds_xor.py
# Layer-by-layer XOR of two GDS files
# ==============================================================================

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


class XorError(Exception):
    pass


# ---- Layer map of the kit ----------------------------------------------------

def read_technology(platform_dir, flow_home):
    """Returns the tech LEF's layer stack, the lefdef map and the layer names."""
    lyt_files = glob.glob(os.path.join(platform_dir, "KLayout", "*.lyt"))
    lyp_files = glob.glob(os.path.join(platform_dir, "KLayout", "*.lyp"))
    if len(lyt_files) != 1 or len(lyp_files) != 1:
        raise XorError(f"expected one .lyt and one .lyp under {platform_dir}/KLayout")

    lyt = ElementTree.parse(lyt_files[0]).getroot()
    lefdef = lyt.find("reader-options/lefdef")
    if lefdef is None:
        raise XorError(f"{lyt_files[0]} has no lefdef reader options")
    layer_map = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef.findtext("layer-map", "")):
        layer_map[name] = (int(layer), int(datatype))
    if not layer_map:
        raise XorError(f"{lyt_files[0]} maps no LEF layer to GDS")

    tech_lef = None
    for entry in lefdef.findall("lef-files"):
        for base in (flow_home, os.path.dirname(lyt_files[0])):
            candidate = os.path.normpath(os.path.join(base, entry.text.strip()))
            if os.path.isfile(candidate):
                tech_lef = candidate
                break
    if tech_lef is None:
        raise XorError(f"the tech LEF that {lyt_files[0]} names is not found")

    stack = []
    layer_name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer_name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and layer_name:
                if words[1] in ("ROUTING", "CUT"):
                    stack.append(layer_name)
                layer_name = None
            elif words[:1] == ["END"]:
                layer_name = None

    names = {}
    lyp = ElementTree.parse(lyp_files[0]).getroot()
    for properties in lyp.iter("properties"):
        source = properties.findtext("source", "")
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            label = " ".join(properties.findtext("name", "").split()[3:])
            names[(int(match.group(1)), int(match.group(2)))] = label

    return tech_lef, stack, layer_map, names


def upper_layers(stack, layer_map):
    """GDS layer numbers of V1 and every routing or cut layer above it."""
    if "V1" not in stack:
        raise XorError("the tech LEF has no cut layer V1")
    upper = set()
    unmapped = []
    for lef_layer in stack[stack.index("V1"):]:
        if lef_layer in layer_map:
            upper.add(layer_map[lef_layer][0])
        else:
            unmapped.append(lef_layer)
    return upper, unmapped


# ---- Layouts -----------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise XorError(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"{path} is not readable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, not one")
    if not list(layout.layer_indexes()):
        raise XorError(f"{path} has no layers")
    return layout, tops[0]


# Regions are kept hierarchical, which holds the memory of a top with its
# lanes to that of one lane.
def region(layout, top, key, store):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return kdb.Region(top.begin_shapes_rec(index), store)
    return kdb.Region()


# ---- XOR ---------------------------------------------------------------------

PLACES = 20


# A difference is flattened to be listed, which a large one would not fit.
def shape_places(key, difference, side, dbu):
    if difference.count() > 10 * PLACES:
        return [f"  {key[0]:>4}/{key[1]:<4} {side}  {difference.count()} polygons, not listed"]
    places = []
    for polygon in difference.flatten().each():
        box = polygon.bbox()
        places.append(f"  {key[0]:>4}/{key[1]:<4} {side}  {box.left * dbu:10.3f} {box.bottom * dbu:10.3f} "
                      f"{box.right * dbu:10.3f} {box.top * dbu:10.3f}")
        if len(places) == PLACES:
            break
    return places


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files, layer by layer")
    parser.add_argument("--a", required=True, help="reference GDS (A0)")
    parser.add_argument("--b", required=True, help="changed GDS (A1)")
    parser.add_argument("--platform", required=True, help="the flow's platform folder")
    parser.add_argument("--flow-home", required=True, help="the flow's folder, base of the .lyt paths")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    lines = []
    failures = []
    start = time.time()
    try:
        tech_lef, stack, layer_map, names = read_technology(arguments.platform, arguments.flow_home)
        upper, unmapped = upper_layers(stack, layer_map)
        lines.append(f"tech LEF     {tech_lef}")
        lines.append(f"V1 and above GDS layers {' '.join(str(number) for number in sorted(upper))}")
        if unmapped:
            lines.append(f"not in GDS   {' '.join(unmapped)} (no GDS number in the lefdef map)")
        lines.append("below V1     every other GDS layer (front end, local interconnect, V0, M1, markers)")

        layout_a, top_a = read_layout(arguments.a)
        layout_b, top_b = read_layout(arguments.b)
        lines.append(f"A            {arguments.a} (top {top_a.name})")
        lines.append(f"B            {arguments.b} (top {top_b.name})")
        if top_a.name != top_b.name:
            failures.append(f"top cells differ: {top_a.name} and {top_b.name}")
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise XorError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")

        store = kdb.DeepShapeStore()
        store.threads = arguments.threads
        keys = set()
        for layout in (layout_a, layout_b):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))

        places = []
        lines.append("")
        lines.append(f"{'layer':<9} {'name':<18} {'class':<10} {'XOR um2':>12} {'XOR polygons':>13}  verdict")
        for key in sorted(keys):
            region_a = region(layout_a, top_a, key, store)
            region_b = region(layout_b, top_b, key, store)
            region_a.merged_semantics = True
            region_b.merged_semantics = True
            difference = region_a ^ region_b
            area = difference.area() * layout_a.dbu * layout_a.dbu
            parts = difference.count()
            frozen = key[0] not in upper
            verdict = "same"
            if parts:
                verdict = "DIFFERS, frozen" if frozen else "differs"
                if frozen:
                    failures.append(f"{key[0]}/{key[1]} ({names.get(key, 'unnamed')}) differs by {area:.6f} um2")
            lines.append(f"{key[0]:>4}/{key[1]:<4} {names.get(key, 'unnamed'):<18} "
                         f"{'below V1' if frozen else 'V1 and up':<10} {area:>12.6f} {parts:>13}  {verdict}")
            if frozen and parts:
                places += shape_places(key, region_a - region_b, "A only", layout_a.dbu)
                places += shape_places(key, region_b - region_a, "B only", layout_a.dbu)
        if places:
            lines.append("")
            lines.append(f"Differences below V1, at most {PLACES} of each side of a layer (um):")
            lines += places
        lines.append("")
        lines.append("Text labels are not compared.")
    except XorError as error:
        failures.append(str(error))

    lines.append(f"run time {time.time() - start:.1f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("XOR FAIL" if failures else "XOR PASS: no difference below V1")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
