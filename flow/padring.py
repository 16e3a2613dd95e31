#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# PAD ORDER
# Each edge lists its pads in the package order: south and north west to east,
# west and east south to north. A tuple is a supply pair.

SOUTH = (
    [f"sdram_dq[{bit}]" for bit in range(0, 8)] + ["sdram_dqm[0]", ("iovdd_s0", "iovss_s0")]
    + [f"sdram_dq[{bit}]" for bit in range(8, 16)] + ["sdram_dqm[1]"]
    + [f"sdram_dq[{bit}]" for bit in range(16, 24)] + ["sdram_dqm[2]", ("iovdd_s1", "iovss_s1")]
    + [f"sdram_dq[{bit}]" for bit in range(24, 32)] + ["sdram_dqm[3]"]
)

WEST = (
    ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
    + [f"sdram_ba[{bit}]" for bit in range(2)]
    + [f"sdram_a[{bit}]" for bit in range(12)]
    + [("iovdd_w0", "iovss_w0"), ("vdd_w0", "vss_w0")]
)

PHY_PADS = (
    [f"phy_rx_{side}[{lane}]" for lane in range(3) for side in ("p", "n")]
    + ["AVDD_RX", "AVSS_RX", "AVDD_TX", "AVSS_TX"]
    + [f"phy_tx_{side}[{lane}]" for lane in range(3) for side in ("p", "n")]
)

NORTH_SUPPLY = ("vdd_n0", "vss_n0")

EAST = [
    "clk_core", "genlock_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
    "rst_n", "irq", "test_mode", "scan_en", ("vdd_e0", "vss_e0"),
]

SUPPLY_MASTERS = {
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}


def instance_name(pad):
    return "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", pad).lower()


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def expand(edge):
    """Flatten an edge into (pad, is_supply) with pairs opened up."""
    items = []
    for entry in edge:
        if isinstance(entry, tuple):
            items += [(pad, True) for pad in entry]
        else:
            items.append((entry, False))
    return items


def required_gaps(items, gap):
    """A supply pad gets a filler gap against every neighbour, corners included."""
    gaps = [0.0] * (len(items) + 1)
    for index, (_, supply) in enumerate(items):
        if supply:
            gaps[index] = gap
            gaps[index + 1] = gap
    return gaps


def packed_length(items, pad_width, gap):
    return len(items) * pad_width + sum(required_gaps(items, gap))


def spread(edge, start, length, pad_width, gap):
    """Pad centres along a row segment. The spare length is shared evenly
    between the entries of the edge, so a supply pair stays together."""
    items = expand(edge)
    gaps = required_gaps(items, gap)
    spare = length - packed_length(items, pad_width, gap)
    if spare < -1e-6:
        sys.exit(f"padring: {len(items)} pads do not fit in {length:.1f} um")
    step = spare / (len(edge) + 1)
    first_of_entry = set()
    index = 0
    for entry in edge:
        first_of_entry.add(index)
        index += len(entry) if isinstance(entry, tuple) else 1
    centres = []
    position = start
    for index in range(len(items)):
        position += gaps[index] + (step if index in first_of_entry else 0)
        centres.append(position + pad_width / 2)
        position += pad_width
    return list(zip(items, centres))


def snap(value, grid, direction):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if direction > 0 else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pad", default="sg13g2_IOPadIn")
    parser.add_argument("--corner", default="sg13g2_Corner")
    parser.add_argument("--bondpad", default="bondpad_70x70")
    parser.add_argument("--gap-filler", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--seal-ring", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--pads", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    pad_width, pad_height = sizes[args.pad]
    corner = sizes[args.corner][0]
    bond = sizes[args.bondpad][1]
    gap = sizes[args.gap_filler][0]
    site_width, row_height = sizes[args.site]

    # DIE FROM THE FULL EDGES
    south = expand(SOUTH)
    west = expand(WEST)

    ring_offset = args.seal_ring + bond
    south_length = packed_length(south, pad_width, gap)
    west_length = packed_length(west, pad_width, gap)
    die_width = south_length + 2 * (ring_offset + corner)
    die_height = west_length + 2 * (ring_offset + corner)
    row_length_x = die_width - 2 * (ring_offset + corner)
    row_length_y = die_height - 2 * (ring_offset + corner)

    # CORE BOX ON THE SITE GRID
    inset = ring_offset + pad_height + args.core_margin
    core = (
        snap(inset, site_width, 1),
        snap(inset, row_height, 1),
        snap(die_width - inset, site_width, -1),
        snap(die_height - inset, row_height, -1),
    )

    # PAD CENTRES ALONG EACH ROW
    rows = {
        "IO_SOUTH": spread(SOUTH, 0, row_length_x, pad_width, gap),
        "IO_WEST": spread(WEST, 0, row_length_y, pad_width, gap),
        "IO_EAST": spread(EAST, 0, row_length_y, pad_width, gap),
    }

    # The PHY pads stand as one block at the middle of the north edge, so that
    # the PHY can be centred under them. The core pair takes the middle of the
    # stretch to their west.
    phy_length = len(PHY_PADS) * pad_width
    phy_start = (row_length_x - phy_length) / 2
    rows["IO_NORTH"] = (
        spread([NORTH_SUPPLY], 0, phy_start, pad_width, gap)
        + spread(PHY_PADS, phy_start, phy_length, pad_width, gap)
    )

    # The pad list gives each pad's lower or left edge from the die's origin.
    row_start = ring_offset + corner
    lines = ["row\tinstance\tstart\tsupply"]
    for row, pads in rows.items():
        for (pad, supply), centre in pads:
            lines.append(f"{row}\t{instance_name(pad)}\t{row_start + centre - pad_width / 2:.3f}\t{int(supply)}")
    Path(args.pads).parent.mkdir(parents=True, exist_ok=True)
    Path(args.pads).write_text("\n".join(lines) + "\n")

    print(f"0 0 {die_width:.3f} {die_height:.3f}", *(f"{value:.3f}" for value in core))


if __name__ == "__main__":
    main()
