#!/usr/bin/env python3
import argparse
import glob
import json
import multiprocessing
import os
import sys

import klayout.db as db

# DIE GRIDS
# The deck runs on a grid of windows of about 10 um. The counts that sign-off prints (78 and
# 1,334) fix the grids below.
GRIDS = {"bsd_lane": (6, 13), "bsd_top": (23, 58)}
BOUNDARY_LAYER = (235, 0)


def window_tile(path):
    """The design and window of one window file, and the share of its shapes in that window. The
    window is None for a design without a grid."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.name not in GRIDS:
        return top.name, None, 0.0
    columns, rows = GRIDS[top.name]
    die = None
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = db.Region(shapes).bbox()
            continue
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            counts[box.center().x, box.center().y] = counts.get((box.center().x, box.center().y), 0) + 1
            shapes.next()
    if die is None or die.empty():
        sys.exit(f"drc_windows: no die boundary in {path}")
    if not counts:
        sys.exit(f"drc_windows: no shapes in {path}")
    votes = {}
    for (x, y), count in counts.items():
        column = min(columns - 1, max(0, (x - die.left) * columns // die.width()))
        row = min(rows - 1, max(0, (y - die.bottom) * rows // die.height()))
        votes[column, row] = votes.get((column, row), 0) + count
    tile, best = max(votes.items(), key=lambda item: item[1])
    share = best / sum(votes.values())
    return top.name, tile, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs, each as NAME=FOLDER")
    parser.add_argument("--json", help="write the windows of each run here")
    parser.add_argument("--keep", help="a JSON file that this script wrote earlier, whose runs are kept beside the new")
    parser.add_argument("-j", type=int, default=1, help="window files read side by side")
    arguments = parser.parse_args()

    seen = {}
    design = None
    lowest = 1.0
    if arguments.keep:
        with open(arguments.keep) as handle:
            kept = json.load(handle)
        if kept.get("generated_by") != "scripts/drc_windows.py" or not kept.get("runs"):
            sys.exit(f"drc_windows: {arguments.keep} holds no runs of this script")
        design = kept["design"]
        for run, tiles in kept["runs"].items():
            seen[run] = sorted(tuple(tile) for tile in tiles)
        print(f"drc_windows: {len(seen)} runs kept from {arguments.keep}")
    pool = multiprocessing.Pool(max(1, arguments.j))
    for argument in arguments.runs:
        run, _, folder = argument.partition("=")
        if not folder:
            sys.exit(f"drc_windows: {argument} is not NAME=FOLDER")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {folder}/drc")
        tiles = []
        readings = pool.map(window_tile, files)
        for path, (name, tile, share) in zip(files, readings):
            if tile is None:
                sys.exit(f"drc_windows: no grid for {name}")
            design = design or name
            if name != design:
                sys.exit(f"drc_windows: {path} is of {name}, not {design}")
            lowest = min(lowest, share)
            if share < 0.3:
                sys.exit(f"drc_windows: {path} has no dominant window ({share:.0%} of shapes in the best)")
            tiles.append(tile)
        if len(set(tiles)) != len(tiles):
            sys.exit(f"drc_windows: two window files of {run} fall on one window")
        if run in seen:
            sys.exit(f"drc_windows: run {run} is named twice")
        seen[run] = sorted(tiles)
        print(f"drc_windows: {run}: {len(tiles)} windows")
    pool.close()

    columns, rows = GRIDS[design]
    union = set()
    for tiles in seen.values():
        union.update(tiles)
    print(f"drc_windows: each window file had at least {lowest:.0%} of its shapes in its window")
    print(f"drc_windows: {design}: {len(union)} of {columns * rows} windows checked in {len(seen)} runs")
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"generated_by": "scripts/drc_windows.py", "design": design,
                       "grid": [columns, rows], "windows_checked": len(union),
                       "runs": {run: [list(tile) for tile in tiles] for run, tiles in seen.items()}},
                      output, indent=None, separators=(",", ":"))
            output.write("\n")


if __name__ == "__main__":
    main()
