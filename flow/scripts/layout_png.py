#!/usr/bin/env python3
# Floorplan picture of a finished level

import argparse
import math
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db
import klayout.lay as lay

# Picture layers, bottom first: fill, outline, dither (0 solid, 1 hollow), outline width
STYLE = {
    "routing": (0xcfdeee, 0xcfdeee, 0, 0),
    "cells": (0xbcbcbc, 0xbcbcbc, 0, 0),
    "die": (0x606060, 0x606060, 1, 1),
    "memory": (0x8fb0d8, 0x2c4f80, 0, 1),
    "block": (0xffffff, 0x1c3a66, 1, 3),
    "pins": (0xd01010, 0xd01010, 0, 0),
    "backdrop": (0xffffff, 0x1c3a66, 0, 1),
    "names": (0x0c1830, 0x0c1830, 0, 0),
}

# Character advance and line pitch in pixels of KLayout's bitmap font for each default-font-size
FONTS = [(8, 15), (9, 17), (11, 19), (13, 24), (17, 32)]

# Pixels added around each pin so that it shows
PIN_GROWTH = 2


def kit_layers(lyp):
    """GDS layer and datatype of each layer the kit's table names, such as "M3 drawing"."""
    layers = {}
    for node in xml.parse(lyp).getroot().iter("properties"):
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", node.findtext("name") or "")
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        if name and source:
            layers[name[1]] = (int(source[1]), int(source[2]))
    return layers


def lef_blocks(lef_files):
    """Size of every CLASS BLOCK macro in the LEFs."""
    blocks = {}
    for lef in lef_files:
        master = size = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master, size = words[1], None
                elif words[:1] == ["SIZE"] and master:
                    size = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and master and size:
                    blocks[master] = size
    return blocks


def find_macros(cell, blocks, found):
    """Macros under a cell as (master, instance name, transformation, depth below the cell)."""
    if cell.cell_index() in found:
        return found[cell.cell_index()]
    macros = []
    for instance in cell.each_inst():
        child = instance.cell
        if child.name in blocks or child.child_instances() > 0 or child.is_empty():
            macros.append((child, instance.property(1) or child.name, instance.dcplx_trans, 0))
            for master, name, trans, depth in find_macros(child, blocks, found):
                macros.append((master, name, instance.dcplx_trans * trans, depth + 1))
    found[cell.cell_index()] = macros
    return macros


def fit(name, box, scale, font):
    """Lines of a name, broken after its hierarchy separators, that fit inside a box, or None."""
    advance, pitch = FONTS[font]
    columns = int(0.9 * box.width() * scale / advance)
    lines = [""]
    for part in re.findall(r"[^./]+[./]?", name):
        if lines[-1] and len(lines[-1]) + len(part) > columns:
            lines.append("")
        lines[-1] += part
    if max(len(line) for line in lines) > columns or len(lines) * pitch > 0.9 * box.height() * scale:
        return None
    return lines


def main():
    parser = argparse.ArgumentParser(description="Draw a finished level's macros, placement, routing and pins to a PNG.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the GDS layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF that sizes the macros without layout")
    parser.add_argument("--width", type=int, default=1600, help="largest picture width in pixels")
    parser.add_argument("--height", type=int, default=1200, help="largest picture height in pixels")
    parser.add_argument("--routing", default="M2,M3,M4,M5,M6,M7",
                        help="metals whose signal routing at the level is drawn faintly under the cells")
    args = parser.parse_args()
    start = time.time()

    # Read the layout
    print(f"layout_png: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_png: {args.gds} has {len(tops)} top cells instead of one")
    top = tops[0]
    if top.bbox().empty():
        sys.exit(f"layout_png: {args.gds} has an empty top cell {top.name}")
    die = top.dbbox()
    frame = die.enlarged(0.002 * die.width(), 0.002 * die.width())
    scale = min(args.width / frame.width(), args.height / frame.height())
    names = kit_layers(args.layers)

    def source(name):
        number = names.get(name)
        return layout.find_layer(*number) if number else None

    def picture(name):
        return top.shapes(layout.layer(1000 + list(STYLE).index(name), 0))

    # Take the nets of the level's own M1 rails as its supplies
    rails = source("M1 drawing")
    supply = {shape.property(1) for shape in top.shapes(rails).each()} - {None} if rails is not None else set()
    print(f"layout_png: leaving out the supply nets {', '.join(sorted(supply)) or '(none found)'}")

    # Hide the fill, decap and tap cells, whose only pins are supplies
    boundary = source("BOUNDARY drawing")
    pin_layers = [index for index in (source(f"M{metal} pin") for metal in range(1, 10)) if index is not None]
    hidden = 0
    row = die.height()
    for cell in layout.each_cell():
        if boundary is None or cell.child_instances() > 0 or cell.shapes(boundary).is_empty():
            continue
        row = min(row, cell.dbbox_per_layer(boundary).height())
        labels = {shape.text_string for index in pin_layers for shape in cell.shapes(index).each() if shape.is_text()}
        if labels <= supply:
            cell.shapes(boundary).clear()
            hidden += 1
    print(f"layout_png: hid {hidden} physical-only cell masters")

    # Find the macros in the hierarchy
    blocks = lef_blocks(args.lef)
    macros = []
    for master, name, trans, depth in find_macros(top, blocks, {}):
        if not master.is_empty():
            macros.append((trans * master.dbbox(), name, depth, "block"))
        elif master.name in blocks:
            width, height = blocks[master.name]
            macros.append((trans * db.DBox(0, 0, width, height), name, depth, "memory"))
        else:
            sys.exit(f"layout_png: {master.name} has no layout and no --lef gives its size")
    if not macros:
        sys.exit(f"layout_png: found no macro under {top.name} in {args.gds}")
    level = [macro for macro in macros if macro[2] == 0]
    print(f"layout_png: found {len(macros)} macros, {len(level)} of them in {top.name} itself")

    # Outline the macros and name them in the largest font that fits the level's own
    font = len(FONTS) - 1
    while font > 0 and not all(fit(name, box, scale, font) for box, name, *_ in level):
        font -= 1
    named = 0
    for box, name, depth, kind in macros:
        picture(kind).insert(box)
        lines = fit(name, box, scale, font)
        if not lines:
            continue
        named += 1
        centre = box.center()
        text = db.DText("\n".join(lines), db.DTrans(centre.x, centre.y))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        picture("names").insert(text)

        # Put a hardened block's name on a plate over its cells
        if kind == "block":
            advance, pitch = FONTS[font]
            half_width = (max(len(line) for line in lines) * advance / 2 + 8) / scale
            half_height = (len(lines) * pitch / 2 + 4) / scale
            picture("backdrop").insert(db.DBox(centre.x - half_width, centre.y - half_height,
                                               centre.x + half_width, centre.y + half_height))
    print(f"layout_png: named {named} macros in font size {font}")

    # Copy the level's own signal routing
    routing = picture("routing")
    for metal in args.routing.split(",") if args.routing else []:
        if f"{metal} drawing" not in names:
            sys.exit(f"layout_png: {args.layers} has no layer {metal}")
        index = source(f"{metal} drawing")
        if index is not None:
            routing.insert(top.shapes(index))
    # Drop supply straps and metal fill, the fill having no net
    for shape in [shape for shape in routing.each() if shape.property(1) in supply or shape.property(1) is None]:
        routing.erase(shape)

    # Copy the level's pins
    pins = picture("pins")
    growth = PIN_GROWTH / scale
    for index in pin_layers:
        for shape in top.shapes(index).each():
            if not shape.is_text() and shape.property(1) not in supply:
                pins.insert(shape.dbbox().enlarged(growth, growth))
    picture("die").insert(die)
    print(f"layout_png: copied {routing.size()} routing shapes and {pins.size()} pins")

    # Style the picture layers, showing the cells by their boundary
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("default-font-size", str(font))
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, (fill, outline, dither, thickness)) in enumerate(STYLE.items()):
        layer, datatype = names["BOUNDARY drawing"] if name == "cells" and boundary is not None else (1000 + number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = dither
        properties.width = thickness
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Write the picture at the die's aspect ratio
    # Rows thinner than two pixels alias into false gaps, so they are drawn oversampled.
    oversampling = min(3, math.ceil(2 / (row * scale)))
    width, height = round(frame.width() * scale), round(frame.height() * scale)
    view.save_image_with_options(args.png, width, height, 0, oversampling, 0, frame, False)
    print(f"layout_png: wrote {args.png} ({width} x {height}, oversampled {oversampling} times) "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
