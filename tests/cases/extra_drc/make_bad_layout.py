#!/usr/bin/env python3
"""Writes a bad input of the extra DRC stand-in (scripts/extra_drc.py): a GDS of 1,500 x 1,000 um whose
top cell maxixe_tnr holds

- a Metal1 plate of 40 x 40 um, wider than the 30 um that the kit allows without a slit (Slt.c.M1),
  across the line between the first two tile columns at a tile size of 700 um, so that it lies in the
  border of two tiles and must be counted once;
- an instance of a cell named like the kit's macros (RM_IHPSG13_BAD) that holds a Metal1 line 0.1 um
  wide, narrower than the kit's 0.16 um (M1.a), which the stand-in takes out as a black box and must
  not count;
- four Metal1 squares of 1 um at the corners, which break no rule and set the die's extent;
- with --passivation, a passivation opening of 100 x 100 um as well, a layer whose rules reach
  further than a tile's border, on which the stand-in must refuse to run.

Run under a Python that has the klayout module. The GDS is written at run time and not committed.
"""
import argparse

import klayout.db as db

METAL1 = (8, 0)
PASSIV = (9, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--passivation", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(*METAL1)
    top = layout.create_cell("maxixe_tnr")
    for x, y in ((0, 0), (1499, 0), (0, 999), (1499, 999)):
        top.shapes(metal1).insert(db.DBox(x, y, x + 1, y + 1))
    top.shapes(metal1).insert(db.DBox(480, 300, 520, 340))
    box = layout.create_cell("RM_IHPSG13_BAD")
    box.shapes(metal1).insert(db.DBox(0, 0, 0.1, 10))
    top.insert(db.DCellInstArray(box.cell_index(), db.DTrans(1200, 700)))
    if args.passivation:
        top.shapes(layout.layer(*PASSIV)).insert(db.DBox(200, 600, 300, 700))
    layout.write(args.out)


if __name__ == "__main__":
    main()
