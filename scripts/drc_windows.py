#!/usr/bin/env python3
# DRC windows judged by sign-off draws

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class WindowError(Exception):
    pass


def read_draw(folder):
    """Window count, grid size and verdict of one sign-off DRC run."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise WindowError(f"{folder}: no report.json")
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("drc")
    if check is None:
        raise WindowError(f"{report}: no drc check")
    notes = [NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if not notes:
        raise WindowError(f"{report}: no note on the windows that the deck ran on")
    ran, total = int(notes[0].group(1)), int(notes[0].group(2))
    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    return check.get("status"), violations, ran, total


def window_boxes(path):
    """Boxes of the instances and shapes in the top cell of a window."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [instance.dbbox() for instance in top.each_inst()]
    for layer in layout.layer_indexes():
        boxes.extend(shape.dbbox() for shape in top.shapes(layer).each())
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        raise WindowError(f"{path}: no shape")
    return numpy.array([(box.left, box.bottom, box.right, box.top) for box in boxes])


def locate(path, pitch, count, halo):
    """Grid cell whose window, widened by the halo, nearly every shape touches,
    or None where no cell fits so.
    A window also takes a few shapes that reach into it from up to 3 um away,
    most where macros leave it few shapes, so 95% must touch the cell, and at
    least 30 points more than touch any neighbor."""
    left, bottom, right, top = window_boxes(path).T
    column = int(numpy.median((left + right) / 2) // pitch)
    row = int(numpy.median((bottom + top) / 2) // pitch)
    scores = []
    for i in range(max(column - 2, 0), min(column + 3, count)):
        for j in range(max(row - 2, 0), min(row + 3, count)):
            x0, x1 = i * pitch - halo, (i + 1) * pitch + halo
            y0, y1 = j * pitch - halo, (j + 1) * pitch + halo
            touched = ((left <= x1) & (right >= x0) & (bottom <= y1) & (top >= y0)).mean()
            scores.append((touched, i, j))
    scores.sort(reverse=True)
    best, second = scores[0], scores[1]
    fit = f"{best[0]:.4f} at {best[1]},{best[2]}, {second[0]:.4f} at {second[1]},{second[2]}"
    if best[0] < 0.95 or best[0] - second[0] < 0.3:
        return None, fit
    return (best[1], best[2]), fit


def added_cell_windows(cells_path, def_path, pitch):
    """Grid window of the origin of each added cell that the ECO list names."""
    names = []
    with open(cells_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "added":
                names.append(words[1])
    if not names:
        raise WindowError(f"{cells_path}: no added cell")
    wanted = set(names)
    places = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    found = set()
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match and match.group(1) in wanted:
                # the cell's origin (its lower left corner; no added cell is 3 um wide)
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                places.setdefault((int(x // pitch), int(y // pitch)), []).append(match.group(1))
                found.add(match.group(1))
    missing = wanted - found
    if units is None or missing:
        raise WindowError(f"{def_path}: {len(missing)} added cells not placed in the DEF, first {sorted(missing)[:1]}")
    return places


def main():
    parser = argparse.ArgumentParser(description="List the distinct DRC windows judged by sign-off draws")
    parser.add_argument("draws", nargs="+", metavar="LABEL=FOLDER",
                        help="a name for the draw and the --out folder of its sign-off run")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--halo", type=float, default=0.6, help="widening of a window in um")
    parser.add_argument("--list", help="write the judged and unjudged windows to this file")
    parser.add_argument("--cells", help="an ECO stage's eco_cells.txt: report the window of each added cell")
    parser.add_argument("--def", dest="def_file", help="the DEF that places the cells of --cells")
    args = parser.parse_args()
    if bool(args.cells) != bool(args.def_file):
        parser.error("--cells and --def go together")

    judged = {}
    unplaced = 0
    grid = None
    failures = []
    for entry in args.draws:
        label, _, folder = entry.partition("=")
        if not folder:
            failures.append(f"{entry}: give LABEL=FOLDER")
            continue
        try:
            status, violations, ran, total = read_draw(folder)
            count = math.isqrt(total)
            if count * count != total:
                raise WindowError(f"{folder}: {total} windows is no square grid")
            if grid not in (None, count):
                raise WindowError(f"{folder}: a grid of {count} a side, the draws before had {grid}")
            grid = count
            if status != "pass" or violations != 0:
                raise WindowError(f"{folder}: drc {status} with {violations} violations")
            files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if len(files) != ran:
                raise WindowError(f"{folder}: {len(files)} window files, the report says {ran}")
            pitch = args.die / count
            cells = {}
            off_grid = []
            for path in files:
                cell, fit = locate(path, pitch, count, args.halo)
                if cell is None:
                    off_grid.append(f"{os.path.basename(path)} ({fit})")
                    continue
                if cell in cells:
                    raise WindowError(f"{path} and {cells[cell]} both fall on window {cell}")
                cells[cell] = path
            new = [cell for cell in cells if cell not in judged]
            for cell in cells:
                judged.setdefault(cell, label)
            print(f"{label}: {len(cells)} windows on the grid, {len(new)} new, "
                  f"{len(judged)} of {total} judged so far, 0 violations")
            for window in off_grid:
                print(f"{label}: {window} fits no single grid window and is not counted")
            unplaced += len(off_grid)
        except (WindowError, OSError, ValueError, KeyError) as error:
            failures.append(str(error))
            print(f"{label}: failed: {error}")

    if grid is not None:
        missing = [(i, j) for j in range(grid) for i in range(grid) if (i, j) not in judged]
        print(f"distinct windows judged: {len(judged)} of {grid * grid}, {len(missing)} not judged, "
              f"{unplaced} clipped windows off the grid left uncounted")
        if missing:
            print("not judged (column, row from the south-west corner): "
                  + " ".join(f"{i},{j}" for i, j in missing))
        if args.list:
            with open(args.list, "w") as handle:
                for j in range(grid):
                    for i in range(grid):
                        handle.write(f"{i} {j} {judged.get((i, j), '-')}\n")
    if args.cells and grid is not None:
        try:
            places = added_cell_windows(args.cells, args.def_file, args.die / grid)
            for window, names in sorted(places.items()):
                label = judged.get(window, "not judged")
                print(f"added cells in window {window[0]},{window[1]}: {len(names)}, judged by {label}")
            unjudged = [window for window in places if window not in judged]
            print(f"windows with added cells: {len(places)}, {len(unjudged)} not judged")
        except (WindowError, OSError) as error:
            failures.append(str(error))
    for failure in failures:
        print(f"failed: {failure}")
    print("drc_windows: " + ("PASS" if not failures and grid is not None else "FAIL"))
    return 0 if not failures and grid is not None else 1


if __name__ == "__main__":
    sys.exit(main())
