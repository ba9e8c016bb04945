#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_windows.py : writes the two window layouts of this case
# -----------------------------------------------------------------------------
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).resolve().parent

# Window squares as (column, row) of 10 um on a 30 x 20 um die
for index, (column, row) in enumerate([(1, 0), (2, 1)]):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pcs_top")
    metal = layout.layer(19, 0)
    boundary = layout.layer(235, 0)
    top.shapes(boundary).insert(kdb.DBox(0, 0, 30, 20))

    # Short wires in the middle of the square and one that reaches 1 um past
    # its edge
    left, bottom = column * 10.0, row * 10.0
    for track in range(12):
        y = bottom + 2.5 + track * 0.4
        top.shapes(metal).insert(kdb.DBox(left + 3.0, y, left + 7.0, y + 0.1))
    top.shapes(metal).insert(kdb.DBox(left - 1.0, bottom + 5.0, left + 1.0, bottom + 5.1))

    (HERE / "signoff" / "drc").mkdir(parents=True, exist_ok=True)
    layout.write(str(HERE / "signoff" / "drc" / f"window{index}.gds"))
