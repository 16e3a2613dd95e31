#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_scan import expected_latency, read_chains
from layout_data import LayoutError, Layout, read_library

DATA_PIN = {"flop": "SCD", "lockup": "D"}
LOCKUP_CELL = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")


class ChainError(Exception):
    pass


# NETLIST OF THE LAYOUT
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.members = defaultdict(list)
        for nets in (layout.special, layout.nets):
            for net, content in nets.items():
                for connection in content["connections"]:
                    self.net_of[connection] = net
                    self.members[net].append(connection)

    def direction(self, instance, pin):
        if instance == "PIN":
            return "INPUT"
        return self.layout.master(instance)["directions"].get(pin)

    def driver(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            return None
        drivers = [connection for connection in self.members[net] if self.direction(*connection) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def inputs(self, instance):
        master = self.layout.master(instance)
        return [pin for pin, direction in master["directions"].items()
                if direction == "INPUT" and (instance, pin) in self.net_of]

    # Back from an input pin through buffers, inverters and delay cells to
    # the cell that drives the value. Returns it and the count of inversions.
    def source(self, instance, pin):
        inversions = 0
        for _ in range(64):
            driver = self.driver(instance, pin)
            if driver is None:
                return None, inversions
            cell = self.layout.components[driver[0]]["master"] if driver[0] != "PIN" else ""
            match = PASS_THROUGH.match(cell)
            if not match:
                return driver, inversions
            if match.group(1) == "inv":
                inversions += 1
            instance, pin = driver[0], self.inputs(driver[0])[0]
        return None, inversions


def settings(shift_sdc):
    text = Path(shift_sdc).read_text()
    period = re.search(r"^create_clock -name clk_core -period (\S+) \[get_ports clk_core\]", text, re.M)
    test_mode = re.search(r"^set_case_analysis (\d) \[get_ports test_mode\]", text, re.M)
    input_delay = re.search(r"^set_input_delay -clock clk_core -max (\S+) \$test_inputs", text, re.M)
    output_delay = re.search(r"^set_output_delay -clock clk_core -max (\S+) \$test_outputs", text, re.M)
    if not (period and test_mode and input_delay and output_delay):
        raise ChainError(f"{shift_sdc} lacks the test clock, the test_mode case or the test pin delays")
    return {"period": float(period.group(1)), "test_mode": test_mode.group(1),
            "input_delay": float(input_delay.group(1)), "output_delay": float(output_delay.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        mode = settings(args.shift_sdc)
        layout = Layout(args.layout, read_library(args.lef), wires=False)
        with open(args.pads) as stream:
            pads = {row["signal"]: row for row in csv.DictReader(stream, delimiter="\t")}
    except (ValueError, ChainError, LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    netlist = Netlist(layout)

    # CHAINS IN THE LAYOUT
    # Each element's scan data must come from the element before it, the
    # first from its scan input pad, and the last must reach its scan output
    # pad through the kept output buffer and the pad's test mux.
    faults = []
    summary = []
    for index, rows in sorted(chains.items()):
        scan_in, scan_out = rows[0]["element"], rows[-1]["element"]
        in_pad, out_pad = pads.get(scan_in), pads.get(scan_out)
        if in_pad is None or out_pad is None:
            faults.append(f"chain {index}: {scan_in} or {scan_out} has no pad in the pad list")
            continue
        previous = (in_pad["instance"], "p2c")
        inverted = 0
        for row in rows[1:-1]:
            name, kind = row["element"], row["kind"]
            if name not in layout.components:
                faults.append(f"chain {index} position {row['position']}: {name} is not in the layout")
                break
            cell = layout.components[name]["master"]
            if kind == "lockup" and cell != LOCKUP_CELL:
                faults.append(f"chain {index} lockup {name} is a {cell}")
            if kind == "flop" and "SCD" not in layout.master(name)["directions"]:
                faults.append(f"chain {index} flop {name} is a {cell}, which has no scan input")
            source, inversions = netlist.source(name, DATA_PIN[kind])
            if source != previous:
                found = " ".join(source) if source else "no single driver"
                faults.append(f"chain {index} position {row['position']}: {name} takes scan data from "
                              f"{found}, not from {previous[0]} {previous[1]}")
                break
            inverted += inversions
            previous = (name, "Q")
        else:
            keep = f"u_core/u_scan_out_{index}"
            source, _ = netlist.source(keep, "A") if keep in layout.components else (None, 0)
            if source != previous:
                faults.append(f"chain {index}: the output buffer {keep} is not driven by {previous[0]}")
            mux, inversions = netlist.source(out_pad["instance"], "c2p")
            routes = {}
            if mux is not None and "mux2" in layout.components[mux[0]]["master"]:
                routes = dict(netlist.source(mux[0], pin) for pin in netlist.inputs(mux[0]))
            if previous not in routes:
                faults.append(f"chain {index}: the scan output pad {out_pad['instance']} is not reached "
                              f"from {previous[0]} through {keep} and a test mux")
            inverted += inversions + routes.get(previous, 0)
        flops = sum(1 for row in rows if row["kind"] == "flop")
        falling = sum(1 for row in rows if row["kind"] == "flop" and row["edge"] == "fall")
        lockups = [row for row in rows if row["kind"] == "lockup"]
        summary.append({"chain": index, "in": scan_in, "in_pad": in_pad, "out": scan_out, "out_pad": out_pad,
                        "flops": flops, "falling": falling, "lockups": lockups,
                        "cycles": expected_latency(rows), "inverted": inverted % 2})
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults[:20]))
        return 1

    # DESCRIPTION
    period = mode["period"]
    longest = max(chain["cycles"] for chain in summary)
    lines = [
        "SCAN DESCRIPTION fsr_chip",
        "",
        "SETTINGS",
        f"test_mode    {mode['test_mode']} for the whole test",
        "scan_en      1 to shift, 0 for one clk_core cycle to capture",
        "rst_n        low for at least one clk_core cycle after test_mode rises, then high; "
        "in test mode it resets every register directly",
        "genlock_clk, spi_sclk, spi_cs_n, spi_mosi  held; test mode takes every register clock from clk_core",
        "",
        "CLOCK",
        f"clk_core     {period:g} ns ({1000.0 / period:g} MHz), rising edge at 0, falling edge at {period / 2:g} ns",
        f"inputs       scan inputs and scan_en settle within {mode['input_delay']:g} ns after the rising edge",
        f"outputs      scan outputs are valid {mode['output_delay']:g} ns before the next rising edge",
        "",
        "CHAINS",
        "Pad numbers are those of the pad list. Cycles are the clk_core cycles from a bit at the scan input "
        "to the same bit at the scan output strobe. Falling-edge flops take half a cycle, and lockup latches "
        "hold data for half a cycle where the chain changes clock branch. An inverted chain gives each bit "
        "out complemented.",
        "",
        "chain  scan_in        pad  scan_out       pad  flops  falling  lockups  cycles  inverted",
    ]
    for chain in summary:
        lines.append(f"{chain['chain']:5d}  {chain['in']:<13}  {chain['in_pad']['number']:>3}  "
                     f"{chain['out']:<13}  {chain['out_pad']['number']:>3}  {chain['flops']:5d}  "
                     f"{chain['falling']:7d}  {len(chain['lockups']):7d}  {chain['cycles']:6d}  "
                     f"{'yes' if chain['inverted'] else 'no':>8}")
    lines += ["", "LOCKUP LATCHES", "chain  position  latch                 after the flops on"]
    for chain in summary:
        for row in chain["lockups"]:
            edge = {"rise": "rising", "fall": "falling"}[row["edge"]]
            lines.append(f"{chain['chain']:5d}  {row['position']:>8}  {row['element']:<20}  "
                         f"{edge} edge of {row['branch']}")
    lines += [
        "",
        "SHIFT SEQUENCE",
        f"1. Set test_mode to {mode['test_mode']} and scan_en to 1 with clk_core low. Pulse rst_n low for "
        "one clk_core cycle or more.",
        "2. Load: in each clk_core cycle, apply the next bit of every chain to its scan input after the "
        f"rising edge, within {mode['input_delay']:g} ns. All chains shift together for {longest} cycles, the "
        "longest chain's count, and a shorter chain takes filler bits first.",
        "3. Capture: set scan_en to 0 for one clk_core cycle and set it back to 1 before the next rising edge.",
        f"4. Unload: strobe every scan output {mode['output_delay']:g} ns or less before each rising edge "
        f"while the next pattern loads, for {longest} cycles.",
        "The SDRAM sees no valid command in test mode and must be initialized again after the next reset.",
        "",
        "ELEMENTS",
        "chain  position  kind    edge  element",
    ]
    for index, rows in sorted(chains.items()):
        for row in rows:
            lines.append(f"{index:5d}  {row['position']:>8}  {row['kind']:<6}  {row['edge']:<4}  {row['element']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan description: {len(summary)} chains, {sum(chain['flops'] for chain in summary)} flops, "
          f"{sum(len(chain['lockups']) for chain in summary)} lockup latches, longest {longest} cycles, "
          f"each traced in the layout, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
