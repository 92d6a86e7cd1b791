#!/usr/bin/env python3
"""Drawn metal under every top-level pin of the block's GDS

The flow's GDS writer puts each pin of the routed DEF on the pin datatype of its
layer (M4.PIN, 40/251) and draws only the router's wire on the metal itself
(M4, 40/0). The router joins a pin near its inner end, so on run full_03_third_pass
the drawn metal covered 0.036 um of each 0.192 um pin and the 0.156 um at the die
edge was pin marker alone: a parent wire that ends at the edge, inside the pin of
the abstract, would not touch metal. This script draws the metal of every pin
shape of the top cell on its layer's drawing datatype, in place. Shapes already
drawn are merged, so a second run adds nothing.

Run as: python3 scripts/gds_pin_metal.py LAYOUT.gds TECHNOLOGY.lyt
The script fails if the technology has no pin datatypes or the layout no pins.
"""

import re
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_pin_metal.py LAYOUT.gds TECHNOLOGY.lyt")
    gds, technology = sys.argv[1:]
    with open(technology) as stream:
        text = stream.read()
    layers = {name: (int(number), int(datatype)) for name, number, datatype in re.findall(r"'(M\d(?:\.PIN)?) : (\d+)/(\d+)'", text)}
    pairs = [(name, layers[name], layers[name + ".PIN"]) for name in sorted(layers) if "." not in name and name + ".PIN" in layers]
    if not pairs:
        sys.exit(f"gds_pin_metal: FAIL no metal with a pin datatype in {technology}")

    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pin_metal: FAIL {len(tops)} top cells in {gds}")
    top = tops[0]

    pins = 0
    added = 0.0
    for name, drawn, pin in pairs:
        pin_index = layout.find_layer(*pin)
        if pin_index is None:
            continue
        pin_region = kdb.Region(top.shapes(pin_index))
        if pin_region.is_empty():
            continue
        pins += pin_region.count()
        drawn_index = layout.layer(*drawn)
        missing = kdb.Region()
        for polygon in pin_region.each():
            area = kdb.Region(polygon)
            metal = kdb.Region(top.begin_shapes_rec_touching(drawn_index, polygon.bbox()))
            missing += area - metal
        missing = missing.merged()
        if missing.is_empty():
            continue
        added += missing.area() * layout.dbu ** 2
        top.shapes(drawn_index).insert(missing)
        print(f"gds_pin_metal: {name}: {pin_region.count()} pin shapes, {missing.area() * layout.dbu ** 2:.4f} um2 of metal drawn")
    if pins == 0:
        sys.exit(f"gds_pin_metal: FAIL no pin shape in the top cell of {gds}")
    if added:
        layout.write(gds)
    print(f"gds_pin_metal: {pins} pin shapes in {top.name}, {added:.4f} um2 of metal added")


if __name__ == "__main__":
    main()
