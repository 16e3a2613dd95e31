#!/usr/bin/env python3
import argparse
import sys

from layout_data import LayoutError, Layout, read_library

# Pads are numbered counter-clockwise as seen from above, starting at the west
# end of the south edge. The order within an edge runs west to east or south
# to north, as in the pad ring table.
EDGES = ("south", "east", "north", "west")
AGAINST_ORDER = ("north", "west")
COLUMNS = ("number", "edge", "order", "instance", "cell", "signal", "direction", "supply",
           "bond_x_um", "bond_y_um")

DIGITAL_DOMAIN = "IOVDD/IOVSS"
SUPPLY_DOMAINS = {
    "sg13g2_IOPadIOVdd": "IOVDD/IOVSS",
    "sg13g2_IOPadIOVss": "IOVDD/IOVSS",
    "sg13g2_IOPadVdd": "VDD/VSS",
    "sg13g2_IOPadVss": "VDD/VSS",
}


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.layout, read_library(args.lef), wires=False)
        pads = [name for name in layout.of_class("PAD") if layout.master(name)["class"] != "PAD SPACER"]
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    net_of = {}
    for nets in (layout.special, layout.nets):
        for net, content in nets.items():
            for connection in content["connections"]:
                net_of[connection] = net

    # EDGES AND ORDER
    by_edge = {edge: [] for edge in EDGES}
    for name in pads:
        edge = layout.pad_edge(name)
        x, y = centre(layout.box(name))
        by_edge[edge].append((x if edge in ("south", "north") else y, name))

    rows = []
    faults = []
    for edge in EDGES:
        ordered = [name for _, name in sorted(by_edge[edge])]
        numbered = list(reversed(ordered)) if edge in AGAINST_ORDER else ordered
        for name in numbered:
            cell = layout.components[name]["master"]

            # The bond pad carries the chip's net, signal or supply, and the
            # port's pin where there is one.
            bond = f"IO_BOND_{name}"
            signal = net_of.get((bond, "pad"))
            if bond not in layout.components or signal is None:
                faults.append(f"pad {name} has no bond pad joined to a net")
                continue
            pin = layout.pins.get(signal, {})
            if pin.get("use") in ("POWER", "GROUND"):
                direction = pin["use"].lower()
            elif pin.get("direction"):
                direction = pin["direction"].lower()
            else:
                faults.append(f"pad {name} carries {signal}, which is no port of the chip")
                continue

            # An analog pad belongs to the PHY supply of the PHY pin that its
            # inner pin reaches.
            if cell == "sg13g2_IOPadAnalog":
                inner = net_of.get((name, "padres"))
                phy_pins = [pin_name for (instance, pin_name), net in net_of.items()
                            if net == inner and instance == "u_phy"] if inner else []
                sides = {side for side in ("RX", "TX") for pin_name in phy_pins if side in pin_name}
                if len(sides) != 1:
                    faults.append(f"analog pad {name} reaches PHY pins {phy_pins}, not one receive or transmit pin")
                    continue
                side = sides.pop()
                supply = f"AVDD_{side}/AVSS_{side}"
            else:
                supply = SUPPLY_DOMAINS.get(cell, DIGITAL_DOMAIN)

            bond_x, bond_y = centre(layout.box(bond))
            pad_x, pad_y = centre(layout.box(name))
            offset = abs(bond_x - pad_x) if edge in ("south", "north") else abs(bond_y - pad_y)
            if offset > 0.5:
                faults.append(f"bond pad {bond} lies {offset:.1f} um along the edge from the centre of {name}")
                continue
            rows.append({"edge": edge, "order": ordered.index(name) + 1, "instance": name, "cell": cell,
                         "signal": signal, "direction": direction, "supply": supply,
                         "bond_x_um": f"{bond_x:.3f}", "bond_y_um": f"{bond_y:.3f}"})

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1

    with open(args.out, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for number, row in enumerate(rows, 1):
            row["number"] = number
            stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES)
    print(f"pad list: {len(rows)} pads ({counts}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
