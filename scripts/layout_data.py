import re
from collections import defaultdict
from pathlib import Path


class LayoutError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


# LEF
class Library:
    def __init__(self):
        self.masters = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}

    def read(self, path):
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            keyword = words[0].upper() if words else ""
            if keyword == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif keyword == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif keyword in ("MACRO", "SITE") and len(words) == 2:
                index = self._macro(lines, index, words[1])
            else:
                index += 1

    def _layer(self, lines, index, name):
        layer = {"type": None, "width": 0.0, "current": None}
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and len(words) >= 3:
                try:
                    layer["current"] = float(words[2])
                except ValueError:
                    raise LayoutError(f"the DC current limit of {name} is a table, which is not read") from None
            index += 1
        if layer["type"] in ("ROUTING", "CUT") and name not in self.layers:
            self.layers[name] = layer
            self.layer_order.append(name)
        return index + 1

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def _macro(self, lines, index, name):
        master = {"class": None, "size": (0.0, 0.0), "pins": defaultdict(list), "directions": {}}
        pin = None
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["CLASS"] and pin is None and master["class"] is None:
                master["class"] = " ".join(words[1:])
            elif words[:1] == ["SIZE"]:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                master["directions"][pin] = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["LAYER"] and pin:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                master["pins"][pin].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 1
        self.masters[name] = master
        return index + 1


def read_library(paths):
    library = Library()
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"LEF {path} is missing")
        library.read(path)
    return library


# PLACEMENT
def place_box(box, x, y, orient, width, height):
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "FE":
            corners.append((height - py, width - px))
        elif orient == "FW":
            corners.append((py, px))
        else:
            raise LayoutError(f"orientation {orient} is not known")
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def pin_point(x, y, orient):
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if orient not in turns:
        raise LayoutError(f"orientation {orient} is not known")
    return turns[orient]


# DEF
class Layout:
    def __init__(self, path, library, wires=True):
        if not Path(path).is_file():
            raise LayoutError(f"DEF {path} is missing")
        self.library = library
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise LayoutError(f"{path} has no units or die area")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units, site)
                     for site, x, y, count, step in
                     re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.vias = dict((name, list(shapes)) for name, shapes in library.vias.items())
        self._read_vias(self._section(text, "VIAS"))
        self.components = {}
        self._read_components(self._section(text, "COMPONENTS"))
        self.special = {}
        for statement in self._section(text, "SPECIALNETS"):
            name, connections, shapes, vias = self._net(statement, True, wires)
            self.special[name] = {"connections": connections, "shapes": shapes, "vias": vias}
        self.pins = {}
        self._read_pins(self._section(text, "PINS"))
        self.nets = {}
        for statement in self._section(text, "NETS"):
            name, connections, shapes, vias = self._net(statement, False, wires is True)
            self.nets[name] = {"connections": connections, "shapes": shapes, "vias": vias}
        if not self.components:
            raise LayoutError(f"{path} has no components")

    def _section(self, text, name):
        body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not body:
            return []
        return [statement.strip() for statement in re.split(r";\s*\n", body.group(1)) if statement.strip()]

    def _read_vias(self, statements):
        for statement in statements:
            words = tokens(statement.rstrip(";"))
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                def numbers(key, count):
                    if key not in words:
                        return [0] * count
                    at = words.index(key)
                    return [int(value) / self.units for value in words[at + 1:at + 1 + count]]
                cut_x, cut_y = numbers("CUTSIZE", 2)
                space_x, space_y = numbers("CUTSPACING", 2)
                bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
                origin_x, origin_y = numbers("ORIGIN", 2)
                bottom_dx, bottom_dy, top_dx, top_dy = numbers("OFFSET", 4)
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    rows, columns = int(words[at + 1]), int(words[at + 2])
                at = words.index("LAYERS")
                bottom, cut, top = words[at + 1:at + 4]
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                array = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
                shapes.append((bottom, (array[0] - bottom_x + bottom_dx, array[1] - bottom_y + bottom_dy,
                                        array[2] + bottom_x + bottom_dx, array[3] + bottom_y + bottom_dy)))
                shapes.append((top, (array[0] - top_x + top_dx, array[1] - top_y + top_dy,
                                     array[2] + top_x + top_dx, array[3] + top_y + top_dy)))
                for row in range(rows):
                    for column in range(columns):
                        x0 = array[0] + column * (cut_x + space_x)
                        y0 = array[1] + row * (cut_y + space_y)
                        shapes.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
            else:
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    x0, y0, x1, y1 = (int(value) / self.units for value in (x0, y0, x1, y1))
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            self.vias[name] = shapes

    def _read_components(self, statements):
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise LayoutError(f"component not understood: {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name.replace("\\", "")] = {
                "master": master,
                "placed": place is not None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }

    def _read_pins(self, statements):
        for statement in statements:
            words = tokens(statement)
            name = words[1].replace("\\", "")
            net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
            shapes = []
            port = []
            for index, word in enumerate(words):
                if word == "PORT" and words[index - 1] == "+":
                    shapes.extend(self._pin_port(port))
                    port = []
                elif word == "LAYER" and words[index - 1] == "+":
                    at = words.index("(", index)
                    x0, y0, x1, y1 = (int(words[at + k]) for k in (1, 2, 5, 6))
                    port.append(("box", words[index + 1], (x0, y0, x1, y1)))
                elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    port.append(("place", int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            shapes.extend(self._pin_port(port))
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else None
            self.pins[name] = {"net": net, "shapes": shapes, "direction": direction, "use": use}

    def _pin_port(self, items):
        places = [item for item in items if item[0] == "place"]
        if not places:
            return []
        _, x, y, orient = places[-1]
        shapes = []
        for _, layer, box in (item for item in items if item[0] == "box"):
            corners = [pin_point(px, py, orient) for px, py in ((box[0], box[1]), (box[2], box[3]))]
            (ax, ay), (bx, by) = corners
            shapes.append((layer, ((x + min(ax, bx)) / self.units, (y + min(ay, by)) / self.units,
                                   (x + max(ax, bx)) / self.units, (y + max(ay, by)) / self.units)))
        return shapes

    def _net(self, statement, special, wires):
        words = tokens(statement)
        name = words[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            else:
                index += 1
        shapes = []
        vias = []
        if wires:
            self._wires(words[index:], special, shapes, vias)
        return name, connections, shapes, vias

    def _wires(self, words, special, shapes, vias):
        layer = None
        width = 0.0
        previous = None
        index = 0
        routing = False
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    index += 2
                    layer, width, index = self._wire_start(words, index, special)
                    previous = None
                    continue
                if keyword == "SHIELD":
                    routing = True
                    index += 3
                    layer, width, index = self._wire_start(words, index, special)
                    previous = None
                    continue
                if keyword in ("POLYGON", "VIA"):
                    raise LayoutError(f"special wiring by {keyword} is not read")
                if keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if keyword == "RECT" and special:
                    at = index + 2
                    rect_layer = words[at]
                    x0, y0, x1, y1 = (int(words[at + k]) / self.units for k in (2, 3, 6, 7))
                    shapes.append((rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                    index = at + 9
                    continue
                routing = False
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                index += 1
                layer, width, index = self._wire_start(words, index, special)
                previous = None
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0]) / self.units
                y = previous[1] if values[1] == "*" else int(values[1]) / self.units
                extension = int(values[2]) / self.units if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None:
                    shapes.append((layer, self._segment(previous, point, width, special)))
                previous = point
                index = close + 1
                continue
            if word == "RECT" and previous is not None:
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) / self.units for value in words[index + 2:close])
                shapes.append((layer, (previous[0] + min(dx0, dx1), previous[1] + min(dy0, dy1),
                                       previous[0] + max(dx0, dx1), previous[1] + max(dy0, dy1))))
                index = close + 1
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                previous = (int(values[0]) / self.units, int(values[1]) / self.units, None)
                index = close + 1
                continue
            if word in ("MASK", "TAPER"):
                index += 2 if word == "MASK" else 1
                continue
            if word in self.vias and previous is not None:
                count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count_x, count_y = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]) / self.units, int(words[index + 7]) / self.units
                    index += 7
                for i in range(count_x):
                    for j in range(count_y):
                        at_x = previous[0] + i * step_x
                        at_y = previous[1] + j * step_y
                        vias.append((word, at_x, at_y))
                        for via_layer, box in self.vias[word]:
                            shapes.append((via_layer, (at_x + box[0], at_y + box[1], at_x + box[2], at_y + box[3]),
                                           word))
                index += 1
                continue
            raise LayoutError(f"routing word {word} not understood")

    def _wire_start(self, words, index, special):
        layer = words[index]
        index += 1
        if special:
            width = int(words[index]) / self.units
            index += 1
        else:
            width = self.library.layers.get(layer, {}).get("width", 0.0)
            if index < len(words) and words[index] == "TAPERRULE":
                index += 2
        return layer, width, index

    def _segment(self, start, end, width, special):
        half = width / 2
        if special:
            start_extension = start[2] if start[2] is not None else 0.0
            end_extension = end[2] if end[2] is not None else 0.0
        else:
            start_extension = start[2] if start[2] is not None else half
            end_extension = end[2] if end[2] is not None else half
        if start[1] == end[1]:
            low, high = sorted(((start[0], start_extension), (end[0], end_extension)))
            return (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
        if start[0] == end[0]:
            low, high = sorted(((start[1], start_extension), (end[1], end_extension)))
            return (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
        return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)

    # QUERIES
    def pad_edge(self, name):
        # Long side into the die
        box = self.box(name)
        middle_x = (self.die[0] + self.die[2]) / 2
        middle_y = (self.die[1] + self.die[3]) / 2
        if box[3] - box[1] >= box[2] - box[0]:
            return "south" if (box[1] + box[3]) / 2 < middle_y else "north"
        return "west" if (box[0] + box[2]) / 2 < middle_x else "east"

    def master(self, name):
        component = self.components[name]
        master = self.library.masters.get(component["master"])
        if master is None:
            raise LayoutError(f"master {component['master']} of {name} is in no LEF")
        return master

    def box(self, name):
        component = self.components[name]
        width, height = self.master(name)["size"]
        return place_box((0.0, 0.0, width, height), component["x"], component["y"], component["orient"], width, height)

    def pin_shapes(self, name, pin):
        component = self.components[name]
        master = self.master(name)
        width, height = master["size"]
        return [(layer, place_box(box, component["x"], component["y"], component["orient"], width, height))
                for layer, box in master["pins"].get(pin, [])]

    def core(self):
        if not self.rows:
            raise LayoutError("the layout has no placement rows")
        site = self.library.masters.get(self.rows[0][4])
        height = site["size"][1] if site else 0.0
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[3] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + height
        return (x0, y0, x1, y1)

    def of_class(self, prefix):
        return [name for name, component in self.components.items()
                if component["placed"] and (self.master(name)["class"] or "").startswith(prefix)]

    def net_of_pin(self, instance, pin):
        found = []
        for kind, nets in (("special", self.special), ("net", self.nets)):
            for name, net in nets.items():
                if (instance, pin) in net["connections"]:
                    found.append(name)
        return sorted(set(found))

    def all_connections(self, name):
        connections = set()
        for nets in (self.special, self.nets):
            if name in nets:
                connections.update(nets[name]["connections"])
        return connections

    def all_shapes(self, name):
        shapes = []
        for nets in (self.special, self.nets):
            if name in nets:
                shapes.extend(nets[name]["shapes"])
        return shapes
