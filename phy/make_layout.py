import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_views as views

DATABASE_UNIT = 0.001
GRID = 0.005

# KIT LAYERS
BOUNDARY = (189, 4)
DRAWING = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
FILL_DATATYPE = 22
ACTIVE = 1
GATE_POLY = 5

# FILL PATTERNS
# Metal squares of 4 um on a 6 um pitch give 44% and top metal squares of
# 8 um on 11.5 um give 48%, inside the kit's global and windowed density limits.
# Each array stays more than its layer's fill-to-fill space (3 um on top metal)
# inside the outline, so the chip's fill, which keeps the same space outside
# the outline, can never come too close.
METAL_FILL = {"pitch": 6.0, "size": 4.0, "inset": 1.0}
TOP_METAL_FILL = {"pitch": 11.5, "size": 8.0, "inset": 3.5}
FRONT_END_PITCH = 6.0
FRONT_END_INSET = 2.0


def to_units(value):
    return int(round(value / DATABASE_UNIT))


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def box(x1, y1, x2, y2):
    return db.Box(to_units(x1), to_units(y1), to_units(x2), to_units(y2))


def place_array(top, pattern, region, pitch, extent):
    """Repeat a fill cell over the region, centred, whole tiles only."""
    x1, y1, x2, y2 = region
    columns = int((x2 - x1 - extent) // pitch) + 1
    rows = int((y2 - y1 - extent) // pitch) + 1
    origin_x = snap(x1 + (x2 - x1 - extent - (columns - 1) * pitch) / 2)
    origin_y = snap(y1 + (y2 - y1 - extent - (rows - 1) * pitch) / 2)
    step = to_units(pitch)
    top.insert(db.CellInstArray(pattern.cell_index(), db.Trans(to_units(origin_x), to_units(origin_y)),
                                db.Vector(step, 0), db.Vector(0, step), columns, rows))


def inset(region, margin):
    x1, y1, x2, y2 = region
    return (x1 + margin, y1 + margin, x2 - margin, y2 - margin)


def main():
    output = Path(sys.argv[1])
    layout = db.Layout()
    layout.dbu = DATABASE_UNIT
    top = layout.create_cell(views.MACRO)

    # OUTLINE
    top.shapes(layout.layer(*BOUNDARY)).insert(box(0, 0, views.WIDTH, views.HEIGHT))

    # PINS
    for pin in views.pins():
        number = DRAWING[pin["layer"]]
        shape = box(*pin["rect"])
        top.shapes(layout.layer(number, 0)).insert(shape)
        top.shapes(layout.layer(number, PIN_DATATYPE)).insert(shape)
        top.shapes(layout.layer(number, LABEL_DATATYPE)).insert(db.Text(pin["name"], db.Trans(shape.center())))

    blocked = views.obstruction()

    # METAL FILL
    for name, number in DRAWING.items():
        settings = TOP_METAL_FILL if name.startswith("Top") else METAL_FILL
        pattern = layout.create_cell(f"{views.MACRO}_fill_{name}")
        pattern.shapes(layout.layer(number, FILL_DATATYPE)).insert(box(0, 0, settings["size"], settings["size"]))
        place_array(top, pattern, inset(blocked, settings["inset"]), settings["pitch"], settings["size"])

    # ACTIVE AND POLY FILL
    # The poly L wraps two sides of each active square 0.6 um away and never
    # crosses it, so the fill forms no gate.
    pattern = layout.create_cell(f"{views.MACRO}_fill_front_end")
    pattern.shapes(layout.layer(ACTIVE, FILL_DATATYPE)).insert(box(0, 0, 4.0, 4.0))
    corner = [(0.2, 4.6), (4.6, 4.6), (4.6, 0.2), (5.4, 0.2), (5.4, 5.4), (0.2, 5.4)]
    poly = db.Polygon([db.Point(to_units(x), to_units(y)) for x, y in corner])
    pattern.shapes(layout.layer(GATE_POLY, FILL_DATATYPE)).insert(poly)
    place_array(top, pattern, inset(blocked, FRONT_END_INSET), FRONT_END_PITCH, 5.4)

    output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(output))


if __name__ == "__main__":
    main()
