#!/usr/bin/env python3
"""Draw an ECO'd layout by unit, as flow/picture.py does, with the ECO's cells framed.

usage: eco_picture.py --cells ECO_CELLS.txt [--frame UM] PICTURE_ARGUMENTS...

ECO_CELLS.txt is the ECO stage's list ('added NAME MASTER' lines). Every
added cell gets a red square frame of --frame um (default 5) around its
centre, on top of the released picture's layers. Exit 1 when the list names
no added cell, or an added cell is missing from the DEF.
"""
import argparse
import importlib.util
import os
import sys

import klayout.db as db
import klayout.lay as lay

MARK_COLOR = 0xe00000


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--frame", type=float, default=5.0)
    parser.add_argument("--def", dest="def_file", required=True)
    args, rest = parser.parse_known_args()

    added = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "added":
                added.append(words[1].replace("\\", ""))
    if not added:
        sys.exit(f"eco_picture: {args.cells} lists no added cell")

    # Load the released picture script as a module
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "picture.py")
    spec = importlib.util.spec_from_file_location("picture", path)
    picture = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(picture)

    # Find the added cells in the DEF
    units, die, components, unplaced, nets, crossing_wires = picture.read_def(args.def_file)
    where = {name.replace("\\", ""): (x, y, master) for name, master, x, y, orient in components}
    missing = [name for name in added if name not in where]
    if missing:
        sys.exit("eco_picture: not in the DEF: " + " ".join(missing[:10]))
    print(f"eco_picture: {len(added)} added cells to frame", flush=True)

    # Add the frames as the last layer, just before the picture is saved
    layouts = []
    original_create = db.Layout.create_cell

    def create_cell(layout, name, *rest):
        cell = original_create(layout, name, *rest)
        if name == "picture":
            layouts.append((layout, cell))
        return cell

    original_save = lay.LayoutView.save_image_with_options

    def save(view, *rest):
        layout, top = layouts[-1]
        layer = layout.layer(104, 0)
        half = round(args.frame * units / 2)
        for name in added:
            x, y, master = where[name]
            top.shapes(layer).insert(db.Box(x - half, y - half, x + half, y + half))
        properties = lay.LayerPropertiesNode()
        properties.source = "104/0@1"
        properties.fill_color = MARK_COLOR
        properties.frame_color = MARK_COLOR
        properties.dither_pattern = 1
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
        return original_save(view, *rest)

    db.Layout.create_cell = create_cell
    lay.LayoutView.save_image_with_options = save
    sys.argv = [path, "--def", args.def_file] + rest
    picture.main()


if __name__ == "__main__":
    main()
