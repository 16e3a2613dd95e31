#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = [
    ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    ("typical", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
]
CELLS = ["sg13g2_IOPadInOut4mA", "sg13g2_IOPadInOut16mA", "sg13g2_IOPadInOut30mA"]
BOARD_LOAD_PF = 10.0
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")


class LibertyError(Exception):
    pass


# LIBERTY GROUPS
def group_span(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening + 1, position
    raise LibertyError(f"unclosed group at offset {start}")


def group_body(text, start):
    first, last = group_span(text, start)
    return text[first:last]


# Outermost groups of one kind only, so that a pin's own timing groups are not
# taken for those of the cell around it.
def groups(text, kind, name=None):
    label = re.escape(name) if name else "[^)]*?"
    found = []
    end = 0
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?{label}\"?\s*\)\s*\{{", text):
        if match.start() < end:
            continue
        first, end = group_span(text, match.start())
        found.append(text[first:end])
    return found


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def range_top(text, name):
    match = re.search(rf"^\s*{name}\s*\(\s*([-\d.eE]+)\s*,\s*([-\d.eE]+)\s*\)", text, re.M)
    return float(match.group(2)) if match else None


def last_load_index(table, template_loads):
    match = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", table)
    if match:
        return float(match.group(1).split(",")[-1])
    return template_loads


# PAD PIN FIGURES
def template_load_ends(library):
    ends = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", library):
        body = group_body(library, match.start())
        variable = re.search(r"variable_2\s*:\s*(\w+)", body)
        index = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", body)
        if variable and index and variable.group(1) == "total_output_net_capacitance":
            ends[match.group(1)] = float(index.group(1).split(",")[-1])
    return ends


def table_end(arc, names, templates):
    ends = []
    for name in names:
        for match in re.finditer(rf"\b{name}\s*\(\s*(\w+)\s*\)\s*\{{", arc):
            ends.append(last_load_index(group_body(arc, match.start()), templates.get(match.group(1))))
    if not ends or None in ends:
        raise LibertyError(f"no load index in {'/'.join(names)}")
    return min(ends)


def pad_figures(library, cell_name):
    cells = groups(library, "cell", cell_name)
    if len(cells) != 1:
        raise LibertyError(f"{cell_name}: {len(cells)} cell groups")
    pins = groups(cells[0], "pin", "pad")
    if len(pins) != 1:
        raise LibertyError(f"{cell_name}: no pad pin")
    pin = pins[0]
    if attribute(pin, "direction") != "inout":
        raise LibertyError(f"{cell_name}: pad pin is not inout")

    data_arc = enable_arc = None
    for arc in groups(pin, "timing"):
        related = attribute(arc, "related_pin")
        kind = attribute(arc, "timing_type")
        if related == "c2p" and kind == "combinational":
            data_arc = arc
        elif related == "c2p_en" and kind == "three_state_enable":
            enable_arc = arc
    if data_arc is None or enable_arc is None:
        raise LibertyError(f"{cell_name}: missing data or enable arc on the pad pin")

    templates = template_load_ends(library)
    capacitance = float(attribute(pin, "capacitance"))
    largest = max(filter(None, [capacitance, range_top(pin, "rise_capacitance_range"),
                                range_top(pin, "fall_capacitance_range")]))
    ends = [table_end(data_arc, DELAY_TABLES, templates), table_end(data_arc, TRANSITION_TABLES, templates),
            table_end(enable_arc, DELAY_TABLES, templates), table_end(enable_arc, TRANSITION_TABLES, templates)]
    return {
        "capacitance": capacitance,
        "largest": largest,
        "max_capacitance": float(attribute(pin, "max_capacitance")),
        "ends": ends,
        "load": BOARD_LOAD_PF + largest,
    }


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    default_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io/lib")
    parser.add_argument("--lib-dir", default=default_dir)
    args = parser.parse_args()

    header = ["Corner", "Pad cell", "Pin (pF)", "Pin max (pF)", "max_capacitance (pF)",
              "Data delay, slew ends (pF)", "Enable delay, slew ends (pF)", "Board + pin (pF)", "Beyond end"]
    rows = []
    try:
        for corner, file_name in CORNERS:
            with open(os.path.join(args.lib_dir, file_name)) as handle:
                library = handle.read()
            for cell_name in CELLS:
                figures = pad_figures(library, cell_name)
                data_delay, data_slew, enable_delay, enable_slew = figures["ends"]
                table_end_pf = min(figures["ends"])
                rows.append([
                    corner,
                    cell_name.removeprefix("sg13g2_"),
                    f"{figures['capacitance']:.3f}",
                    f"{figures['largest']:.3f}",
                    f"{figures['max_capacitance']:.3f}",
                    f"{data_delay:g}, {data_slew:g}",
                    f"{enable_delay:g}, {enable_slew:g}",
                    f"{figures['load']:.3f}",
                    f"{100 * (figures['load'] / table_end_pf - 1):+.1f}%",
                ])
    except (OSError, LibertyError, ValueError, TypeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
