#!/usr/bin/env python3
"""Hand-off GDS against the abstract"""

import argparse
import re
import sys

import klayout.db as kdb


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return size, pins


def read_layer_map(path):
    with open(path) as technology:
        text = technology.read()
    return {name: (int(number), int(datatype)) for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text)}


def box(layout, rect):
    return kdb.DBox(*rect).to_itype(layout.dbu)


def check(layout, top, size, pins, layers, abstract):
    failures = []
    bounds = top.dbbox()
    if abs(bounds.width() - size[0]) > 0.001 or abs(bounds.height() - size[1]) > 0.001:
        failures.append(f"top cell is {bounds.width()} x {bounds.height()} um, the abstract {size[0]} x {size[1]} um")

    # Every placed master has a layout, but the named abstract macros
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() or child.bbox().empty():
            if child.name not in abstract:
                failures.append(f"cell {child.name} has no layout")
        elif child.name in abstract:
            failures.append(f"cell {child.name} has a layout, although it is named as abstract")

    # Every signal pin of the abstract lies on metal of its layer
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["rects"]:
            index = layout.layer(*layers[layer])
            area = kdb.Region(box(layout, rect))
            metal = kdb.Region(top.begin_shapes_rec_touching(index, box(layout, rect))).merged()
            if not (area - metal).is_empty():
                failures.append(f"pin {name} at {rect} on {layer} is not on metal")

    # M8 and M9 hold the supply straps and nothing else, and every strap of the abstract is drawn
    for layer in ("M8", "M9"):
        index = layout.layer(*layers[layer])
        metal = kdb.Region(top.begin_shapes_rec(index)).merged()
        straps = kdb.Region()
        for pin in pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                for strap_layer, rect in pin["rects"]:
                    if strap_layer == layer:
                        straps.insert(box(layout, rect))
        if straps.is_empty():
            failures.append(f"no supply strap on {layer} in the abstract")
        if not (metal - straps).is_empty():
            failures.append(f"{layer} metal outside the supply straps of the abstract, {(metal - straps).area() * layout.dbu ** 2:.3f} um2")
        if not (straps - metal).is_empty():
            failures.append(f"supply straps of the abstract on {layer} without metal, {(straps - metal).area() * layout.dbu ** 2:.3f} um2")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("technology", help="KLayout technology file with the layer map")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that the kit has no layout for")
    arguments = parser.parse_args()

    # Read the layout and the abstract
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"views: {len(tops)} top cells in {arguments.gds}")
    top = tops[0]
    size, pins = read_lef(arguments.lef)
    layers = read_layer_map(arguments.technology)
    print(f"views: GDS top cell {top.name}, {sum(1 for _ in top.each_child_cell())} masters, {len(pins)} pins in the abstract")

    # Check the layout
    failures = check(layout, top, size, pins, layers, arguments.abstract)
    for name in arguments.abstract:
        cell = layout.cell(name)
        count = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        print(f"views: {name} is an empty cell with {count} placements, because the kit has no layout for it")
    if failures:
        print("\n".join(f"views: FAIL {failure}" for failure in failures[:10]))
        sys.exit(f"views: {len(failures)} differences between the GDS and the abstract")
    print("views: GDS matches the abstract (outline, pins on metal, only the supply straps on M8 and M9, every master drawn)")

    # Check that the check rejects a layout that differs from the abstract in each part
    signal = next(name for name, pin in pins.items() if pin["use"] == "SIGNAL")
    layer, rect = pins[signal]["rects"][0]
    moved = dict(pins)
    shift = size[0] + 10.0
    moved[signal] = {"use": "SIGNAL", "rects": [(layer, (rect[0] - shift, rect[1], rect[2] - shift, rect[3]))]}
    dropped = dict(pins)
    dropped["VDD"] = {"use": "POWER", "rects": [(strap_layer, strap) for strap_layer, strap in pins["VDD"]["rects"] if strap_layer != "M9"]}
    bad = {
        f"pin {signal} moved off the die": (moved, arguments.abstract),
        "the M9 straps of VDD left out": (dropped, arguments.abstract),
        "no abstract macro named": (pins, []),
    }
    for fault, (bad_pins, bad_abstract) in bad.items():
        found = check(layout, top, size, bad_pins, layers, bad_abstract)
        if not found:
            sys.exit(f"views: the GDS check passed an abstract with {fault}")
        print(f"views: GDS check rejects an abstract with {fault} ({found[0]})")


if __name__ == "__main__":
    main()
