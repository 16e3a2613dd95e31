#!/usr/bin/env python3
import argparse
import sys

from layout_data import LayoutError, Layout, grown, overlaps, read_library, touches

# TARGETS
PHY_MASTER = "sdi_phy"
ANALOG_PAD_MASTER = "sg13g2_IOPadAnalog"
KEEP_OUT = 40.0
ANALOG_PINS = {"AVDD_RX": "u_pad_avdd_rx", "AVSS_RX": "u_pad_avss_rx",
               "AVDD_TX": "u_pad_avdd_tx", "AVSS_TX": "u_pad_avss_tx"}


def first(items, count=3):
    return ", ".join(str(item) for item in items[:count])


def keep_out(layout, phy, analog_nets, faults):
    zone = grown(layout.box(phy), KEEP_OUT)
    cells = [name for name in layout.of_class("CORE") if overlaps(layout.box(name), zone)]
    if cells:
        faults.append(f"{len(cells)} standard cells within {KEEP_OUT:g} um of the PHY: {first(cells)}")
    # The PHY's own wiring (serial lanes and analog supplies) may cross the keep-out
    exempt = set(analog_nets)
    for name, net in layout.special.items():
        for component, pin in net["connections"]:
            master = layout.components.get(component, {}).get("master")
            if component == phy or (master == ANALOG_PAD_MASTER and pin in ("pad", "padres")):
                exempt.add(name)
    straps = 0
    for name, net in layout.special.items():
        if name in exempt:
            continue
        inside = [shape for shape in net["shapes"] if overlaps(shape[1], zone)]
        straps += len(net["shapes"])
        if inside:
            layer, box = inside[0][0], inside[0][1]
            faults.append(f"{len(inside)} {name} wires within {KEEP_OUT:g} um of the PHY, "
                          f"such as {layer} ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
    print(f"keep-out   ({zone[0]:.2f} {zone[1]:.2f}) ({zone[2]:.2f} {zone[3]:.2f}) um: "
          f"{len(layout.of_class('CORE'))} standard cells and {straps} special wire and via shapes checked")


def analog_nets_of(layout, phy, faults):
    analog = {}
    for pin, pad in ANALOG_PINS.items():
        nets = layout.net_of_pin(phy, pin)
        if len(nets) != 1:
            faults.append(f"PHY pin {pin} is on {len(nets)} nets {first(nets)}, not one")
            continue
        net = nets[0]
        if pad not in layout.components:
            faults.append(f"analog pad {pad} is missing")
            continue
        if layout.components[pad]["master"] != ANALOG_PAD_MASTER:
            faults.append(f"{pad} is a {layout.components[pad]['master']}, not the analog pad")
        expected = {(phy, pin), (pad, "padres")}
        connections = layout.all_connections(net)
        if connections != expected:
            extra = sorted(connections - expected)
            absent = sorted(expected - connections)
            faults.append(f"net {net} of PHY pin {pin} joins {first(extra) or 'nothing else'}"
                          f"{', lacks ' + first(absent) if absent else ''}")
        analog[net] = pin

        # Pad side: the package pin, the pad and its bond pad alone
        outer = layout.net_of_pin(pad, "pad")
        if len(outer) != 1:
            faults.append(f"pad {pad} has {len(outer)} nets on its pad pin")
            continue
        others = [(component, name) for component, name in layout.all_connections(outer[0])
                  if component not in ("PIN", pad)
                  and not (layout.components.get(component, {}).get("master", "").startswith("bondpad")
                           and component.endswith(pad))]
        if others:
            faults.append(f"net {outer[0]} of pad {pad} joins {first(sorted(others))}")
        analog[outer[0]] = pin
    # A wildcard connection joins the pin of that name on every instance
    for name, net in layout.special.items():
        wildcards = sorted(pin for component, pin in net["connections"] if component == "*" and pin in ANALOG_PINS)
        if wildcards:
            faults.append(f"net {name} joins {first(wildcards)} of every instance")
    if len(set(analog.values())) != len(ANALOG_PINS):
        faults.append("the analog supplies do not each have their own nets")
    return analog


def separation(layout, phy, analog, faults):
    shapes = []
    for net, pin in analog.items():
        shapes.extend((net, layer, box) for layer, box, *_ in layout.all_shapes(net))
    for net, pin in analog.items():
        for instance, instance_pin in layout.all_connections(net):
            if instance in (phy, ANALOG_PINS[pin]):
                shapes.extend((net, layer, box) for layer, box in layout.pin_shapes(instance, instance_pin))
    by_layer = {}
    for net, layer, box in shapes:
        by_layer.setdefault(layer, []).append((net, box))
    reach = {layer: (min(box[0] for _, box in items), min(box[1] for _, box in items),
                     max(box[2] for _, box in items), max(box[3] for _, box in items))
             for layer, items in by_layer.items()}

    wires = 0
    meetings = {}
    for nets in (layout.special, layout.nets):
        for name, net in nets.items():
            for layer, box, *_ in net["shapes"]:
                if layer not in reach or not touches(box, reach[layer]):
                    continue
                for owner, analog_box in by_layer[layer]:
                    if owner != name and analog[owner] != analog.get(name) and touches(box, analog_box):
                        meetings.setdefault((name, owner, layer), []).append(box)
                        break
            wires += len(net["shapes"])
    for (name, owner, layer), boxes in meetings.items():
        box = boxes[0]
        faults.append(f"{name} meets analog net {owner} ({analog[owner]}) on {layer} in {len(boxes)} shapes, "
                      f"first at ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
    routed = {pin: sum(1 for owner, *_ in shapes if analog.get(owner) == pin) for pin in ANALOG_PINS}
    print(f"separation {len(shapes)} analog shapes against {wires} wires and vias; "
          f"shapes per supply: {', '.join(f'{pin} {count}' for pin, count in routed.items())}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    try:
        layout = Layout(args.layout, read_library(args.lef))
        phys = [name for name, component in layout.components.items() if component["master"] == PHY_MASTER]
        if len(phys) != 1 or not layout.components[phys[0]]["placed"]:
            print(f"FAIL {len(phys)} PHY instances found, not one placed")
            return 1
        phy = phys[0]
        analog = analog_nets_of(layout, phy, faults)
        keep_out(layout, phy, analog, faults)
        separation(layout, phy, analog, faults)
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults[:40]))
        if len(faults) > 40:
            print(f"FAIL and {len(faults) - 40} more")
        return 1
    print("PHY keep-out clear and analog supplies separate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
