#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_scripts.py: good and bad inputs of gds_same.py and drc_windows.py
# ---------------------------------------------------------------------------
"""Builds small GDS files and DRC window clips, runs the two release scripts
on them and checks each verdict.

    release_scripts.py OUT_DIR

gds_same.py must call a copy with other dates the same, and fail on one
moved vertex, a cut-off file and a file that is not GDS. drc_windows.py must
count clips on the right windows, and stop on a clip with no small layer, on
two clips of one run on the same window and on a clip off the die. Needs the
klayout Python module. Exit 1 if any case gives the wrong verdict.
"""

import os
import struct
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GDS_SAME = os.path.join(ROOT, "scripts", "gds_same.py")
DRC_WINDOWS = os.path.join(ROOT, "scripts", "drc_windows.py")


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def small_gds(year, x_shift=0):
    """A GDS of one cell and one box, stamped with the given year."""
    date = struct.pack(">12h", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    box = [0, 0, 1000 + x_shift, 0, 1000, 500, 0, 500, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, date),
        record(0x02, 0x06, b"LIB\x00"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x05, 0x02, date),
        record(0x06, 0x06, b"TOP\x00"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *box)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def write(path, data):
    with open(path, "wb") as handle:
        handle.write(data)
    return path


def clip(path, boxes):
    """A window clip: boxes in um as (layer, x0, y0, x1, y1)."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    for layer, x0, y0, x1, y1 in boxes:
        index = layout.layer(layer, 0)
        top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(path)


def run(command):
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


failures = 0


def expect(name, command, code, text):
    global failures
    got, output = run(command)
    ok = got == code and text in output
    if not ok:
        failures += 1
    last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {got} (wanted {code}), {last}")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # gds_same.py
    first = write(os.path.join(out, "first.gds"), small_gds(2026))
    redated = write(os.path.join(out, "redated.gds"), small_gds(2027))
    moved = write(os.path.join(out, "moved.gds"), small_gds(2026, x_shift=5))
    cut = write(os.path.join(out, "cut.gds"), small_gds(2026)[:-6])
    text = write(os.path.join(out, "text.gds"), b"not a layout\n")
    python = sys.executable
    expect("gds_same, other dates", [python, GDS_SAME, first, redated], 0, "SAME")
    expect("gds_same, one vertex moved", [python, GDS_SAME, first, moved], 1, "record XY")
    expect("gds_same, file cut off", [python, GDS_SAME, first, cut], 2, "ERROR")
    expect("gds_same, not GDS", [python, GDS_SAME, first, text], 2, "ERROR")

    # drc_windows.py on a die of 4 x 3 windows of 10 um
    die = ["--die", "40", "30"]
    good = os.path.join(out, "windows_good")
    os.makedirs(good, exist_ok=True)
    # Window (1, 2): cell shapes and a rail that runs across the die
    clip(os.path.join(good, "window0.gds"), [(1, 9.0, 19.0, 21.0, 31.0), (2, 0.0, 20.0, 40.0, 20.5)])
    # Window (3, 0) with one small speck elsewhere, which does not count
    clip(os.path.join(good, "window1.gds"), [(1, 29.5, -0.5, 40.5, 10.5), (3, 1.0, 1.0, 1.2, 1.2)])
    second = os.path.join(out, "windows_second")
    os.makedirs(second, exist_ok=True)
    clip(os.path.join(second, "window0.gds"), [(1, 9.5, 19.5, 20.5, 30.5)])
    clip(os.path.join(second, "window1.gds"), [(1, -0.5, -0.5, 10.5, 10.5)])
    expect("drc_windows, two runs", [python, DRC_WINDOWS, *die, "--run", good, second,
                                     "--region", "0", "0", "20", "15"],
           0, "region (0, 0) to (20, 15) um: 1 of its 2 windows (50.0%)")
    expect("drc_windows, two runs, distinct count", [python, DRC_WINDOWS, *die, "--run", good, second],
           0, "all runs: 3 of the die's 12 windows (25.0%)")

    rails = os.path.join(out, "windows_rails_only")
    os.makedirs(rails, exist_ok=True)
    clip(os.path.join(rails, "window0.gds"), [(2, 0.0, 20.0, 40.0, 20.5)])
    expect("drc_windows, no small layer", [python, DRC_WINDOWS, *die, "--run", rails], 1,
           "shows the window's place")

    twice = os.path.join(out, "windows_twice")
    os.makedirs(twice, exist_ok=True)
    clip(os.path.join(twice, "window0.gds"), [(1, 9.0, 19.0, 21.0, 31.0)])
    clip(os.path.join(twice, "window1.gds"), [(1, 9.5, 19.5, 20.5, 30.5)])
    expect("drc_windows, one window twice", [python, DRC_WINDOWS, *die, "--run", twice], 1,
           "hold the same window")

    off = os.path.join(out, "windows_off_die")
    os.makedirs(off, exist_ok=True)
    clip(os.path.join(off, "window0.gds"), [(1, 49.0, 9.0, 61.0, 21.0)])
    expect("drc_windows, off the die", [python, DRC_WINDOWS, *die, "--run", off], 1, "off the die")

    empty = os.path.join(out, "windows_none")
    os.makedirs(empty, exist_ok=True)
    expect("drc_windows, no clips", [python, DRC_WINDOWS, *die, "--run", empty], 1, "no window GDS")

    print(f"{'FAIL' if failures else 'PASS'}  release scripts: {failures} wrong verdicts")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
