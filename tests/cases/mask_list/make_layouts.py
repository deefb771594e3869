#!/usr/bin/env python3
# Small layouts for the mask list

from pathlib import Path

import klayout.db as db

FOLDER = Path(__file__).resolve().parent
FIN = (2, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
M2_LABEL = (20, 2)


def build(variant):
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (FIN, M1, M2, V1, M2_LABEL)}

    # Label alone, no polygon
    if variant == "empty":
        top = layout.create_cell("block")
        top.shapes(layers[M2_LABEL]).insert(db.Text("net1", db.Trans(100, 1020)))
        return layout

    # Standard cell with three fins and two M1 pins
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    for row in range(3):
        right = 150 if variant == "library" and row == 2 else 200
        inverter.shapes(layers[FIN]).insert(db.Box(0, 100 * row, right, 100 * row + 20))
    inverter.shapes(layers[M1]).insert(db.Box(20, 0, 40, 300))
    inverter.shapes(layers[M1]).insert(db.Box(160, 0, 180, 300))

    # Via from M1 to M2
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layers[M1]).insert(db.Box(-20, -20, 20, 20))
    if variant != "no_v1":
        via.shapes(layers[V1]).insert(db.Box(-10, -10, 10, 10))
    via.shapes(layers[M2]).insert(db.Box(-30, -20, 30, 20))

    # Spare module, one level deeper
    spare = layout.create_cell("SPARE_MODULE")
    spare.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    spare.insert(db.CellInstArray(inverter.cell_index(), db.Trans(400, 0)))
    spare.shapes(layers[M1]).insert(db.Box(0, 350, 600, 370))

    top = layout.create_cell("block")

    # Cells, one of them as an array of three
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 600, 500)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1000, 0), db.Vector(300, 0), db.Vector(0, 0), 3, 1))
    top.insert(db.CellInstArray(spare.cell_index(), db.Trans(0, 5000)))
    if variant == "cells":
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(4000, 0)))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(4030, 150)))

    # Wiring
    top.shapes(layers[M2]).insert(db.Box(0, 1000, 5000, 1040))
    if variant == "metal":
        top.shapes(layers[M2]).insert(db.Box(0, 2100, 5000, 2140))
    else:
        top.shapes(layers[M2]).insert(db.Box(0, 2000, 5000, 2040))
    top.shapes(layers[M2]).insert(db.Path([db.Point(0, 3000), db.Point(5000, 3000)], 40))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(2000, 1020)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(3000, 1020)))

    # The metal change replaces a bare M1 pad by a via whose own M1 pad is identical
    if variant == "metal":
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(1000, 1000)))
        top.shapes(layers[M2_LABEL]).insert(db.Text("net2", db.Trans(100, 1020)))
    else:
        top.shapes(layers[M1]).insert(db.Box(980, 980, 1020, 1020))
        top.shapes(layers[M2_LABEL]).insert(db.Text("net1", db.Trans(100, 1020)))
    return layout


def main():
    # Leave out the time stamps, so a rerun gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for variant in ("before", "metal", "cells", "library", "no_v1", "empty"):
        path = FOLDER / f"{variant}.gds"
        build(variant).write(str(path), options)
        print(f"make layouts: wrote {path.name}")

    # Cut the reference layout short
    data = (FOLDER / "before.gds").read_bytes()
    (FOLDER / "truncated.gds").write_bytes(data[:len(data) // 2])
    print("make layouts: wrote truncated.gds")


if __name__ == "__main__":
    main()
