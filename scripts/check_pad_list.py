#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PAIRS = {"I/O pair": {"IOVDD", "IOVSS"}, "core pair": {"VDD", "VSS"}}
DIRECTIONS = {"in": "input", "out": "output", "io": "inout"}
EDGES = ("south", "east", "north", "west")


class TableError(Exception):
    pass


# PAD RING TABLE
def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise TableError(f"no section {title}")
    return match.group(1)


def list_table_rows(text):
    rows = []
    for line in text.splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    return rows


def expand(entry):
    entry = entry.strip().strip("`")
    if entry in PAIRS:
        return [PAIRS[entry], PAIRS[entry]]
    match = re.fullmatch(r"(\w+?)(\w)/(\w)\[(\d+)(?:\.\.(\d+))?\]", entry)
    if match:
        stem, first, second, low, high = match.groups()
        bits = range(int(low), int(high or low) + 1)
        return [{f"{stem}{variant}[{bit}]"} for bit in bits for variant in (first, second)]
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", entry)
    if match:
        name, low, high = match.groups()
        return [{f"{name}[{bit}]"} for bit in range(int(low), int(high) + 1)]
    if re.fullmatch(r"\w+(\[\d+\])?", entry):
        return [{entry}]
    raise TableError(f"pad ring table entry {entry!r} not understood")


def read_ring(text):
    ring = section(text, "Pad ring")
    total = re.match(r"\s*(\d+) pads\.", ring)
    if not total:
        raise TableError("the pad ring section does not open with its pad count")
    edges = {}
    for row in list_table_rows(ring)[1:]:
        if len(row) != 3:
            raise TableError(f"pad ring table row {row} has not three cells")
        edge, pads, count = row
        match = re.fullmatch(r"(west to east|east to west|south to north|north to south): (.*)", pads)
        if not match:
            raise TableError(f"the {edge} row does not start with its direction")
        direction, entries = match.groups()
        slots = [slot for entry in entries.split(",") for slot in expand(entry)]
        edges[edge] = {"reversed": direction in ("east to west", "north to south"), "slots": slots,
                       "count": int(count)}
    return int(total.group(1)), edges


# The digital pins table gives each pin's direction, with buses as name[high:low].
def read_directions(text):
    directions = {}
    for name, low, direction in re.findall(r"^``(\w+)(?:\[\d+:(\d+)\])?``\s+(in|out|io)\s",
                                             section(text, "Digital pins"), re.M):
        directions[name] = DIRECTIONS[direction]
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", required=True)
    parser.add_argument("--interface", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.interface).read_text()
        total, edges = read_ring(text)
        directions = read_directions(text)
    except (TableError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if not Path(args.pads).is_file():
        print(f"FAIL pad list {args.pads} is missing")
        return 1
    with open(args.pads) as stream:
        pads = list(csv.DictReader(stream, delimiter="\t"))

    faults = []
    if len(pads) != total:
        faults.append(f"the pad list has {len(pads)} pads, the table {total}")
    if sorted(set(edges)) != sorted(EDGES):
        faults.append(f"the table has edges {sorted(edges)}")

    # ORDER ALONG EACH EDGE
    for edge, table in edges.items():
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        along = "bond_x_um" if edge in ("south", "north") else "bond_y_um"
        on_edge.sort(key=lambda pad: float(pad[along]), reverse=table["reversed"])
        if len(table["slots"]) != table["count"]:
            faults.append(f"the table's {edge} row lists {len(table['slots'])} pads and counts {table['count']}")
        if len(on_edge) != len(table["slots"]):
            faults.append(f"{edge} edge has {len(on_edge)} pads in the list, {len(table['slots'])} in the table")
        for position, (pad, slot) in enumerate(zip(on_edge, table["slots"]), 1):
            if pad["signal"] not in slot:
                faults.append(f"{edge} edge position {position}: {pad['signal']} ({pad['instance']}), "
                              f"the table has {' or '.join(sorted(slot))}")
            if int(pad["order"]) != position:
                faults.append(f"{pad['instance']} is listed as {edge} pad {pad['order']}, not {position}")

    # NUMBERS
    # Counter-clockwise from the west end of the south edge
    def ring_position(pad):
        x, y = float(pad["bond_x_um"]), float(pad["bond_y_um"])
        return {"south": (0, x), "east": (1, y), "north": (2, -x), "west": (3, -y)}[pad["edge"]]

    for number, pad in enumerate(sorted(pads, key=ring_position), 1):
        if int(pad["number"]) != number:
            faults.append(f"{pad['instance']} is pad {pad['number']}, not {number} counter-clockwise")

    # DIRECTIONS
    for pad in pads:
        name = pad["signal"].split("[")[0]
        if name in directions and pad["direction"] != directions[name]:
            faults.append(f"{pad['signal']} is {pad['direction']} in the layout and {directions[name]} in the pins table")
    unmatched = sorted(set(directions) - {pad["signal"].split("[")[0] for pad in pads})
    if unmatched:
        faults.append(f"pins of the pins table without a pad: {' '.join(unmatched)}")

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    checked = sum(1 for pad in pads if pad["signal"].split("[")[0] in directions)
    print(f"pad list matches the pad ring table: {len(pads)} pads on {len(edges)} edges, "
          f"{checked} directions as in the pins table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
