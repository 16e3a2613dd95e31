#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_data import LayoutError, read_library

REPEATER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w*)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SYNC_MUX = re.compile(r".*_reset_sync/u_mux$")
MIN_LOADS = 33
MAX_SPAN = 1500.0
FANOUT = 8
DEPTH_MARGIN = 2
TIMER_SCRIPT = Path(__file__).with_name("distribution_delays.tcl")


class ReportError(Exception):
    pass


def is_clock_pin(master, pin):
    if pin == "CLK" or pin == "GATE_N":
        return True
    if "lgcp" in master and pin == "GATE":
        return True
    # The memories' and the PHY's clock inputs (A_CLK, B_CLK, REF_CLK)
    return not master.startswith("sg13g2_") and pin.endswith("_CLK")


# NETLIST
def net_name(text):
    text = text.strip()
    if not text or "'" in text:
        return None
    return text.lstrip("\\").strip()


def bus_bits(directions, pin):
    bits = [int(name[len(pin) + 1:-1]) for name in directions
            if name.startswith(pin + "[") and name.endswith("]")]
    return sorted(bits, reverse=True)


def read_netlist(path, library):
    text = Path(path).read_text()
    if re.search(r"^\s*assign\b", text, re.M):
        raise ReportError(f"{path} joins nets by assign, which is not read")
    instances = {}
    statement = re.compile(r"\n\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
    for master, name, body in statement.findall(text):
        if master == "module":
            continue
        if master not in library.masters:
            raise ReportError(f"master {master} of {name} is in no LEF")
        directions = library.masters[master]["directions"]
        pins = {}
        for pin, value in connection.findall(body):
            if value.startswith("{"):
                parts = [net_name(part) for part in value[1:-1].split(",")]
                bits = bus_bits(directions, pin)
                if len(bits) != len(parts):
                    raise ReportError(f"{name} pin {pin}: {len(parts)} nets for {len(bits)} bits")
                for bit, net in zip(bits, parts):
                    if net:
                        pins[f"{pin}[{bit}]"] = net
            elif net_name(value):
                pins[pin] = net_name(value)
        for pin in pins:
            if pin not in directions:
                raise ReportError(f"pin {pin} of {master} has no direction in the LEF")
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        raise ReportError(f"no instances read from {path}")
    return instances


# PLACEMENT
def read_centres(path, library):
    centres = {}
    section = False
    pending = ""
    place = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = place.search(pending)
                pending = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in library.masters:
                    raise ReportError(f"master {master} of {name} is in no LEF")
                width, height = library.masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if not centres:
        raise ReportError(f"no placed components read from {path}")
    return centres


# TRACING
class Design:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = library.masters[master]["directions"]
            for pin, net in pins.items():
                if directions[pin] != "OUTPUT":
                    self.sinks[net].append((name, pin))

    def output_pin(self, name):
        master, pins = self.instances[name]
        outputs = [pin for pin in pins if self.library.masters[master]["directions"][pin] == "OUTPUT"]
        if len(outputs) != 1:
            raise ReportError(f"{name} ({master}) has {len(outputs)} connected outputs")
        return outputs[0]

    def trace(self, name, pin):
        """Loads behind one driver pin, through repeaters, with the timer's edges."""
        tree = {"root": (name, pin), "loads": [], "repeaters": [], "nets": [], "edges": [],
                "depth": 0, "clock": False}
        pending = [(self.instances[name][1][pin], (name, pin), 0)]
        while pending:
            net, source, level = pending.pop()
            tree["nets"].append(net)
            for sink in self.sinks.get(net, []):
                master = self.instances[sink[0]][0]
                tree["edges"].append((source, sink, "wire"))
                if REPEATER.match(master):
                    output = self.output_pin(sink[0])
                    tree["repeaters"].append(sink[0])
                    kind = "inverting" if INVERTER.match(master) else "cell"
                    tree["edges"].append((sink, (sink[0], output), kind))
                    pending.append((self.instances[sink[0]][1][output], (sink[0], output), level + 1))
                else:
                    tree["loads"].append((sink, level))
                    tree["depth"] = max(tree["depth"], level)
                    if is_clock_pin(master, sink[1]):
                        tree["clock"] = True
        return tree


def span(tree, centres):
    points = []
    for (name, pin), level in tree["loads"]:
        if name not in centres:
            raise ReportError(f"load {name} is not placed in the DEF")
        points.append(centres[name])
    if not points:
        return 0.0
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def find_roots(design, centres):
    pads = sorted(name for name, (master, pins) in design.instances.items() if "p2c" in pins)
    muxes = sorted(name for name in design.instances if SYNC_MUX.match(name))
    if not muxes:
        raise ReportError("no reset synchronizer mux (*_reset_sync/u_mux) in the netlist")
    others = sorted(name for name, (master, pins) in design.instances.items()
                    if not REPEATER.match(master) and not TIE.match(master) and name not in muxes
                    and "p2c" not in pins)
    trees = []
    covered = set()

    def take(name, pin, always):
        net = design.instances[name][1].get(pin)
        if net is None or net in covered:
            return
        tree = design.trace(name, pin)
        if tree["clock"]:
            return
        tree["span"] = span(tree, centres)
        if always or len(tree["loads"]) >= MIN_LOADS or tree["span"] > MAX_SPAN:
            covered.update(tree["nets"])
            trees.append(tree)

    for name in pads:
        take(name, "p2c", False)
    trees.sort(key=lambda tree: -len(tree["loads"]))
    for name in muxes:
        take(name, design.output_pin(name), True)
    named = len(trees)
    for name in others:
        master, pins = design.instances[name]
        for pin in pins:
            if design.library.masters[master]["directions"][pin] == "OUTPUT":
                take(name, pin, False)
    trees[named:] = sorted(trees[named:], key=lambda tree: -len(tree["loads"]))
    return trees


# KINDS
# Reset, scan enable and test-mode nets are distribution nets, which are
# built as planned trees. Every other net is timed as data in functional
# mode, where the timing repair sets its buffering by slack.
def kind_of(tree):
    name, pin = tree["root"]
    if name in ("u_pad_rst_n", "u_pad_scan_en", "u_pad_test_mode"):
        return {"u_pad_rst_n": "reset", "u_pad_scan_en": "scan enable", "u_pad_test_mode": "test mode"}[name]
    if SYNC_MUX.match(name) or all(sink[1] == "RESET_B" for sink, level in tree["loads"]):
        return "reset"
    return "data"


# DELAYS
# The delay to each load is the sum of the timer's own wire and cell arc
# delays along the tree, following rise and fall through each inverter, so
# that one delay calculation serves every tree and no path search is run.
def timer_name(name, pin):
    return name.replace("/", "\\/") + "/" + pin


def run_timer(trees, args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    edges_file = work / "distribution_edges.tsv"
    delays_file = work / "distribution_delays.tsv"
    log_file = work / "distribution_timer.log"
    delays_file.unlink(missing_ok=True)
    with open(edges_file, "w") as edges:
        for tree in trees:
            for source, sink, kind in tree["edges"]:
                edges.write(f"{timer_name(*source)}\t{timer_name(*sink)}\n")
    environment = dict(os.environ, DIST_LIBS=" ".join(args.libs), DIST_NETLIST=args.netlist,
                       DIST_SPEF=args.spef, DIST_TOP=args.top, DIST_EDGES=str(edges_file),
                       DIST_DELAYS=str(delays_file))
    with open(log_file, "w") as log:
        result = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", str(TIMER_SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    log_text = log_file.read_text()
    if result.returncode != 0 or "DELAYS WRITTEN" not in log_text:
        errors = [line for line in log_text.splitlines() if line.startswith("Error")] or log_text.splitlines()[-3:]
        raise ReportError(f"the timer stopped (exit {result.returncode}), see {log_file}\n" + "\n".join(errors))

    unannotated = set()
    listing = False
    for line in log_text.splitlines():
        if re.match(r"Found \d+ unannotated drivers", line):
            listing = True
        elif line.startswith("Found"):
            listing = False
        elif listing and line.strip():
            unannotated.add(line.strip().replace("\\", ""))
    partial = re.search(r"Found (\d+) partially unannotated drivers", log_text)
    if partial is None:
        raise ReportError(f"no parasitic annotation summary in {log_file}")
    for tree in trees:
        drivers = [tree["root"]] + [sink for source, sink, kind in tree["edges"] if kind != "wire"]
        missing = [f"{name}/{pin}" for name, pin in drivers if f"{name}/{pin}" in unannotated]
        if missing:
            raise ReportError(f"{len(missing)} of the {len(drivers)} nets of the tree at {'/'.join(tree['root'])} "
                              f"have no parasitics in {args.spef} (first at {missing[0]}), so it was not "
                              f"extracted from this layout")
    if int(partial.group(1)):
        raise ReportError(f"{partial.group(1)} drivers are partly annotated by {args.spef}")

    delays = {}
    for line in delays_file.read_text().splitlines():
        source, sink, rise, fall = line.split("\t")
        delays[(source.replace("\\", ""), sink.replace("\\", ""))] = (float(rise), float(fall))
    return delays


def arrivals(tree, delays):
    """Worst rise and fall arrival at every pin of the tree, from 0 at the root."""
    at = {tree["root"]: (0.0, 0.0)}
    for source, sink, kind in tree["edges"]:
        key = ("/".join(source), "/".join(sink))
        if key not in delays:
            raise ReportError(f"no delay for {key[0]} -> {key[1]}")
        rise, fall = delays[key]
        before_rise, before_fall = at[source]
        if kind == "inverting":
            before_rise, before_fall = before_fall, before_rise
        at[sink] = (before_rise + rise, before_fall + fall)
    return at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", required=True, help="slow-corner parasitics of the same layout")
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--top", default="fsr_chip")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for label, path in [("DEF", args.def_file), ("netlist", args.netlist), ("slow-corner SPEF", args.spef)] + \
            [("Liberty", library) for library in args.libs]:
        if not Path(path).is_file():
            sys.exit(f"FAIL distribution nets: {label} {path} is missing")
    if os.path.getmtime(args.spef) < os.path.getmtime(args.def_file):
        sys.exit(f"FAIL distribution nets: {args.spef} is older than {args.def_file}, so it was not extracted from it")

    try:
        library = read_library(args.lef)
        design = Design(read_netlist(args.netlist, library), library)
        centres = read_centres(args.def_file, library)
        trees = find_roots(design, centres)
        delays = run_timer(trees, args)
        rows = []
        for tree in trees:
            at = arrivals(tree, delays)
            worst = [max(at[sink]) for sink, level in tree["loads"]]
            if not worst:
                raise ReportError(f"{'/'.join(tree['root'])} drives no load")
            loads = len(tree["loads"])
            least = 0
            while FANOUT ** least < loads:
                least += 1
            planned = sum(1 for name in tree["repeaters"] if name.startswith("dist_"))
            if not tree["repeaters"]:
                plan = "-"
            elif planned == len(tree["repeaters"]):
                plan = "yes"
            else:
                plan = "no" if planned == 0 else f"{planned} of {len(tree['repeaters'])}"
            rows.append(("/".join(tree["root"]), loads, len(tree["repeaters"]), tree["depth"], least,
                         "yes" if tree["depth"] > least + DEPTH_MARGIN else "no", plan,
                         tree["span"], max(worst), max(worst) - min(worst), kind_of(tree)))
    except (ReportError, LayoutError, OSError) as error:
        sys.exit(f"FAIL distribution nets: {error}")

    # TABLE
    width = max(len(row[0]) for row in rows)
    rows.sort(key=lambda row: (row[10] == "data", -row[1]))
    print(f"{'Root':<{width}}  {'Kind':<11}  Loads  Buffers  Depth  Least  Too deep  Planned  Span (um)"
          f"  Delay (ns)  Spread (ns)")
    for root, loads, repeaters, depth, least, deep, plan, extent, delay, spread, kind in rows:
        print(f"{root:<{width}}  {kind:<11}  {loads:5,d}  {repeaters:7,d}  {depth:5d}  {least:5d}  {deep:>8}  {plan:>7}"
              f"  {extent:9,.0f}  {delay:10.3f}  {spread:11.3f}")
    for label, group in (("distribution", [row for row in rows if row[10] != "data"]),
                         ("data", [row for row in rows if row[10] == "data"])):
        deep = sum(1 for row in group if row[5] == "yes")
        planned = sum(1 for row in group if row[6] == "yes")
        print(f"{label} nets: {len(group)}, {deep} deeper than {DEPTH_MARGIN} levels over the fanout-{FANOUT} least, "
              f"{planned} built as planned trees")
    print(f"slow corner with {args.spef}")


if __name__ == "__main__":
    main()
