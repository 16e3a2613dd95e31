#!/usr/bin/env python3
import argparse
import csv
import math
import sys
import time
from pathlib import Path

from layout_data import LayoutError, Layout, place_box, read_library

HEADER = ["node0 layer", "node0 x location", "node0 y location",
          "node1 layer", "node1 x location", "node1 y location", "current"]
EPSILON = 0.001
TILE = 20.0
# The solver places a via's nodes on its own mesh, up to a node pitch of
# the top metals away from the cuts that they stand for.
VIA_REACH = 5.0
UNMATCHED_SHARE = 0.001


# SHAPES BY LAYER AND TILE
class BoxIndex:
    def __init__(self):
        self.tiles = {}

    def add(self, layer, box, item):
        for ix in range(math.floor(box[0] / TILE), math.floor(box[2] / TILE) + 1):
            for iy in range(math.floor(box[1] / TILE), math.floor(box[3] / TILE) + 1):
                self.tiles.setdefault((layer, ix, iy), []).append((box, item))

    def at(self, layer, x, y, reach=EPSILON):
        found = []
        for box, item in self.tiles.get((layer, math.floor(x / TILE), math.floor(y / TILE)), []):
            if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                found.append((box, item))
        return found


def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


def cut_layer_between(library, lower, upper):
    order = library.layer_order
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low + 1:high] if library.layers[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 and high - low == 2 else None


def union_width(metal, layer, start, end):
    # Where drawn shapes overlap, the widest one counts at each point, and the
    # narrowest of those along the segment sets the limit.
    horizontal = abs(start[1] - end[1]) < EPSILON
    vertical = abs(start[0] - end[0]) < EPSILON
    if horizontal == vertical:
        return None
    axis = 0 if horizontal else 1
    low, high = sorted((start[axis], end[axis]))
    line = start[1 - axis]
    spans = {}
    for point in (start, end, ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)):
        for box, _ in metal.at(layer, *point):
            spans[box] = (box[axis], box[2 + axis], width_of(box))
    for ix in range(math.floor(low / TILE), math.floor(high / TILE) + 1):
        tile = (layer, ix, math.floor(line / TILE)) if horizontal else (layer, math.floor(line / TILE), ix)
        for box, _ in metal.tiles.get(tile, []):
            if box[1 - axis] - EPSILON <= line <= box[3 - axis] + EPSILON and box[axis] < high and box[2 + axis] > low:
                spans[box] = (box[axis], box[2 + axis], width_of(box))
    points = sorted({low, high} | {edge for span in spans.values() for edge in span[:2] if low < edge < high})
    narrowest = None
    for left, right in zip(points, points[1:]):
        covering = [width for first, last, width in spans.values() if first - EPSILON <= left and last + EPSILON >= right]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


# LAYOUT OF ONE NET
class NetLayout:
    def __init__(self, layout, library, net, cells):
        self.metal = BoxIndex()
        self.cuts = BoxIndex()
        self.arrays = []
        routing = {name for name, layer in library.layers.items() if layer["type"] == "ROUTING"}
        special = layout.special.get(net, {"shapes": [], "vias": [], "connections": []})
        regular = layout.nets.get(net, {"shapes": [], "vias": [], "connections": []})
        for layer, box, *_ in special["shapes"] + regular["shapes"]:
            if layer in routing:
                self.metal.add(layer, box, None)
        # The drop analysis turns the net's pins into wires and feeds the net there
        for pin in layout.pins.values():
            if pin["net"] == net:
                for layer, box in pin["shapes"]:
                    self.metal.add(layer, box, None)
        for name, x, y in special["vias"] + regular["vias"]:
            for cut in {layer for layer, _ in layout.vias[name] if layer not in routing}:
                centres = [(x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2)
                           for layer, box in layout.vias[name] if layer == cut]
                span = (min(px for px, _ in centres), min(py for _, py in centres),
                        max(px for px, _ in centres), max(py for _, py in centres))
                array = {"cut": cut, "name": name, "at": (x, y), "centres": centres, "span": span, "rows": []}
                self.arrays.append(array)
                self.cuts.add(cut, (span[0] - VIA_REACH, span[1] - VIA_REACH, span[2] + VIA_REACH, span[3] + VIA_REACH), array)
        self.cells = cells
        self.pin_names = {pin for component, pin in special["connections"] + regular["connections"] if component == "*"}
        self.own_pins = {(component, pin) for component, pin in special["connections"] + regular["connections"]
                         if component != "*"}

    def in_cell_pin(self, layer, x, y):
        for _, component in self.cells.index.at(layer, x, y):
            for pin_layer, box in self.cells.supply_shapes(component, self):
                if pin_layer == layer and box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON:
                    return True
        return False

    def via_for(self, cut, start, end):
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        found = {}
        for point in (middle, start, end):
            for _, array in self.cuts.at(cut, *point):
                found[id(array)] = array
        best = None
        for array in found.values():
            span = array["span"]
            outside = min(math.hypot(max(span[0] - x, 0.0, x - span[2]), max(span[1] - y, 0.0, y - span[3]))
                          for x, y in (middle, start, end))
            centre = math.hypot(middle[0] - (span[0] + span[2]) / 2, middle[1] - (span[1] + span[3]) / 2)
            if best is None or (outside, centre) < best[0]:
                best = ((outside, centre), array)
        return best[1] if best else None


# PLACED CELLS AND THEIR SUPPLY PINS
class Cells:
    def __init__(self, layout, library):
        self.layout = layout
        self.index = BoxIndex()
        self.shapes = {}
        layers = {}
        for name, master in library.masters.items():
            layers[name] = {layer for shapes in master["pins"].values() for layer, _ in shapes}
        for name, component in layout.components.items():
            master = library.masters.get(component["master"])
            if not component["placed"] or master is None:
                continue
            width, height = master["size"]
            box = place_box((0.0, 0.0, width, height), component["x"], component["y"], component["orient"], width, height)
            for layer in layers[component["master"]]:
                self.index.add(layer, box, name)

    def supply_shapes(self, component, net):
        key = (component, id(net))
        if key not in self.shapes:
            master = self.layout.master(component)
            self.shapes[key] = [shape for pin in master["pins"]
                                if pin in net.pin_names or (component, pin) in net.own_pins
                                for shape in self.layout.pin_shapes(component, pin)]
        return self.shapes[key]


# ONE CURRENT TABLE
def read_rows(path):
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream), 1):
            if not row or all(not value.strip() for value in row):
                continue
            if number == 1 and [value.strip().lower() for value in row] == HEADER:
                continue
            if len(row) != 7:
                raise LayoutError(f"{path.name} line {number}: {len(row)} fields, not 7")
            try:
                yield (number, row[0].strip(), float(row[1]), float(row[2]),
                       row[3].strip(), float(row[4]), float(row[5]), abs(float(row[6])))
            except ValueError:
                raise LayoutError(f"{path.name} line {number}: not understood: {','.join(row)}") from None


def check_net(layout, library, cells, path, net, results):
    if net not in layout.special and net not in layout.nets:
        return [f"{path.name}: net {net} is not in the layout"]
    grid = NetLayout(layout, library, net, cells)
    faults = []
    counts = {"rows": 0, "wires": 0, "vias": 0, "cells": 0, "unmatched": 0}
    unmatched = []
    carried = {}
    worst = {}
    over = []

    def judge(layer, ratio, milliamps, limit, where):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, milliamps, limit, where)
        if ratio > 1.0:
            over.append((ratio, layer, milliamps, limit, where))

    for number, lower, x0, y0, upper, x1, y1, current in read_rows(path):
        counts["rows"] += 1
        if lower != upper:
            cut = cut_layer_between(library, lower, upper)
            if cut is None or library.layers[cut]["current"] is None:
                raise LayoutError(f"{path.name} line {number}: no cut layer with a limit between {lower} and {upper}")
            array = grid.via_for(cut, (x0, y0), (x1, y1))
            if array is None and grid.in_cell_pin(lower, x0, y0) and grid.in_cell_pin(upper, x1, y1):
                counts["cells"] += 1
                continue
            if array is None:
                counts["unmatched"] += 1
                unmatched.append((current, f"{lower}-{upper} ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f})",
                                  library.layers[cut]["current"]))
                continue
            counts["vias"] += 1
            array["rows"].append((((x0 + x1) / 2, (y0 + y1) / 2), current))
            continue

        layer = library.layers.get(lower)
        if not layer or layer["current"] is None:
            raise LayoutError(f"{path.name} line {number}: layer {lower} has no current limit")
        start_shapes = {box for box, _ in grid.metal.at(lower, x0, y0)}
        end_shapes = {box for box, _ in grid.metal.at(lower, x1, y1)}
        common = start_shapes & end_shapes
        if common:
            box = max(common, key=lambda box: (width_of(box), (box[2] - box[0]) * (box[3] - box[1])))
            counts["wires"] += 1
            carried.setdefault((lower, box), []).append((x0, y0, x1, y1, current))
            continue
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if start_shapes and end_shapes:
            width = union_width(grid.metal, lower, (x0, y0), (x1, y1))
            if width is None and not grid.metal.at(lower, *middle) and grid.in_cell_pin(lower, *middle):
                counts["cells"] += 1
                continue
            if width is None:
                # Two shapes that meet at a corner or across a slant: the
                # narrower of the two widest sets the limit.
                width = min(max(width_of(box) for box in start_shapes), max(width_of(box) for box in end_shapes))
            counts["wires"] += 1
            limit = layer["current"] * width
            judge(lower, current * 1000 / limit, current * 1000, limit, ((x0, y0), (x1, y1)))
            continue
        # A link from a grid node into a cell's supply pin, or a piece of that
        # pin, is the cell's own metal and is not judged here.
        if ((start_shapes or grid.in_cell_pin(lower, x0, y0)) and (end_shapes or grid.in_cell_pin(lower, x1, y1))):
            counts["cells"] += 1
            continue
        counts["unmatched"] += 1
        unmatched.append((current, f"{lower} ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f})",
                          layer["current"] * layer["width"]))

    # Wires: parallel node chains in one shape share its width, so the
    # currents of all segments that cross one section of the shape are added.
    for (layer, box), segments in carried.items():
        width = width_of(box)
        limit = library.layers[layer]["current"] * width
        axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        events = []
        for x0, y0, x1, y1, current in segments:
            low, high = sorted(((x0, y0)[axis], (x1, y1)[axis]))
            if high - low < EPSILON:
                judge(layer, current * 1000 / limit, current * 1000, limit, ((x0, y0), (x1, y1)))
                continue
            events.append((low, 1, current, (x0, y0, x1, y1)))
            events.append((high, -1, current, (x0, y0, x1, y1)))
        events.sort(key=lambda event: (event[0], event[1]))
        total = 0.0
        for position, step, current, segment in events:
            total += step * current
            if step > 0:
                judge(layer, total * 1000 / limit, total * 1000, limit,
                      ((segment[0], segment[1]), (segment[2], segment[3])))

    # Vias: each row of the solver stands for the cuts nearest to it.
    # The kit's LEF gives cut limits in mA per cut, as its process
    # specification does, although LEF defines them per square micron.
    arrays = 0
    for array in grid.arrays:
        if not array["rows"]:
            continue
        arrays += 1
        cut = array["cut"]
        limit = library.layers[cut]["current"]
        shares = [0] * len(array["rows"])
        for cx, cy in array["centres"]:
            nearest = min(range(len(array["rows"])),
                          key=lambda index: (array["rows"][index][0][0] - cx) ** 2 + (array["rows"][index][0][1] - cy) ** 2)
            shares[nearest] += 1
        for (middle, current), cuts in zip(array["rows"], shares):
            per_cut = current * 1000 / max(cuts, 1)
            judge(cut, per_cut / limit, per_cut, limit, (middle, f"{array['name']} at ({array['at'][0]:.2f} {array['at'][1]:.2f})"))

    if counts["rows"] == 0:
        return [f"{path.name} holds no segments"]
    results.append((net, counts, arrays, worst, unmatched))
    unmatched.sort(reverse=True, key=lambda entry: entry[0] * 1000 - entry[2])
    if counts["unmatched"] > UNMATCHED_SHARE * counts["rows"]:
        faults.append(f"{net}: {counts['unmatched']} of {counts['rows']} rows match no wire, via or cell pin of the "
                      f"layout (at most {UNMATCHED_SHARE:.1%} allowed)")
    # A row that matches nothing passes only if a single cut or a wire of
    # the layer's minimum width could carry it.
    heavy = [(current, where, smallest) for current, where, smallest in unmatched if current * 1000 > smallest]
    for current, where, smallest in heavy[:5]:
        faults.append(f"{net}: unmatched row {where} carries {current * 1000:.4f} mA, more than the "
                      f"{smallest:.4f} mA of a minimum wire or a single cut")
    if len(heavy) > 5:
        faults.append(f"{net}: {len(heavy) - 5} more unmatched rows above that")
    over.sort(reverse=True)
    for ratio, layer, milliamps, limit, where in over[:10]:
        faults.append(f"{net} {layer} {place(where)}: {milliamps:.4f} mA over its limit of {limit:.4f} mA")
    if len(over) > 10:
        faults.append(f"{net}: {len(over) - 10} more segments over their limits")
    return faults


def place(where):
    first, second = where
    if isinstance(second, str):
        return f"{second} row at ({first[0]:.2f} {first[1]:.2f})"
    return f"({first[0]:.2f} {first[1]:.2f}) to ({second[0]:.2f} {second[1]:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout that the drop analysis read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with DCCURRENTDENSITY, and the cell LEFs")
    parser.add_argument("--currents", nargs="*", default=[], help="NET.current.csv files of the static IR analysis")
    parser.add_argument("--unmatched", help="file to list the rows that match nothing in the layout")
    args = parser.parse_args()

    started = time.time()
    if not args.currents:
        print("FAIL no current tables given; they come from a sign-off run with the IR check")
        return 1
    faults = []
    results = []
    try:
        library = read_library(args.lef)
        if not any(layer["current"] is not None for layer in library.layers.values()):
            print("FAIL no layer of the LEFs has a DCCURRENTDENSITY limit")
            return 1
        layout = Layout(args.layout, library, wires="special")
        cells = Cells(layout, library)
        for name in args.currents:
            path = Path(name)
            if not path.is_file():
                faults.append(f"current table {path} is missing")
                continue
            net = path.name.removesuffix(".current.csv")
            faults.extend(check_net(layout, library, cells, path, net, results))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    # REPORT
    print("DC average limits of the technology LEF, which names no temperature: "
          "routing layers in mA per um of width, cut layers in mA per cut")
    for net, counts, arrays, worst, unmatched in results:
        print(f"{net}: {counts['rows']} rows, {counts['wires']} wire segments, {counts['vias']} via rows in {arrays} arrays, "
              f"{counts['cells']} in cell pins (not judged), {counts['unmatched']} unmatched")
        print(f"  {'layer':10} {'worst mA':>10} {'limit mA':>10} {'use':>7} {'margin':>8}  where")
        for layer in library.layer_order:
            if layer in worst:
                ratio, milliamps, limit, where = worst[layer]
                # A current that rounds to nothing in the table has no margin worth printing
                margin = f"{1 / ratio:.1f}x" if milliamps >= 5e-5 else "-"
                print(f"  {layer:10} {milliamps:10.4f} {limit:10.4f} {ratio:7.1%} {margin:>8}  {place(where)}")
    if args.unmatched:
        with open(args.unmatched, "w") as stream:
            for net, counts, arrays, worst, unmatched in results:
                stream.writelines(f"{net} {current * 1000:.6f} mA {where}\n" for current, where, _ in unmatched)
    print(f"run time {time.time() - started:.0f} s")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print(f"every wire and via within its DC current limit ({len(args.currents)} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
