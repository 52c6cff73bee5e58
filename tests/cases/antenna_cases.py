"""Inputs for make antenna-check: one SRAM with a long Metal3 wire on an
address pin, without a diode (antenna_open.gds, must fail) and with a diode
joined to the pin by Metal2 (antenna_diode.gds, must pass)."""
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

# B_ADDR[4] of the two-port macro: a 0.26 um Metal2 square on its south edge
pin_left, pin_right = 337.615, 337.875
wire_length = 300.0
metal1, via1, metal2, via2, metal3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def build(name, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"))
    if with_diode:
        layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    top = layout.create_cell("rxfec")
    macro = layout.cell("RM_IHPSG13_2P_512x32_c2_bm_bist")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans()))

    # Metal2 stub down from the pin, then the Metal3 wire to the west
    middle = (pin_left + pin_right) / 2
    box(top, layout, metal2, pin_left, -6.0, pin_right, 0.26)
    box(top, layout, via2, middle - 0.095, -5.9, middle + 0.095, -5.71)
    box(top, layout, metal3, middle - wire_length, -6.0, middle + 0.2, -5.6)

    # The diode sits below the stub, its pin joined to the stub by Via1
    if with_diode:
        diode = layout.cell("sg13g2_antennanp")
        origin = db.DPoint(middle - 0.68, -14.0)
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(db.DVector(origin.x, origin.y))))
        via_x = origin.x + 0.68
        via_y = origin.y + 2.38
        box(top, layout, via1, via_x - 0.095, via_y - 0.095, via_x + 0.095, via_y + 0.095)
        box(top, layout, metal1, via_x - 0.3, via_y - 0.3, via_x + 0.3, via_y + 0.3)
        box(top, layout, metal2, pin_left, via_y - 0.2, pin_right, -6.0)

    # Only the cells that the top uses are written
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, name), options)


build("antenna_open.gds", False)
build("antenna_diode.gds", True)
