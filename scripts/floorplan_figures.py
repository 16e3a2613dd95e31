#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_data import read_library
from lef_sizes import macro_sizes

CORE_X = 345.12
CORE_Y = 347.76
CORE_WIDTH = 3155.5

# BANDS
# Core coordinates, south to north, as the plan's floorplan section gives them
BANDS = [
    ("south", 0.0, 249.5),
    ("playout row", 249.5, 469.3),
    ("middle", 469.3, 1001.7),
    ("ingest row", 1001.7, 1221.5),
    ("under the PHY", 1221.5, 1381.1),
    ("beside the PHY", 1381.1, 1871.1),
]

# CROSSINGS
# Each buffer row's middle line, and the strips and channels along it
ROW_LINES = [("playout row", 359.4), ("ingest row", 1111.6)]
GAPS = [
    ("West strip", 0.0, 189.6),
    ("Channel 1", 875.1, 1235.0),
    ("Channel 2", 1920.5, 2280.5),
    ("East strip", 2966.0, CORE_WIDTH),
]

CLOCK_ROOTS = [
    ("clk_core", "u_pad_clk_core"),
    ("clk_mem", "u_core/u_clock_reset/u_mem_clock_mux/u_mux"),
    ("clk_rx0", "u_core/u_clock_reset/u_rx_clock_mux_0/u_mux"),
    ("clk_rx1", "u_core/u_clock_reset/u_rx_clock_mux_1/u_mux"),
    ("clk_rx2", "u_core/u_clock_reset/u_rx_clock_mux_2/u_mux"),
    ("clk_tx", "u_core/u_clock_reset/u_tx_clock_mux/u_mux"),
    ("clk_spi", "u_core/u_clock_reset/u_spi_clock_mux/u_mux"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c", "GCLK"}
CORE_HEIGHT = 1871.1

# I/O REGISTERS
# Pad groups whose registers the plan's I/O register columns give, with the
# core edge that faces their pads. "out" traces back from the pad's data pin,
# "in" forward from its receive pin, through buffers and gates, to a register.
IO_GROUPS = [
    ("sdram_dq out", r"u_pad_sdram_dq_\d+$", "out", "south"),
    ("sdram_dq capture", r"u_pad_sdram_dq_\d+$", "in", "south"),
    ("sdram_dqm", r"u_pad_sdram_dqm_\d+$", "out", "south"),
    ("sdram_a, sdram_ba", r"u_pad_sdram_(a|ba)_\d+$", "out", "west"),
    ("command, cke", r"u_pad_sdram_(cs_n|ras_n|cas_n|we_n|cke)$", "out", "west"),
    ("spi_miso, irq", r"u_pad_(spi_miso|irq)$", "out", "east"),
]
REGISTER = re.compile(r"sg13g2_s?dfr")
TRACE_DEPTH = 6
UNCOUNTED = re.compile(r"sg13g2_(fill|decap)")

# SPARE CELLS
SPARE_KINDS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "mux2", "a21oi", "o21ai", "flop_a", "flop_b"]
SPARE = re.compile(r"spare_(.+?)_(" + "|".join(SPARE_KINDS) + r")$")
SPARE_TIE = re.compile(r"spare_(.+?)_tie_\d+$")
SPARE_REACH = 250.0
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def read_sizes(lef_files):
    return {macro: width * height for macro, (width, height) in macro_sizes(lef_files).items()}


def read_def(path):
    units = 1000.0
    rows = []
    cells = []
    crossings = collections.defaultdict(lambda: collections.defaultdict(set))
    section = None
    name = master = None
    net = None
    statement = []

    def close_statement():
        if net is None or not statement:
            return
        tokens = statement[1:]
        if not tokens:
            return
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                points.append((x, y))
                index = end + 1
            elif tokens[index] in ("RECT", "VIRTUAL", "MASK"):
                return
            else:
                index += 1
        if layer not in ("Metal2", "Metal4"):
            return
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2:
                continue
            x = x1 - CORE_X
            for row, line_y in ROW_LINES:
                line = line_y + CORE_Y
                if min(y1, y2) < line < max(y1, y2):
                    for gap, west, east in GAPS:
                        if west <= x < east:
                            crossings[(row, gap)][layer].add(net)

    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append(((x / units) - CORE_X, (y / units) - CORE_Y, count * step / units))
        elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            if section == "NETS":
                close_statement()
            section = None
        elif section == "COMPONENTS":
            if words[0] == "-":
                name, master = words[1], words[2]
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", raw)
            if match and name:
                cells.append((name.replace("\\", ""), master,
                              int(match.group(2)) / units - CORE_X, int(match.group(3)) / units - CORE_Y))
                name = None
        elif section == "NETS":
            if words[0] == "-":
                close_statement()
                statement = []
                net = words[1]
                continue
            for word in words:
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    close_statement()
                    statement = [word]
                elif word == ";" and statement:
                    close_statement()
                    statement = []
                elif word.startswith("+"):
                    close_statement()
                    statement = []
                elif statement:
                    statement.append(word)
    return rows, cells, crossings


def read_netlist(path):
    text = open(path).read()
    loads = collections.defaultdict(list)
    driven = {}
    masters = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driven[name] = net
            else:
                loads[net].append(name)
    return masters, driven, loads


def read_pins(path):
    """Instance -> (master, {pin: net}) from the netlist."""
    text = open(path).read()
    pins = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    return pins


def trace_register(pad, direction, pins):
    """Nearest register behind (out) or after (in) a pad, breadth first."""
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, connections) in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append(name)
    start = pins[pad][1].get("c2p" if direction == "out" else "p2c")
    frontier = [start] if start else []
    seen = set()
    for _ in range(TRACE_DEPTH):
        following = []
        for net in frontier:
            names = [drivers.get(net)] if direction == "out" else sinks.get(net, [])
            for name in names:
                if not name or name in seen or name == pad:
                    continue
                seen.add(name)
                master, connections = pins[name]
                if REGISTER.match(master):
                    return name
                if direction == "out":
                    following += [net for pin, net in connections.items() if pin not in OUTPUT_PINS]
                else:
                    following += [net for pin, net in connections.items() if pin in OUTPUT_PINS]
        frontier = following
    return None


def tree_cells(root, driven, loads):
    count = 0
    pending = [driven[root]]
    seen = set()
    while pending:
        net = pending.pop()
        for name in loads[net]:
            if name.startswith("clkbuf") and name not in seen:
                seen.add(name)
                count += 1
                pending.append(driven[name])
    return count


def farthest_from(points, cells):
    """Largest Manhattan distance from any cell to its nearest point."""
    worst = 0.0
    nearest = points[0]
    for x, y in cells:
        # Cells are sorted along the rows, so the previous cell's nearest point
        # is tried first. When it lies within the worst distance so far, this
        # cell cannot raise it and the full search is skipped.
        if abs(x - nearest[0]) + abs(y - nearest[1]) <= worst:
            continue
        distance, nearest = min((abs(x - px) + abs(y - py), (px, py)) for px, py in points)
        worst = max(worst, distance)
    return worst


def report_spares(cells, library):
    centres = {}
    logic = []
    for name, master, x, y in cells:
        width, height = library.masters[master]["size"]
        centre = (x + width / 2, y + height / 2)
        if SPARE.match(name) or SPARE_TIE.match(name):
            centres[name] = centre
        elif library.masters[master]["class"] == "CORE" and not NOT_LOGIC.match(master):
            logic.append(centre)
    if not logic:
        sys.exit("floorplan_figures: no logic cells read")
    spares = [(SPARE.match(name), centre) for name, centre in centres.items() if SPARE.match(name)]
    if not spares:
        print(f"Spare cells: the layout holds none, so the {SPARE_REACH:.0f} um spare reach is missed")
        return

    # CLUSTERS BY BAND
    members = collections.defaultdict(list)
    for match, centre in spares:
        members[match.group(1)].append(centre)
    ties = sum(1 for name in centres if SPARE_TIE.match(name))
    clusters = collections.Counter()
    cluster_cells = collections.Counter()
    for cluster, points in members.items():
        mean_y = sum(y for x, y in points) / len(points)
        band = next((band for band, south, north in BANDS if south <= mean_y < north), "outside the core")
        clusters[band] += 1
        cluster_cells[band] += len(points)
    print("Band            Spare clusters  Spare cells")
    for band in [band for band, south, north in BANDS] + ["outside the core"]:
        if band != "outside the core" or clusters[band]:
            print(f"{band:<15} {clusters[band]:14d}  {cluster_cells[band]:11d}")
    print(f"{len(members)} clusters, {len(spares)} spare cells and {ties} tie cells")

    # REACH BY KIND
    # Largest distance, centre to centre, from a logic cell to the nearest spare of each kind
    logic.sort(key=lambda centre: (round(centre[1], 2), centre[0]))
    kinds = SPARE_KINDS[:-2] + ["flop"]
    missed = []
    print(f"Spare      Cells  Farthest logic cell (um)  Within {SPARE_REACH:.0f} um")
    for kind in kinds:
        points = [centre for match, centre in spares if match.group(2).split("_")[0] == kind]
        if not points:
            missed.append(kind)
            print(f"{kind:<8} {0:7d}  {'none placed':>24}  missed")
            continue
        reach = farthest_from(points, logic)
        if reach > SPARE_REACH:
            missed.append(kind)
        print(f"{kind:<8} {len(points):7d}  {reach:24.1f}  {'missed' if reach > SPARE_REACH else 'met'}")

    # BANDS WITHOUT SPARES
    for band, south, north in BANDS:
        held = sum(1 for x, y in logic if south <= y < north)
        if held and not clusters[band]:
            print(f"{band} holds {held:,d} logic cells and no spare cluster")
    if missed:
        print(f"Spare reach missed for {len(missed)} of {len(kinds)} kinds: {', '.join(missed)}")
    else:
        print(f"Spare reach met for all {len(kinds)} kinds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", nargs="+", required=True,
                        help="the global route's congestion reports, first route and after each repair")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, cells, crossings = read_def(args.def_file)
    masters, driven, loads = read_netlist(args.netlist)
    if not rows or not cells:
        sys.exit("floorplan_figures: no rows or no placed cells read")

    # BAND TABLE
    print("Band            Height    Cells    Cell area (um2)  Row use")
    missing = set()
    for band, south, north in BANDS:
        count = 0
        area = 0.0
        for name, master, x, y in cells:
            if UNCOUNTED.match(master) or master not in sizes:
                if master not in sizes:
                    missing.add(master)
                continue
            if master.startswith("sg13g2_") and 0.0 <= x < CORE_WIDTH and south <= y < north:
                count += 1
                area += sizes[master]
        row_area = sum(length * 3.78 for x, y, length in rows if south <= y < north)
        use = 100.0 * area / row_area if row_area else 0.0
        print(f"{band:<15} {north - south:7.1f}  {count:7,d}  {area:15,.0f}  {use:6.1f}%")
    if missing:
        sys.exit(f"floorplan_figures: no LEF size for {sorted(missing)}")

    # CROSSING TABLE
    print()
    print("Row            " + "  ".join(f"{gap:>11}" for gap, west, east in GAPS))
    for row, line_y in ROW_LINES:
        counts = []
        for gap, west, east in GAPS:
            layers = crossings[(row, gap)]
            union = layers["Metal2"] | layers["Metal4"]
            counts.append(f"{len(union):4d} ({len(layers['Metal2'])}/{len(layers['Metal4'])})")
        print(f"{row:<15}" + "  ".join(f"{count:>11}" for count in counts))

    # I/O REGISTER TABLE
    # Distance of each register's origin from the core edge that faces its pads
    print()
    pins = read_pins(args.netlist)
    origin = {name: (x, y) for name, master, x, y in cells}
    print("Registers          Pads  Edge    From edge (um)")
    for group, pattern, direction, edge in IO_GROUPS:
        pads = [name for name in pins if re.match(pattern, name)]
        distances = []
        for pad in pads:
            register = trace_register(pad, direction, pins)
            if register is None or register not in origin:
                sys.exit(f"floorplan_figures: no placed register found for {pad} ({direction})")
            x, y = origin[register]
            distances.append({"south": y, "west": x, "east": CORE_WIDTH - x, "north": CORE_HEIGHT - y}[edge])
        if not distances:
            sys.exit(f"floorplan_figures: no pads match {pattern}")
        print(f"{group:<18} {len(pads):4d}  {edge:<6}  {min(distances):6.1f} to {max(distances):6.1f}")

    # CONGESTION TABLE
    # The global route's congestion markers by band, from the corners of their boxes
    print()
    names = [name for name, south, north in BANDS] + ["outside the core"]
    for report in args.congestion:
        text = open(report).read()
        markers = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", text)
        if len(markers) != text.count("violation type:"):
            sys.exit(f"floorplan_figures: a congestion marker without a box in {report}")
        by_band = collections.Counter()
        for x, y in markers:
            core_y = float(y) - CORE_Y
            by_band[next((name for name, south, north in BANDS if south <= core_y < north), "outside the core")] += 1
        print(f"{report.rsplit('/', 1)[-1]}: {len(markers)} congestion markers; " +
              ", ".join(f"{band} {by_band[band]}" for band in names if by_band[band]))

    # CLOCK TREES
    print()
    for clock, root in CLOCK_ROOTS:
        if root not in driven:
            sys.exit(f"floorplan_figures: clock root {root} not in the netlist")
        print(f"{clock:<10} {tree_cells(root, driven, loads):5d} tree cells")

    # SPARE CELLS
    print()
    report_spares(cells, read_library(args.lef))


if __name__ == "__main__":
    main()
