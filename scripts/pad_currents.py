#!/usr/bin/env python3
"""Current that each core supply pad feeds into the grid, from the static drop
analysis's current tables (NET.current.csv, in amperes, one row for each
resistor of the solved grid).

A pad's current is the sum of the currents in the resistors that leave its
bond pad's outline: one node inside the box, the other outside. The sum over
a net's pads is the current that the net draws on the workload. A bond pad
that no resistor leaves, or a table that does not parse, fails the report.

Beside it, from the voltage table of the same net (NET.voltage.csv), the
worst drop at each SRAM's supply pins: the highest node of VDD, or the lowest
of VSS, is the ideal supply at the pads.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

from lef_sizes import macro_sizes

# Core supply pads of each net, as the pad ring places them. The PHY's
# analog nets are fed at its pins in the drop analysis, not at their pads.
PADS = {"VDD": r"u_pad_vdd_\w+$", "VSS": r"u_pad_vss_\w+$"}
BOND_PAD = "bondpad_70x70"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def bond_pad_size(lef_files):
    size = macro_sizes(lef_files).get(BOND_PAD)
    if size is None:
        sys.exit(f"pad_currents: no SIZE for {BOND_PAD} in the LEF files")
    return size


def bond_pads(def_file, size):
    units = 1000.0
    boxes = {}
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        match = re.match(r"\s*- IO_BOND_(\S+) " + BOND_PAD + r" \+ FIXED \( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            boxes[match.group(1)] = (x, y, x + size[0], y + size[1])
    return boxes


def srams(def_file):
    names = []
    for line in open(def_file):
        match = re.match(r"\s*- (\S+) " + SRAM + r" ", line)
        if match:
            names.append(match.group(1).replace("\\", ""))
    return names


def sram_drops(path, net, names, faults):
    """Worst drop at each SRAM's pins, in volts, from a voltage table."""
    if not path.is_file():
        faults.append(f"no voltage table {path}")
        return {}
    volts = []
    pins = {}
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            faults.append(f"{path}: unexpected header {header}")
            return {}
        for row in reader:
            if len(row) != 6:
                faults.append(f"{path}: unparsed row {row}")
                return {}
            value = float(row[5])
            volts.append(value)
            instance = row[0].replace("\\", "")
            if instance in names:
                pins.setdefault((instance, row[1]), []).append(value)
    if not volts:
        faults.append(f"{path}: no rows")
        return {}
    ideal = max(volts) if net == "VDD" else min(volts)
    drops = {}
    for (instance, terminal), values in pins.items():
        drops[(instance, terminal)] = max(abs(ideal - value) for value in values)
    for instance in names:
        if not any(key[0] == instance for key in drops):
            faults.append(f"{path}: no pin of {instance}")
    return drops


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--currents", nargs="+", required=True, help="NET.current.csv of each supply net")
    args = parser.parse_args()

    boxes = bond_pads(args.def_file, bond_pad_size(args.lef))
    memories = srams(args.def_file)
    faults = []
    if not memories:
        faults.append(f"no {SRAM} in the DEF")
    for path in map(Path, args.currents):
        net = path.name.removesuffix(".current.csv")
        if not path.is_file():
            faults.append(f"no current table {path}")
            continue
        if net not in PADS:
            faults.append(f"no pads listed for net {net}")
            continue
        pads = {name: box for name, box in boxes.items() if re.match(PADS[net], name)}
        if not pads:
            faults.append(f"no bond pad of {net} in the DEF")
            continue
        fed = dict.fromkeys(pads, 0.0)
        crossing = dict.fromkeys(pads, 0)
        rows = 0
        with open(path) as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1] != "Current":
                faults.append(f"{path}: unexpected header {header}")
                continue
            for row in reader:
                if len(row) != 7:
                    faults.append(f"{path}: unparsed row {row}")
                    break
                rows += 1
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                for name, box in pads.items():
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        fed[name] += abs(float(row[6]))
                        crossing[name] += 1
        if rows == 0:
            faults.append(f"{path}: no rows")
            continue
        total = sum(fed.values())
        print(f"{net}: {total * 1e3:.2f} mA from {len(pads)} pads ({rows:,d} resistors read)")
        for name in sorted(pads):
            if crossing[name] == 0:
                faults.append(f"{net}: no resistor leaves the bond pad of {name}")
            print(f"  {name:<16} {fed[name] * 1e3:7.2f} mA  {100 * fed[name] / total if total else 0:5.1f}%"
                  f"  over {crossing[name]} resistors")
        drops = sram_drops(path.with_name(f"{net}.voltage.csv"), net, set(memories), faults)
        if drops:
            (instance, terminal), drop = max(drops.items(), key=lambda item: item[1])
            print(f"  worst SRAM supply pin: {drop * 1e3:.2f} mV at {instance} {terminal}"
                  f" ({len(drops)} pins of {len(memories)} SRAMs)")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
