# Two inverters joined by a 110 um Metal2 wire on the input of the first. In the bad case the wire reaches
# the driving inverter only through a Metal3 bridge, so the gate is unprotected while Metal2 is etched;
# the kit's deck passes it, and the strict copy must mark it. In the good case the wire joins the
# driver on Metal2.
# klayout -b -r make_case.py -rd cells=STDCELL.gds -rd joined=metal2|metal3 -rd output=OUT.gds
import pya

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
gate_x = 0.0
driver_x = 120.0
for x in (gate_x, driver_x):
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(x, 0.0)))


def draw(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))


# input pin A of the gate up to the long wire
draw(VIA1, gate_x + 0.37, 1.59, gate_x + 0.56, 1.78)
wire_end = driver_x + 1.3 if joined == "metal2" else driver_x - 10.0
draw(METAL2, gate_x + 0.2, 1.4, wire_end, 2.4)

# output pin Y of the driver up to Metal2, and the bridge on Metal3
draw(VIA1, driver_x + 0.875, 1.7, driver_x + 1.065, 1.89)
draw(METAL2, driver_x + 0.8, 1.4, driver_x + 1.3, 2.4)
if joined == "metal3":
    draw(VIA2, driver_x - 10.5, 1.7, driver_x - 10.31, 1.89)
    draw(VIA2, driver_x + 0.9, 1.7, driver_x + 1.09, 1.89)
    draw(METAL3, driver_x - 10.7, 1.5, driver_x + 1.3, 2.1)

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
