import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_views as views

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def expand(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# LEF
def read_lef(path):
    pins, rectangles, size = {}, {}, None
    current, layer = None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = None
            rectangles[current] = []
        elif current and words[0] == "DIRECTION":
            pins[current] = words[1].lower()
        elif current and words[0] == "LAYER":
            layer = words[1]
        elif current and words[0] == "RECT":
            rectangles[current].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
    return pins, rectangles, size


# LIBERTY
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        high = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        low = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        types[name] = (high, low)

    pins = {}
    tokens = re.finditer(r"\b(pg_pin|pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{|\{|\}|\bdirection\s*:\s*(\w+)|\bbus_type\s*:\s*(\w+)", text)
    stack = []
    for token in tokens:
        kind, name, direction, bus_type = token.groups()
        if kind:
            stack.append({"kind": kind, "name": name, "direction": None, "type": None})
        elif token.group(0) == "{":
            stack.append(None)
        elif token.group(0) == "}":
            group = stack.pop() if stack else None
            if not group:
                continue
            if group["kind"] == "pg_pin":
                pins[group["name"]] = "inout"
            elif group["kind"] == "bus":
                high, low = types[group["type"]]
                for bit in expand(group["name"], high, low):
                    pins[bit] = group["direction"]
            elif not any(item and item["kind"] == "bus" for item in stack):
                pins[group["name"]] = group["direction"]
        else:
            open_groups = [item for item in stack if item]
            if open_groups and direction:
                open_groups[-1]["direction"] = open_groups[-1]["direction"] or direction
            if open_groups and bus_type:
                open_groups[-1]["type"] = bus_type
    return pins


# STUB
def read_stub(path, module):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\b[^(]*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {module} in {path}")
    pins = {}
    direction, vector = None, None
    for item in header.group(1).split(","):
        words = item.split()
        if not words:
            continue
        declared = words[0] in ("input", "output", "inout")
        if declared:
            direction = words[0]
            words = words[1:]
        while words and words[0] in ("wire", "logic", "reg", "tri", "var", "signed"):
            words = words[1:]
        match = re.match(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", " ".join(words))
        if not match or direction is None:
            raise ValueError(f"cannot read port '{item.strip()}' in {path}")
        if match.group(1) is not None:
            vector = (int(match.group(1)), int(match.group(2)))
        elif declared:
            vector = None
        name = match.group(3)
        if vector:
            for bit in expand(name, *vector):
                pins[bit] = direction
        else:
            pins[name] = direction
    return pins


# LAYOUT
def read_gds(path, module):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(module)
    if top is None:
        raise ValueError(f"no cell {module} in {path}")
    unit = layout.dbu
    shapes = {}
    for layer, number in GDS_LAYERS.items():
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        pins = db.Region(top.begin_shapes_rec(layout.layer(number, 2)))
        labels = top.begin_shapes_rec(layout.layer(number, 25))
        while not labels.at_end():
            shape = labels.shape()
            if shape.is_text():
                text = shape.text.transformed(labels.trans())
                point = db.Point(text.x, text.y)
                for polygon in pins.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).each():
                    box = polygon.bbox()
                    rectangle = tuple(round(value * unit, 3) for value in (box.left, box.bottom, box.right, box.top))
                    covered = (db.Region(box) - drawn).is_empty()
                    shapes.setdefault(text.string, []).append((layer, rectangle, covered))
            labels.next()
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 4))).bbox()
    size = (round(boundary.width() * unit, 3), round(boundary.height() * unit, 3))
    return shapes, size


def compare(reference_name, reference, other_name, other):
    faults = []
    for pin in sorted(set(reference) | set(other)):
        if pin not in other:
            faults.append(f"{pin}: in {reference_name}, missing in {other_name}")
        elif pin not in reference:
            faults.append(f"{pin}: in {other_name}, missing in {reference_name}")
        elif reference[pin] != other[pin]:
            faults.append(f"{pin}: {reference[pin]} in {reference_name}, {other[pin]} in {other_name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stub")
    parser.add_argument("--gds")
    arguments = parser.parse_args()

    lef_pins, lef_rectangles, lef_size = read_lef(arguments.lef)
    faults = []

    if arguments.stub and Path(arguments.stub).exists():
        reference_name, reference = arguments.stub, read_stub(arguments.stub, views.MACRO)
    else:
        print(f"{arguments.stub or 'no stub'} not found, checking against the fixed pin list")
        reference_name = "the fixed pin list"
        reference = {pin["name"]: pin["direction"] for pin in views.pins()}

    faults += compare(reference_name, reference, arguments.lef, lef_pins)
    for liberty in arguments.liberty:
        faults += compare(reference_name, reference, liberty, read_liberty(liberty))

    if arguments.gds:
        gds_shapes, gds_size = read_gds(arguments.gds, views.MACRO)
        if gds_size != lef_size:
            faults.append(f"outline: {lef_size} in {arguments.lef}, {gds_size} in {arguments.gds}")
        for pin in sorted(set(lef_rectangles) | set(gds_shapes)):
            expected = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_rectangles.get(pin, []))
            found = sorted((layer, box) for layer, box, _ in gds_shapes.get(pin, []))
            if expected != found:
                faults.append(f"{pin}: shapes {expected} in {arguments.lef}, {found} in {arguments.gds}")
            if not all(covered for _, _, covered in gds_shapes.get(pin, [])):
                faults.append(f"{pin}: pin shape not covered by drawn metal in {arguments.gds}")

    for fault in faults:
        print(fault)
    checked = len(arguments.liberty) + 1 + (1 if arguments.gds else 0)
    print(f"{len(reference)} pins of {reference_name} against {checked} views: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
