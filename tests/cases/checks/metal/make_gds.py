#!/usr/bin/env python3
import os
import sys

import klayout.db as db

POLY = (66, 20)
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
MET2_LABEL = (69, 5)
LI1_LABEL = (67, 5)


def layout(change=None):
    result = db.Layout()
    result.dbu = 0.001
    top = result.create_cell("metal_case")
    inverter = result.create_cell("inverter")

    # CELL
    inverter.shapes(result.layer(*POLY)).insert(db.Box(300, 0, 450, 2720))
    inverter.shapes(result.layer(*LI1)).insert(db.Box(100, 500, 270, 2200))
    inverter.shapes(result.layer(*LI1)).insert(db.Box(480, 500, 650, 2200))
    inverter.shapes(result.layer(*MCON)).insert(db.Box(100, 1300, 270, 1470))
    inverter.shapes(result.layer(*MET1)).insert(db.Box(0, -240, 920, 240))
    for x in (0, 4600, 9200):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(x, 0))))

    # WIRING
    met2_end = 9800 if change == "met2" else 9400
    top.shapes(result.layer(*MET1)).insert(db.Box(100, 1230, 900, 1530))
    top.shapes(result.layer(*VIA)).insert(db.Box(690, 1305, 840, 1455))
    top.shapes(result.layer(*MET2)).insert(db.Box(620, 1240, met2_end, 1520))
    top.shapes(result.layer(*MET2_LABEL)).insert(db.Text("data", db.Trans(db.Point(700, 1380))))
    if change == "li1":
        top.shapes(result.layer(*LI1)).insert(db.Box(5300, 2400, 5470, 2600))
    if change == "label":
        top.shapes(result.layer(*LI1_LABEL)).insert(db.Text("spare", db.Trans(db.Point(5380, 1300))))
    return result


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, change in (("base", None), ("met2", "met2"), ("li1", "li1"), ("label", "label")):
        layout(change).write(os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    main()
