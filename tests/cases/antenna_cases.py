# Antenna cases for scripts/antenna_check, one top cell each, written as GDS by
#   klayout -b -r tests/cases/antenna_cases.py -rd output=FILE
# A gate of 0.065 um2 reaches Metal2 through its own contact, Metal1 and one via. The Metal2 wire sets the
# ratio: 1.85 from Metal1 plus 0.2 um times the length over the gate area.
#   over_230       Metal2 ratio 230, no diode: fails
#   over_210       Metal2 ratio 210, no diode: stands
#   diode_metal1   ratio 300, a diode joined at Metal1: passes
#   diode_metal3   ratio 300, a diode joined only through Metal3: fails, although the kit's deck passes it
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
layers = {name: layout.layer(number, 0) for name, number in
          {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8, "via1": 19, "metal2": 10, "via2": 29, "metal3": 30}.items()}


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


def cut(cell, layer, x, y):
    box(cell, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def wire_length(ratio):
    return (ratio - 1.846) * 0.065 / 0.2


def gate(name, ratio):
    cell = layout.create_cell(name)
    box(cell, "activ", 0, 0, 1.0, 0.5)
    box(cell, "gatpoly", 0.435, -0.2, 0.565, 1.2)
    box(cell, "gatpoly", 0.3, 1.2, 0.7, 1.6)
    box(cell, "cont", 0.41, 1.31, 0.57, 1.47)
    box(cell, "metal1", 0.3, 1.25, 0.7, 1.55)
    cut(cell, "via1", 0.5, 1.4)
    box(cell, "metal2", 0.4, 1.3, 0.4 + wire_length(ratio), 1.5)
    return cell


def diode(cell, x, y):
    box(cell, "activ", x, y, x + 1.0, y + 1.0)
    box(cell, "cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, "metal1", x + 0.3, y + 0.3, x + 0.7, y + 0.7)


gate("over_230", 230)
gate("over_210", 210)

cell = gate("diode_metal1", 300)
diode(cell, -1.5, 1.0)
box(cell, "metal1", -1.2, 1.25, 0.7, 1.55)

cell = gate("diode_metal3", 300)
diode(cell, -3.0, 3.0)
cut(cell, "via1", -2.5, 3.5)
box(cell, "metal2", -2.7, 3.3, -2.3, 3.7)
cut(cell, "via2", -2.5, 3.5)
cut(cell, "via2", 0.5, 1.4)
box(cell, "metal3", -2.7, 1.2, 0.7, 3.7)

layout.write(output)
