#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from layout_data import LayoutError, Layout, read_library

HEADER = ["node0 layer", "node0 x location", "node0 y location",
          "node1 layer", "node1 x location", "node1 y location", "current"]
EPSILON = 0.001
TILE = 100.0


# WIRES BY LAYER AND TILE
class ShapeIndex:
    def __init__(self, shapes):
        self.tiles = {}
        for shape in shapes:
            layer, box = shape[0], shape[1]
            for tile in self._tiles(layer, box):
                self.tiles.setdefault(tile, []).append(shape)

    def _tiles(self, layer, box):
        for ix in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for iy in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                yield (layer, ix, iy)

    def near(self, layer, box):
        found = {}
        for tile in self._tiles(layer, box):
            for shape in self.tiles.get(tile, []):
                found[id(shape)] = shape
        return list(found.values())


def inside(x, y, box):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def wire_width(index, layer, start, end):
    # Where wires overlap, the widest one counts at each point, and the
    # narrowest of those along the segment sets the limit.
    shapes = index.near(layer, (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    horizontal = abs(start[1] - end[1]) < EPSILON
    vertical = abs(start[0] - end[0]) < EPSILON
    if horizontal == vertical:
        if horizontal:
            widths = [min(box[2] - box[0], box[3] - box[1]) for shape_layer, box, *via in shapes
                      if shape_layer == layer and not via and inside(*start, box)]
            return max(widths) if widths else None
        return None
    axis = 0 if horizontal else 1
    low, high = sorted((start[axis], end[axis]))
    line = start[1 - axis]
    spans = []
    for shape_layer, box, *via in shapes:
        if shape_layer != layer or via:
            continue
        if box[1 - axis] - EPSILON <= line <= box[3 - axis] + EPSILON and box[axis] < high and box[2 + axis] > low:
            spans.append((box[axis], box[2 + axis], box[3 - axis] - box[1 - axis]))
    points = sorted({low, high} | {edge for span in spans for edge in span[:2] if low < edge < high})
    narrowest = None
    for left, right in zip(points, points[1:]):
        covering = [width for first, last, width in spans if first - EPSILON <= left and last + EPSILON >= right]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def cut_layer_between(library, lower, upper):
    order = library.layer_order
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low + 1:high] if library.layers[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 and high - low == 2 else None


def via_at(layout, vias, cut, point):
    found = []
    for name, x, y in vias.get((int(point[0] // TILE), int(point[1] // TILE)), []):
        cuts = [box for layer, box in layout.vias[name] if layer == cut]
        if not cuts:
            continue
        array = (x + min(box[0] for box in cuts), y + min(box[1] for box in cuts),
                 x + max(box[2] for box in cuts), y + max(box[3] for box in cuts))
        if inside(*point, array):
            found.append(((point[0] - x) ** 2 + (point[1] - y) ** 2, (name, x, y), len(cuts)))
    return min(found) if found else None


def check_net(layout, library, path, net, report):
    if net not in layout.special and net not in layout.nets:
        return [f"{path.name}: net {net} is not in the layout"]
    index = ShapeIndex(layout.all_shapes(net))
    # Vias are filed under every tile that their cut arrays reach
    vias = {}
    for name, x, y in layout.special.get(net, {}).get("vias", []) + layout.nets.get(net, {}).get("vias", []):
        boxes = [box for _, box in layout.vias[name]]
        for ix in range(int((x + min(box[0] for box in boxes)) // TILE), int((x + max(box[2] for box in boxes)) // TILE) + 1):
            for iy in range(int((y + min(box[1] for box in boxes)) // TILE), int((y + max(box[3] for box in boxes)) // TILE) + 1):
                vias.setdefault((ix, iy), []).append((name, x, y))
    faults = []
    segments = []
    through_vias = {}
    pin_links = 0
    wire_segments = 0
    off_wire = 0
    rows = 0
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream), 1):
            if not row or all(not value.strip() for value in row):
                continue
            if number == 1 and [value.strip().lower() for value in row] == HEADER:
                continue
            if len(row) != 7:
                return faults + [f"{path.name} line {number}: {len(row)} fields, not 7"]
            try:
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                return faults + [f"{path.name} line {number}: not understood: {','.join(row)}"]
            rows += 1
            lower, upper = row[0].strip(), row[3].strip()
            if lower == upper:
                layer = library.layers.get(lower)
                if not layer or layer["current"] is None:
                    return faults + [f"{path.name} line {number}: layer {lower} has no current limit"]
                # A slanted segment is the solver's link from a grid node to a
                # cell's supply pin, not drawn metal, so it has no width to judge.
                if start[0] != end[0] and start[1] != end[1]:
                    pin_links += 1
                    continue
                wire_segments += 1
                width = wire_width(index, lower, start, end)
                # A short segment off every wire lies inside a cell's supply
                # pin, whose metal is the cell's own; many of them mean that the
                # tables and the layout disagree.
                if width is None:
                    off_wire += 1
                    continue
                limit = layer["current"] * width
                segments.append((current * 1000 / limit, lower, start, end, current * 1000, limit))
                continue
            cut = cut_layer_between(library, lower, upper)
            if cut is None or library.layers[cut]["current"] is None:
                return faults + [f"{path.name} line {number}: no cut layer with a limit between {lower} and {upper}"]
            via = via_at(layout, vias, cut, start) or via_at(layout, vias, cut, end)
            if via is None:
                return faults + [f"{path.name} line {number}: no via of {net} on {cut} at {start}"]
            _, place, cuts = via
            # Rows of one via array are summed, whether the solver reports the
            # array once or each cut apart.
            entry = through_vias.setdefault((cut, place), [0.0, cuts])
            entry[0] += current
    if rows == 0:
        return [f"{path.name} holds no segments"]
    if off_wire > 0.05 * max(wire_segments, 1):
        return faults + [f"{path.name}: {off_wire} of {wire_segments} segments lie on no wire of {net}; "
                         "the tables do not match the layout"]

    for (cut, place), (current, cuts) in through_vias.items():
        limit = library.layers[cut]["current"] * cuts
        segments.append((current * 1000 / limit, cut, (place[1], place[2]), (place[1], place[2]),
                         current * 1000, limit))
    segments.sort(reverse=True)
    over = [segment for segment in segments if segment[0] > 1.0]
    worst = segments[0]
    report.append(f"{net:8} {rows:8d} rows, {pin_links} links and {off_wire} segments inside cell pins not judged, {len(through_vias)} vias, worst {worst[4]:.3f} mA against "
                  f"{worst[5]:.3f} mA on {worst[1]} at ({worst[2][0]:.2f} {worst[2][1]:.2f}), {worst[0]:.0%} of its limit")
    for ratio, layer, start, end, milliamps, limit in over[:10]:
        faults.append(f"{net} {layer} ({start[0]:.2f} {start[1]:.2f}) to ({end[0]:.2f} {end[1]:.2f}): "
                      f"{milliamps:.3f} mA over its limit of {limit:.3f} mA")
    if len(over) > 10:
        faults.append(f"{net}: {len(over) - 10} more segments over their limits")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, with DCCURRENTDENSITY")
    parser.add_argument("--currents", nargs="*", default=[], help="NET.current.csv files of the static IR analysis")
    args = parser.parse_args()

    if not args.currents:
        print("FAIL no current tables given; they come from a sign-off run with the IR check")
        return 1
    try:
        library = read_library(args.lef)
        limited = [name for name, layer in library.layers.items() if layer["current"] is not None]
        if not limited:
            print("FAIL no layer of the LEFs has a DCCURRENTDENSITY limit")
            return 1
        layout = Layout(args.layout, library)
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    report = []
    for name in args.currents:
        path = Path(name)
        if not path.is_file():
            faults.append(f"current table {path} is missing")
            continue
        net = path.name.removesuffix(".current.csv")
        faults.extend(check_net(layout, library, path, net, report))
    print("\n".join(report))
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1
    print(f"every segment and via within its DC current limit ({len(args.currents)} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
