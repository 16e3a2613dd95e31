import time

import pya

started = time.time()

# KIT LAYERS
BOUNDARY = (189, 4)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
DRAWING, PIN, MASK, FILL, NOFILL = 0, 2, 20, 22, 23
ACTIV, GATE_POLY, CONTACT, NWELL, BURIED_LAYER = 1, 5, 6, 31, 32
PSD, NSD_BLOCK, SALICIDE_BLOCK, PWELL_BLOCK, TRANSISTOR = (14, 0), (7, 21), (28, 0), (46, 21), (26, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# FILL PATTERNS
# Each pass repeats one tile of boxes (layer, x1, y1, x2, y2) with the given
# gap between tiles, in what the passes before it left open. The first front-end
# tile pairs an active square with a poly bar 0.5 um beside it, so that the two
# never overlap. The flat Metal1 tile fits between the rails of a filler cell.
# Metal3 to Metal5 come out denser than Metal2 under the same tiles, so their
# first tile is sparser, which keeps them clear of the global density maximum.
FRONT_END_PASSES = [
    ([(ACTIV, 0.0, 0.0, 4.6, 4.6), (GATE_POLY, 5.1, 0.2, 5.9, 4.4)], 0.5),
    ([(ACTIV, 0.0, 0.0, 2.4, 2.4)], 0.5),
    ([(ACTIV, 0.0, 0.0, 1.2, 1.2)], 0.5),
]
METAL1_PASSES = [((0.0, 0.0, 4.0, 4.0), 1.0), ((0.0, 0.0, 4.4, 2.2), 0.5), ((0.0, 0.0, 2.0, 2.0), 0.5),
                 ((0.0, 0.0, 1.0, 1.0), 0.5)]
METAL2_PASSES = [((0.0, 0.0, 4.0, 4.0), 1.0), ((0.0, 0.0, 2.0, 2.0), 0.5), ((0.0, 0.0, 1.0, 1.0), 0.5)]
METAL_PASSES = [((0.0, 0.0, 4.0, 4.0), 1.4), ((0.0, 0.0, 2.0, 2.0), 0.5), ((0.0, 0.0, 1.0, 1.0), 0.5)]
TOP_METAL_PASSES = [((0.0, 0.0, 7.0, 7.0), 3.2), ((0.0, 0.0, 5.0, 5.0), 3.2)]
SMALLEST_GAP = {"front": 0.5, "metal": 0.5, "top_metal": 3.2}

# SPACES
# Spaces of the fill to the layout, a little wider than the kit's fill rules
# (AFil, GFil, MxFil and TMxFil). Active fill takes the poly fill's wider
# spaces, since the two are placed together.
SPACES = {
    "macro": 1.0, "top_macro": 3.5,
    "activ": 0.5, "pwell_block": 1.55,
    "poly": 1.15, "poly_fill": 0.85, "well": 1.15,
    "lower_metal": 0.5, "metal": 0.6, "metal_transistor": 1.05, "top_metal": 3.5, "top_metal_transistor": 4.95,
}
STANDARD_CELL_HEIGHT = 3.78
SEAL_MARGIN = 5.0

# TILES
# Keep-out areas are worked out tile by tile on several threads. The border
# must exceed the largest space, so that no tile sees a false edge.
TILE = 400.0
BORDER = 10.0
FILL_TILE = 200.0
THREADS = int(globals().get("threads", 4))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def area(region):
    return region.area() * dbu * dbu


def shapes(number, datatype=DRAWING):
    index = layout.find_layer(number, datatype)
    return top.begin_shapes_rec(index) if index is not None else pya.Region()


def region_of(expression, gap, **sources):
    """The merged result of a region expression, evaluated tile by tile.
    Every space is cut by half the gap, which each fill tile keeps round itself."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = top.dbbox()
    processor.tile_size(TILE, TILE)
    processor.tile_border(BORDER, BORDER)
    processor.threads = THREADS
    for name, source in sources.items():
        processor.input(name, source)
    for name, value in SPACES.items():
        processor.var(f"space_{name}", units(value - gap / 2))
    result = pya.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({expression}) & _tile)")
    processor.execute("fill area")
    result.merge()
    return result


patterns = {}


def fill(name, region, passes):
    """Tiles in the region, pass by pass, one square of the chip at a time.
    Small squares keep each polygon simple, which fill placement needs to stay
    fast."""
    steps = []
    for step, (boxes, gap) in enumerate(passes):
        pattern = layout.create_cell(f"fill_{name}_{step}")
        for layer, *corners in boxes:
            pattern.shapes(layout.layer(layer, FILL)).insert(pya.Box(*map(units, corners)))
        extent = pattern.bbox()
        half = units(gap / 2)
        steps.append((pattern.cell_index(), extent.enlarged(half, half),
                      pya.Vector(extent.width() + 2 * half, 0), pya.Vector(0, extent.height() + 2 * half)))
        patterns[pattern.cell_index()] = [(layer, (corners[2] - corners[0]) * (corners[3] - corners[1]))
                                          for layer, *corners in boxes]
    frame, size = top.bbox(), units(FILL_TILE)
    for x in range(frame.left, frame.right, size):
        for y in range(frame.bottom, frame.top, size):
            part = region & pya.Region(pya.Box(x, y, x + size, y + size))
            for pattern, footprint, row, column in steps:
                if part.is_empty():
                    break
                remaining, untouched = pya.Region(), pya.Region()
                top.fill_region(part, pattern, footprint, row, column, None, remaining, pya.Vector(0, 0), untouched)
                part = remaining + untouched
    print(f"fill: {name} placed ({time.time() - started:.0f} s)")


# OUTLINES
# Standard cells are told from macros, pads and bond pads by their height.
# Via cells of the router have no outline and are left out.
outline_of = {}
cells, macros = pya.Region(), pya.Region()
boundary = layout.layer(*BOUNDARY)
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or cell.name == "sealring":
        continue
    if cell.cell_index() not in outline_of:
        box = cell.bbox_per_layer(boundary)
        outline_of[cell.cell_index()] = box if not box.empty() else cell.bbox()
    box = outline_of[cell.cell_index()]
    target = cells if abs(box.height() - units(STANDARD_CELL_HEIGHT)) <= 1 else macros
    for transformation in instance.cell_inst.each_cplx_trans():
        target.insert(box.transformed(transformation))
cells.merge()
macros.merge()

seal = pya.Region(shapes(*EDGE_SEAL)).merged()
inside = seal.holes().sized(-units(SEAL_MARGIN))
print(f"fill: {area(cells) / 1e6:.3f} mm2 of standard cells, {area(macros) / 1e6:.3f} mm2 of macros and pads, "
      f"{area(inside) / 1e6:.3f} mm2 inside the seal ring ({time.time() - started:.0f} s)")

# ACTIVE AND POLY FILL
# Front-end fill stays out of every cell outline, filler cells included, and
# keeps the kit's spaces to the devices and wells of pads and macros. Only
# shapes near the open area are read, because the rows hold millions.
open_area = inside - cells - macros.sized(units(SPACES["macro"]))
near = open_area.sized(units(BORDER))


def nearby(number, datatype=DRAWING):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, near, True))


front_end = region_of(
    "open_area - (activ_mask + activ_fill).sized(space_activ)"
    " - (activ + poly + contact + psd + nsd_block + salicide_block + transistor).sized(space_poly)"
    " - poly_fill.sized(space_poly_fill) - (wells.sized(space_well) - wells.sized(-space_well))"
    " - pwell_block.sized(space_pwell_block) - nofill",
    SMALLEST_GAP["front"],
    open_area=open_area, activ=nearby(ACTIV), activ_mask=nearby(ACTIV, MASK), activ_fill=nearby(ACTIV, FILL),
    contact=nearby(CONTACT), poly=nearby(GATE_POLY), poly_fill=nearby(GATE_POLY, FILL),
    wells=nearby(NWELL) + nearby(BURIED_LAYER), transistor=nearby(*TRANSISTOR), pwell_block=nearby(*PWELL_BLOCK),
    psd=nearby(*PSD), nsd_block=nearby(*NSD_BLOCK), salicide_block=nearby(*SALICIDE_BLOCK),
    nofill=nearby(ACTIV, NOFILL) + nearby(GATE_POLY, NOFILL))
print(f"fill: {area(front_end) / 1e6:.3f} mm2 open to active and poly fill ({time.time() - started:.0f} s)")
fill("front_end", front_end, FRONT_END_PASSES)

# METAL FILL
# Metal fill may cross standard cells, whose metal it keeps clear of, but
# never a macro, pad or bond pad. The margin round those keeps the fill of the
# PHY's own layout a full fill space away from the chip's.
for name, number in METALS.items():
    kind = "top_metal" if name.startswith("Top") else "metal"
    space = "lower_metal" if name in ("Metal1", "Metal2") else kind
    region = region_of(
        f"inside - macros.sized(space_{'top_macro' if kind == 'top_metal' else 'macro'})"
        f" - (drawn + pins + filled).sized(space_{space}) - transistor.sized(space_{kind}_transistor)"
        " - nofill - no_metal_fill",
        SMALLEST_GAP[kind],
        inside=inside, macros=macros, drawn=shapes(number), pins=shapes(number, PIN), filled=shapes(number, FILL),
        transistor=shapes(*TRANSISTOR), nofill=shapes(number, NOFILL), no_metal_fill=shapes(*NO_METAL_FILL))
    passes = {"Metal1": METAL1_PASSES, "Metal2": METAL2_PASSES, "TopMetal1": TOP_METAL_PASSES,
              "TopMetal2": TOP_METAL_PASSES}.get(name, METAL_PASSES)
    fill(name, region, [([(number, *box)], gap) for box, gap in passes])

# REPORT
added = {}
for instance in top.each_inst():
    for layer, square in patterns.get(instance.cell_index, []):
        added[layer] = added.get(layer, 0.0) + square * instance.cell_inst.size()
die = area(pya.Region(top.bbox()))
names = {ACTIV: "Activ", GATE_POLY: "GatPoly"} | {number: name for name, number in METALS.items()}
for number, filled in sorted(added.items()):
    print(f"fill: {names[number]:10s} {filled / 1e6:6.3f} mm2 added, {100 * filled / die:5.2f}% of the die")

# Fill placement may shift a pattern anywhere inside its polygon, so every
# placement is held to the kit's 5 nm drawing grid before the layout is written.
grid = units(0.005)
for instance in top.each_inst():
    if instance.cell_index in patterns:
        array = instance.cell_inst
        if any(value % grid for value in (array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y)):
            raise RuntimeError(f"fill placed off the drawing grid at {array.trans.disp}")

for index in list(patterns):
    if layout.cell(index).parent_cells() == 0:
        layout.delete_cell(index)
layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
