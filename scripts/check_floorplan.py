#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
# Figures of the floorplan and test sections of the specification.
UTILIZATION_MAX = 0.52
PHY_KEEP_OUT = 40.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"TopMetal1", "TopMetal2"}
INGEST_ROW = (1000.0, 1220.0)
PLAYOUT_ROW = (250.0, 470.0)
ROW_TOLERANCE = 25.0
CHANNEL_MIN = 300.0
SCAN_ENABLE_FANOUT_MAX = 32
IO_REGISTER_REACH = 250.0

SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PHY_MASTER = "sdi_phy"
ORIENTATIONS = {"ingest": "N", "playout": "FS", "phy": "N"}


def fail(faults, text):
    faults.append(text)


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [statement.strip() for statement in body.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        name, rest = match.groups()
        pins = [(component.replace("\\", ""), pin)
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        nets[name.replace("\\", "")] = pins

    special = defaultdict(list)
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)",
                statement):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous:
                    # Special wires end at their points and spread across
                    # their width only.
                    half = int(width) / units / 2
                    across_x = half if previous[0] == x else 0.0
                    across_y = half if previous[1] == y else 0.0
                    special[name].append((layer, min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                                          max(previous[0], x) + across_x, max(previous[1], y) + across_y))
                previous = (x, y)
        for layer, x0, y0, x1, y1 in re.findall(
                r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            special[name].append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return die, components, nets, special


def core_from_rows(path, masters):
    """The core box, as the span of the placement rows."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    site = rows[0][0]
    height = masters[site]["size"][1]
    x0 = min(int(x) for _, x, _, _, _ in rows) / units
    y0 = min(int(y) for _, _, y, _, _ in rows) / units
    x1 = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / units
    y1 = max(int(y) for _, _, y, _, _ in rows) / units + height
    return (x0, y0, x1, y1)


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(settings, faults):
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(faults, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(faults, f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is no signal layer")
    if float(settings.get("PHY_KEEP_OUT", 0)) < PHY_KEEP_OUT:
        fail(faults, f"PHY_KEEP_OUT is {settings.get('PHY_KEEP_OUT')} um, under {PHY_KEEP_OUT}")
    if int(settings.get("SCAN_CHAINS", 0)) != SCAN_CHAINS:
        fail(faults, f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {SCAN_CHAINS}")


def check_macros(components, masters, core, faults):
    buffers = {}
    phy = None
    for name, component in components.items():
        if component["master"] == SRAM_MASTER:
            match = re.search(r"(ingest|playout)_buffer_(\d+)", name)
            if not match:
                fail(faults, f"SRAM {name} belongs to no elastic buffer")
                continue
            buffers[(match.group(1), int(match.group(2)))] = component
        elif component["master"] == PHY_MASTER:
            phy = component
    if len(buffers) != 6:
        fail(faults, f"{len(buffers)} elastic buffer SRAMs found, not 6")
        return phy
    if phy is None:
        fail(faults, "the PHY is missing")
        return phy

    for (role, index), component in sorted(buffers.items()):
        if component["orient"] != ORIENTATIONS[role]:
            fail(faults, f"{role} buffer {index} has orientation {component['orient']}, "
                         f"pins must face {'south' if role == 'ingest' else 'north'}")
        box = box_of(component, masters)
        low, high = INGEST_ROW if role == "ingest" else PLAYOUT_ROW
        bottom = box[1] - core[1]
        top = box[3] - core[1]
        if abs(bottom - low) > ROW_TOLERANCE or abs(top - high) > ROW_TOLERANCE:
            fail(faults, f"{role} buffer {index} spans {bottom:.0f} to {top:.0f} um, not about {low:.0f} to {high:.0f}")
    for index in range(3):
        if abs(buffers[("ingest", index)]["x"] - buffers[("playout", index)]["x"]) > 0.01:
            fail(faults, f"buffers {index} are not aligned in a column")
    for role in ("ingest", "playout"):
        for index in range(2):
            west = box_of(buffers[(role, index)], masters)
            east = box_of(buffers[(role, index + 1)], masters)
            if east[0] - west[2] < CHANNEL_MIN:
                fail(faults, f"channel east of {role} buffer {index} is {east[0] - west[2]:.0f} um")

    if phy["orient"] != ORIENTATIONS["phy"]:
        fail(faults, f"PHY has orientation {phy['orient']}, its core pins must face south")
    phy_box = box_of(phy, masters)
    if abs(phy_box[3] - core[3]) > 0.01:
        fail(faults, "PHY does not stand at the core's north edge")
    return phy


def check_keep_out(components, masters, special, phy, faults):
    phy_box = box_of(phy, masters)
    zone = (phy_box[0] - PHY_KEEP_OUT, phy_box[1] - PHY_KEEP_OUT,
            phy_box[2] + PHY_KEEP_OUT, phy_box[3] + PHY_KEEP_OUT)
    intruders = [name for name, component in components.items()
                 if component["x"] is not None and component is not phy
                 and masters[component["master"]]["class"] == "CORE"
                 and overlaps(box_of(component, masters), zone)]
    if intruders:
        fail(faults, f"{len(intruders)} standard cells in the PHY keep-out, such as {intruders[0]}")
    for net in ("VDD", "VSS"):
        inside = [shape for shape in special.get(net, []) if overlaps(shape[1:], zone)]
        if inside:
            fail(faults, f"{len(inside)} {net} grid shapes in the PHY keep-out, such as {inside[0]}")


def check_grid(special, components, masters, faults):
    for net in ("VDD", "VSS"):
        layers = {shape[0] for shape in special.get(net, [])}
        for layer in sorted(GRID_LAYERS - layers):
            fail(faults, f"{net} has no {layer} straps")
        srams = [box_of(component, masters) for component in components.values()
                 if component["master"] == SRAM_MASTER]
        for box in srams:
            if not any(shape[0] == "Metal5" and overlaps(shape[1:], box) for shape in special.get(net, [])):
                fail(faults, f"{net} has no Metal5 stripe over the SRAM at {box[0]:.0f} {box[1]:.0f}")


def check_pads(components, masters, die, pad_list, faults):
    edges = defaultdict(list)
    for row in csv.DictReader(open(pad_list), delimiter="\t"):
        edges[row["row"]].append(row["instance"])
    for edge, names in edges.items():
        positions = []
        for name in names:
            component = components.get(name)
            if component is None or component["x"] is None:
                fail(faults, f"pad {name} is not placed")
                continue
            box = box_of(component, masters)
            side = {"IO_SOUTH": box[1] - die[1], "IO_NORTH": die[3] - box[3],
                    "IO_WEST": box[0] - die[0], "IO_EAST": die[2] - box[2]}[edge]
            if side > 200:
                fail(faults, f"pad {name} is not on the {edge[3:].lower()} edge")
            positions.append(box[0] if edge in ("IO_SOUTH", "IO_NORTH") else box[1])
        if positions != sorted(positions):
            fail(faults, f"pads of the {edge[3:].lower()} edge are out of order")


def check_io_registers(components, masters, nets, faults):
    """Each SDRAM output register must sit near its pad."""
    pin_of = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_of[pin] = net
    far = []
    for pad, component in components.items():
        if not pad.startswith("u_pad_sdram_") or pad == "u_pad_sdram_clk":
            continue
        net = pin_of.get((pad, "c2p"))
        for _ in range(4):
            sources = [(name, pin) for name, pin in nets.get(net, []) if pin in ("Q", "X", "Y")]
            if not sources:
                break
            name = sources[0][0]
            if re.match(r"sg13g2_s?dfr", components[name]["master"]):
                register = box_of(components[name], masters)
                pad_box = box_of(component, masters)
                distance = (abs((register[0] + register[2]) / 2 - (pad_box[0] + pad_box[2]) / 2)
                            + abs((register[1] + register[3]) / 2 - (pad_box[1] + pad_box[3]) / 2))
                if distance > IO_REGISTER_REACH:
                    far.append((pad, name, distance))
                break
            inputs = [pin_of.get((name, pin)) for pin in ("A", "A0", "A1", "B")]
            net = next((candidate for candidate in inputs if candidate), None)
    for pad, name, distance in far:
        fail(faults, f"output register {name} is {distance:.0f} um from {pad}")


def check_chains(chain_list, components, nets, faults):
    chains = defaultdict(list)
    for row in csv.DictReader(open(chain_list), delimiter="\t"):
        row["element"] = row["element"].replace("\\", "")
        chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(SCAN_CHAINS)):
        fail(faults, f"{len(chains)} scan chains, not {SCAN_CHAINS}")
        return 0, 0

    pin_of = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_of[pin] = net

    def driver(component, pin):
        """The flop or latch behind a pin, through buffers added by repair."""
        net = pin_of.get((component, pin))
        for _ in range(16):
            if net is None:
                return None
            sources = [(name, pin) for name, pin in nets[net]
                       if name != "PIN" and pin in ("Q", "X", "p2c")]
            if not sources:
                return None
            name, pin = sources[0]
            if pin != "X" or not re.match(r"sg13g2_buf_\d+$", components[name]["master"]):
                return name
            net = pin_of.get((name, "A"))
        return None

    in_chains = set()
    lengths = []
    for index, rows in sorted(chains.items()):
        if rows[0]["kind"] != "in" or rows[0]["element"] != f"sdram_dq[{index}]":
            fail(faults, f"chain {index} does not start at sdram_dq[{index}]")
        if rows[-1]["kind"] != "out" or rows[-1]["element"] != f"sdram_dq[{index + 16}]":
            fail(faults, f"chain {index} does not end at sdram_dq[{index + 16}]")
        cells = rows[1:-1]
        flops = [row for row in cells if row["kind"] == "flop"]
        lengths.append(len(flops))
        if re.search(r"stage_q(_reg)?\[0\]", cells[-1]["element"]):
            fail(faults, f"chain {index} ends on a synchronizer's first stage")
        previous = f"u_pad_sdram_dq_{index}"
        for row in cells:
            name = row["element"]
            in_chains.add(name)
            if name not in components:
                fail(faults, f"chain {index}: {name} is not in the layout")
                break
            data_pin = "SCD" if row["kind"] == "flop" else "D"
            if driver(name, data_pin) != previous:
                fail(faults, f"chain {index}: {name}/{data_pin} is not driven by {previous}")
                break
            if row["kind"] == "lockup" and components[name]["master"] != "sg13g2_dllrq_1":
                fail(faults, f"chain {index}: lockup {name} is a {components[name]['master']}")
            previous = name
        for row_before, row_after in zip(cells, cells[1:]):
            if (row_before["kind"] == "flop" and row_after["kind"] == "flop"
                    and row_before["branch"] != row_after["branch"]
                    and row_before["edge"] == row_after["edge"]):
                fail(faults, f"chain {index}: no lockup between {row_before['element']} and {row_after['element']}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(faults, f"chain lengths range from {min(lengths)} to {max(lengths)} flops")

    scan_flops = {name for name, component in components.items()
                  if re.match(r"sg13g2_sdfr", component["master"])}
    # Spare flops stay out of the chains, with their clock tied low.
    def tied_low(component, pin):
        return any(other_pin == "L_LO" for _, other_pin in nets.get(pin_of.get((component, pin)), []))

    spares = {name for name in scan_flops - in_chains if name.startswith("spare_") and tied_low(name, "CLK")}
    missing = scan_flops - in_chains - spares
    if missing:
        fail(faults, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    plain = [name for name, component in components.items() if re.match(r"sg13g2_dfr", component["master"])]
    if plain:
        fail(faults, f"{len(plain)} registers without scan, such as {plain[0]}")

    enable_net = pin_of.get(("u_pad_scan_en", "p2c"))
    if enable_net is None:
        fail(faults, "the scan_en pad drives no net")
    elif len(nets[enable_net]) - 1 > SCAN_ENABLE_FANOUT_MAX:
        fail(faults, f"scan_en drives {len(nets[enable_net]) - 1} pins without a buffer tree")
    return sum(lengths), len(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_config(args.config)
    masters = read_lef(Path(args.lefs).read_text().split())
    die, components, nets, special = read_def(args.layout)

    check_settings(settings, faults)
    core = core_from_rows(args.layout, masters)

    unknown = {component["master"] for component in components.values()} - set(masters)
    if unknown:
        fail(faults, f"masters without LEF: {sorted(unknown)[:5]}")
        print("\n".join(faults))
        return 1

    phy = check_macros(components, masters, core, faults)
    if phy:
        check_keep_out(components, masters, special, phy, faults)
    check_grid(special, components, masters, faults)
    check_pads(components, masters, die, args.pads, faults)
    check_io_registers(components, masters, nets, faults)
    chained, spare_flops = check_chains(args.chains, components, nets, faults)

    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in components.values()
                    if masters[component["master"]]["class"] == "CORE")
    blocked = sum((box_of(component, masters)[2] - box_of(component, masters)[0] + 2 * PHY_KEEP_OUT)
                  * (box_of(component, masters)[3] - box_of(component, masters)[1] + 2 * PHY_KEEP_OUT)
                  for component in components.values() if masters[component["master"]]["class"] == "BLOCK")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - blocked)
    if utilization > UTILIZATION_MAX:
        fail(faults, f"utilization {utilization:.1%} is above {UTILIZATION_MAX:.0%}")

    print(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um")
    print(f"standard cells {cell_area:.0f} um2, utilization {utilization:.1%} of the core outside macros and halos")
    print(f"scan flops in chains {chained}")
    print(f"spare flops outside the chains {spare_flops}, clocks tied low")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
