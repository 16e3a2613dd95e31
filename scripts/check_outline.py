#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

from layout_data import LayoutError, Layout, read_library

# TARGETS
ASPECT_MAX = 1.8
STARTING_UTILIZATION = 0.52
PHY_KEEP_OUT = 40.0
OUTLINE_SLACK = 0.01                   # a side may exceed the rule's by 1% where pads are spread


def scan_twin(master):
    return re.sub(r"^sg13g2_dfr", "sg13g2_sdfr", master)


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clipped(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def synthesized_cells(path):
    if not Path(path).is_file():
        raise LayoutError(f"synthesized netlist {path} is missing")
    counts = Counter()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($", line)
        if match:
            counts[match.group(1)] += 1
    if not counts:
        raise LayoutError(f"no cell instances read from {path}")
    return counts


def pad_ring_die(layout, ring):
    # Pads end to end between square corners
    die = layout.die
    along = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    depth = dict(along)
    for name in ring:
        box = layout.box(name)
        edge = layout.pad_edge(name)
        if edge in ("south", "north"):
            along[edge] += box[2] - box[0]
            depth[edge] = max(depth[edge], box[3] - die[1] if edge == "south" else die[3] - box[1])
        else:
            along[edge] += box[3] - box[1]
            depth[edge] = max(depth[edge], box[2] - die[0] if edge == "west" else die[2] - box[0])
    corner = min(depth.values())
    width = max(along["south"], along["north"]) + 2 * corner
    height = max(along["west"], along["east"]) + 2 * corner
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    args = parser.parse_args()

    try:
        library = read_library(args.lef)
        layout = Layout(args.layout, library, wires=False)
        core = layout.core()
        cells = synthesized_cells(args.netlist)
        ring = [name for name in layout.of_class("PAD") if "Corner" not in layout.components[name]["master"]]
        macros = layout.of_class("BLOCK")
        phys = [name for name in macros if layout.components[name]["master"] == "sdi_phy"]
        standard = [name for name in layout.of_class("CORE") if layout.master(name)["class"] != "CORE SPACER"]
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1
    faults = []
    if len(phys) != 1:
        print(f"FAIL {len(phys)} PHY macros placed, not 1")
        return 1

    # DIE AND CORE
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    print(f"die        {die_width:8.1f} x {die_height:7.1f} um  {die_width * die_height / 1e6:6.3f} mm2  aspect {aspect:.2f}")
    print(f"core       {core_width:8.1f} x {core_height:7.1f} um  {core_area / 1e6:6.3f} mm2")
    if aspect > ASPECT_MAX:
        faults.append(f"aspect {aspect:.2f} is above {ASPECT_MAX}")

    # UTILIZATION
    macro_area = sum(box_area(clipped(layout.box(name), core)) for name in macros)
    phy_box = layout.box(phys[0])
    keep_out_area = box_area(clipped((phy_box[0] - PHY_KEEP_OUT, phy_box[1] - PHY_KEEP_OUT,
                                      phy_box[2] + PHY_KEEP_OUT, phy_box[3] + PHY_KEEP_OUT), core)) \
        - box_area(clipped(phy_box, core))
    cell_area = sum(box_area(layout.box(name)) for name in standard)
    free = core_area - macro_area
    print(f"macros     {len(macros):8d} blocks   {macro_area / 1e6:6.3f} mm2, PHY keep-out {keep_out_area / 1e6:.3f} mm2")
    print(f"cells      {len(standard):8d} placed   {cell_area / 1e6:6.3f} mm2 (fill and decap left out)")
    print(f"utilization {cell_area / free:6.1%} of the core outside macros, "
          f"{cell_area / (free - keep_out_area):.1%} outside macros and the PHY keep-out")

    # OUTLINE RULE
    # Synthesized cells with each register as its scan twin, at the starting
    # utilization, beside the macros and the PHY keep-out.
    missing = sorted(master for master in cells if scan_twin(master) not in library.masters)
    if missing:
        print(f"FAIL cells of the netlist in no LEF: {' '.join(missing[:5])}")
        return 1
    synthesized_area = 0.0
    block_area = 0.0
    for master, count in cells.items():
        view = library.masters[scan_twin(master)]
        area = view["size"][0] * view["size"][1] * count
        if view["class"] and view["class"].startswith("CORE"):
            synthesized_area += area
        elif view["class"] == "BLOCK":
            block_area += area
    keep_out_full = (phy_box[2] - phy_box[0] + 2 * PHY_KEEP_OUT) * (phy_box[3] - phy_box[1] + PHY_KEEP_OUT) \
        - (phy_box[2] - phy_box[0]) * (phy_box[3] - phy_box[1])
    needed_core = synthesized_area / STARTING_UTILIZATION + block_area + keep_out_full
    ring_width, ring_height = pad_ring_die(layout, ring)
    # Core to die on the narrower side, twice
    margin_x = 2 * min(core[0] - layout.die[0], layout.die[2] - core[2])
    margin_y = 2 * min(core[1] - layout.die[1], layout.die[3] - core[3])
    ring_core = (ring_width - margin_x) * (ring_height - margin_y)
    scale = max(1.0, math.sqrt(needed_core / ring_core))
    rule_width = max(ring_width, (ring_width - margin_x) * scale + margin_x)
    rule_height = max(ring_height, (ring_height - margin_y) * scale + margin_y)
    governs = "pad ring" if scale == 1.0 else f"{STARTING_UTILIZATION:.0%} utilization"
    print(f"synthesized cells with scan {synthesized_area / 1e6:.3f} mm2, macros {block_area / 1e6:.3f} mm2, "
          f"core needed at {STARTING_UTILIZATION:.0%}: {needed_core / 1e6:.3f} mm2")
    print(f"pad ring die {ring_width:.1f} x {ring_height:.1f} um, its core {ring_core / 1e6:.3f} mm2")
    print(f"outline rule {rule_width:.1f} x {rule_height:.1f} um, set by the {governs}")
    for side, actual, rule in (("width", die_width, rule_width), ("height", die_height, rule_height)):
        if actual < rule - 0.01:
            faults.append(f"die {side} {actual:.1f} um is below the outline rule's {rule:.1f} um")
        elif actual > rule * (1 + OUTLINE_SLACK):
            faults.append(f"die {side} {actual:.1f} um is more than {OUTLINE_SLACK:.0%} above the rule's {rule:.1f} um")

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print("outline within the rule and the aspect limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
