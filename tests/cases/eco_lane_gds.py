#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_lane_gds.py: two small layouts whose lane cells differ
# ---------------------------------------------------------------------------
# eco_lane_gds.py BASE.gds ECO.gds: each holds a top cell with one lane
# cell, and the ECO's lane has one shape more on M2.
import sys

import klayout.db as db


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    lane = layout.create_cell("scu_lane")
    metal = layout.layer(20, 0)
    lane.shapes(metal).insert(db.Box(0, 0, 1000, 100))
    if extra:
        lane.shapes(metal).insert(db.Box(0, 200, 1000, 300))
    top = layout.create_cell("scu_top")
    top.insert(db.CellInstArray(lane.cell_index(), db.Trans()))
    layout.write(path)


write(sys.argv[1], False)
write(sys.argv[2], True)
