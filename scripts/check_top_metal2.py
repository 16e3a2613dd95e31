"""Wide-line space on TopMetal2 in the final GDS.

The kit's design rules want 5.0 um of space beside a TopMetal2 line wider than
5.0 um where the two run side by side for more than 50.0 um (TM2.bR, a
recommended rule). The kit's deck runs it as a shielded two-layer check of the
layer against its own wide parts: where the near line is also wide, its wide
part lies on its own drawn shape, which shields the pair, so the deck passes two
wide lines 2 um apart. This check reads the rule's text: the same two layers,
with shielding off.

Usage: $PYTHON_EXE check_top_metal2.py --gds GDS --top CELL [--show N]
Prints each marker's centre in um and ends in 'FAIL TM2.bR' when there is one.
"""
import argparse
import sys

import pya

TOP_METAL2 = (134, 0)
MIN_SPACE = 5.0
WIDE_ABOVE = 5.0
RUN_ABOVE = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    # Only the one layer is read, which keeps a full die to a few seconds.
    options = pya.LoadLayoutOptions()
    layer_map = pya.LayerMap()
    layer_map.map(pya.LayerInfo(*TOP_METAL2), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = pya.Layout()
    layout.read(args.gds, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    layer = layout.find_layer(pya.LayerInfo(*TOP_METAL2))
    if layer is None:
        print(f"FAIL no TopMetal2 {TOP_METAL2} in {args.gds}")
        return 1

    dbu = layout.dbu
    metal = pya.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL no TopMetal2 shapes under {args.top}")
        return 1
    half = round(WIDE_ABOVE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(MIN_SPACE / dbu), False, pya.Region.Euclidian, None,
                                   round(RUN_ABOVE / dbu) + 1, None, False)
    print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than {WIDE_ABOVE} um")

    centres = sorted({(round(pair.bbox().center().x * dbu, 2), round(pair.bbox().center().y * dbu, 2))
                      for pair in pairs.each()})
    for x, y in centres[:args.show]:
        print(f"TM2.bR marker at ({x:.2f}, {y:.2f})")
    if len(centres) > args.show:
        print(f"... {len(centres) - args.show} more")
    if centres:
        print(f"FAIL TM2.bR: {len(centres)} places with less than {MIN_SPACE} um beside a line wider than "
              f"{WIDE_ABOVE} um over a run of more than {RUN_ABOVE} um")
        return 1
    print(f"TM2.bR: no place with less than {MIN_SPACE} um beside a line wider than {WIDE_ABOVE} um "
          f"over a run of more than {RUN_ABOVE} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
