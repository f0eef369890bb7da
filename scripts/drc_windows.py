#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py: which of the die's DRC windows sign-off's draws checked
# ---------------------------------------------------------------------------
"""Counts the distinct 10 um windows that one or more DRC runs checked.

    drc_windows.py --die W H --run DIR [DIR ...] [--region X0 Y0 X1 Y1]

Sign-off's drc check cuts a die of more than 36 windows of 10 um into its
windows and checks a draw of them, each streamed as windowN.gds into the
run's drc folder. A window's place is read from its own GDS. Shapes that
run across the die (rails, straps) keep their full length there, so only
layers whose shapes all lie within 13 um in both directions, and span 2 um
in one direction at least, count (some clips also hold one small cell far
from the window), and the box round them is the window and the halo that the clip keeps, where the
window holds shapes. On each axis the window is the cell of the die's 10 um
grid that most of that box overlaps. A window whose place cannot be read, or two files of
one run on the same window, stop the count. The region, in um, counts the
windows whose centre lies in it as well.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
SPAN_UM = 13.0
SPECK_UM = 2.0


def cell_of(low, high):
    """Index of the 10 um cell that the most of [low, high] overlaps."""
    best = None
    for index in range(int(math.floor(low / WINDOW_UM)), int(math.floor(high / WINDOW_UM)) + 1):
        overlap = min(high, (index + 1) * WINDOW_UM) - max(low, index * WINDOW_UM)
        if best is None or overlap > best[0]:
            best = (overlap, index)
    return best[1]


def window_of(path):
    """(column, row) of the window that one clip holds."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        if layer_box.width() > SPAN_UM or layer_box.height() > SPAN_UM:
            continue
        if layer_box.width() < SPECK_UM and layer_box.height() < SPECK_UM:
            continue
        box = layer_box if box is None else box + layer_box
    if box is None or box.width() <= 0 or box.height() <= 0:
        raise SystemExit(f"drc_windows: no layer of {path} shows the window's place")
    return cell_of(box.left, box.right), cell_of(box.bottom, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"), help="die size in um")
    parser.add_argument("--run", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a part of the die, in um")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    total = columns * rows
    seen = set()
    for folder in args.run:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {folder}")
        windows = [window_of(path) for path in files]
        if len(set(windows)) != len(windows):
            raise SystemExit(f"drc_windows: two files of {folder} hold the same window")
        outside = [window for window in windows if not (0 <= window[0] < columns and 0 <= window[1] < rows)]
        if outside:
            raise SystemExit(f"drc_windows: {folder} has windows off the die, first {outside[0]}")
        new = len(set(windows) - seen)
        seen.update(windows)
        print(f"{folder}: {len(windows)} windows, {new} not checked by the runs before it")
    print(f"all runs: {len(seen)} of the die's {total} windows ({100.0 * len(seen) / total:.1f}%)")
    if args.region:
        x0, y0, x1, y1 = args.region
        inside = [(c, r) for c in range(columns) for r in range(rows)
                  if x0 <= (c + 0.5) * WINDOW_UM < x1 and y0 <= (r + 0.5) * WINDOW_UM < y1]
        checked = [window for window in inside if window in seen]
        print(f"region ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: {len(checked)} of its {len(inside)} windows "
              f"({100.0 * len(checked) / len(inside):.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
