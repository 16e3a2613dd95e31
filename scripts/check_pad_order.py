#!/usr/bin/env python3
import argparse
import sys

from layout_data import LayoutError, Layout, read_library

# PAD RING
# Typed from the pad ring table of the interface specification, each edge in
# its own direction. A supply pair is written as a set, since the table leaves
# the order within a pair open.
def pads(prefix, first, last):
    return [f"u_pad_{prefix}_{bit}" for bit in range(first, last + 1)]


def pair(kind, edge, index):
    return {f"u_pad_{kind}vdd_{edge}{index}", f"u_pad_{kind}vss_{edge}{index}"}


EXPECTED = {
    "south": (pads("sdram_dq", 0, 7) + ["u_pad_sdram_dqm_0", pair("io", "s", 0)]
              + pads("sdram_dq", 8, 15) + ["u_pad_sdram_dqm_1"]
              + pads("sdram_dq", 16, 23) + ["u_pad_sdram_dqm_2", pair("io", "s", 1)]
              + pads("sdram_dq", 24, 31) + ["u_pad_sdram_dqm_3"]),
    "west": (["u_pad_sdram_clk", "u_pad_sdram_cke", "u_pad_sdram_cs_n", "u_pad_sdram_ras_n",
              "u_pad_sdram_cas_n", "u_pad_sdram_we_n"]
             + pads("sdram_ba", 0, 1) + pads("sdram_a", 0, 11) + [pair("io", "w", 0), pair("", "w", 0)]),
    "north": ([pair("", "n", 0)]
              + ["u_pad_phy_rx_p_0", "u_pad_phy_rx_n_0", "u_pad_phy_rx_p_1", "u_pad_phy_rx_n_1",
                 "u_pad_phy_rx_p_2", "u_pad_phy_rx_n_2",
                 "u_pad_avdd_rx", "u_pad_avss_rx", "u_pad_avdd_tx", "u_pad_avss_tx",
                 "u_pad_phy_tx_p_0", "u_pad_phy_tx_n_0", "u_pad_phy_tx_p_1", "u_pad_phy_tx_n_1",
                 "u_pad_phy_tx_p_2", "u_pad_phy_tx_n_2"]),
    "east": (["u_pad_clk_core", "u_pad_genlock_clk", "u_pad_spi_sclk", "u_pad_spi_cs_n", "u_pad_spi_mosi",
              "u_pad_spi_miso", "u_pad_rst_n", "u_pad_irq", "u_pad_test_mode", "u_pad_scan_en",
              pair("", "e", 0)]),
}
COUNTS = {"south": 40, "west": 24, "north": 18, "east": 12}
PAD_TOTAL = 94


def expected_slots(edge):
    slots = []
    for entry in EXPECTED[edge]:
        if isinstance(entry, set):
            slots.extend([entry, entry])
        else:
            slots.append({entry})
    return slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.layout, read_library(args.lef), wires=False)
        signal_pads = [name for name in layout.of_class("PAD") if layout.master(name)["class"] != "PAD SPACER"]
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    # EDGES
    found = {edge: [] for edge in EXPECTED}
    for name in signal_pads:
        box = layout.box(name)
        edge = layout.pad_edge(name)
        along = box[0] if edge in ("south", "north") else box[1]
        found[edge].append((along, name))

    faults = []
    for edge in ("south", "west", "north", "east"):
        slots = expected_slots(edge)
        if len(slots) != COUNTS[edge]:
            faults.append(f"the typed {edge} edge has {len(slots)} pads, not {COUNTS[edge]}")
        names = [name for _, name in sorted(found[edge])]
        print(f"{edge:5} {len(names):3} pads: {' '.join(name[6:] for name in names)}")
        for position, (slot, name) in enumerate(zip(slots, names)):
            if name not in slot:
                faults.append(f"{edge} edge position {position}: {name}, expected {' or '.join(sorted(slot))}")
        if len(names) != len(slots):
            missing = set().union(*slots) - set(names)
            extra = set(names) - set().union(*slots)
            faults.append(f"{edge} edge has {len(names)} pads, expected {len(slots)}"
                          f"{'; missing ' + ' '.join(sorted(missing)) if missing else ''}"
                          f"{'; not expected ' + ' '.join(sorted(extra)) if extra else ''}")
    if len(signal_pads) != PAD_TOTAL:
        faults.append(f"{len(signal_pads)} pads in the ring, not {PAD_TOTAL}")

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print(f"pad order of all {PAD_TOTAL} pads matches the pad ring table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
