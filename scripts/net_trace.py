# Whether two points of a GDS lie on one conductor, traced through the layout's own layers in a window
#   klayout -b -r scripts/net_trace.py -rd gds=FILE -rd window="X0 Y0 X1 Y1" -rd a="X Y" -rd b="X Y" \
#     [-rd expect=separate|joined]
# Coordinates are in um; a and b are points on Metal1 (drawing or pin shapes). The trace runs in the window
# only, from a, through Metal1 to Metal5 and their vias, and down through contacts to poly and to diffusion
# outside the poly (so a transistor's gate does not join its source or drain). It prints every shape of each
# layer that the trace reached, and CHECK PASS when the verdict is the expected one (default: separate).
# It stands in for sign-off's layout-versus-schematic check where that check reports a short between two
# nets: it reads the GDS with no extraction tool between, so a short that it does not find is not in the
# drawn shapes of the window. A trace from a that reaches the window's edge leaves 'separate' undecided, which
# fails.
import sys
import pya

def fail(message):
    print("CHECK FAIL net trace: " + message)
    sys.exit(1)

for name in ("gds", "window", "a", "b"):
    if name not in globals():
        fail("-rd %s is not given" % name)
want = globals().get("expect", "separate")
if want not in ("separate", "joined"):
    fail("expect is '%s', not separate or joined" % want)

try:
    layout = pya.Layout()
    layout.read(gds)
except Exception as error:
    fail("cannot read %s: %s" % (gds, error))
top = layout.top_cell()
dbu = layout.dbu

def numbers(text, count, what):
    values = text.split()
    if len(values) != count:
        fail("%s is '%s', not %d numbers" % (what, text, count))
    try:
        return [float(v) for v in values]
    except ValueError:
        fail("%s is '%s', not numbers" % (what, text))

x0, y0, x1, y1 = numbers(window, 4, "window")
box = pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
clip = pya.Region(box)

# IHP SG13G2 layer numbers (layer, datatype)
LAYERS = {
    "Activ": [(1, 0)], "GatPoly": [(5, 0)], "Cont": [(6, 0)],
    "Metal1": [(8, 0), (8, 2)], "Via1": [(19, 0)], "Metal2": [(10, 0), (10, 2)], "Via2": [(29, 0)],
    "Metal3": [(30, 0), (30, 2)], "Via3": [(49, 0)], "Metal4": [(50, 0), (50, 2)], "Via4": [(66, 0)],
    "Metal5": [(67, 0), (67, 2)],
}
region = {}
for name, pairs in LAYERS.items():
    shapes = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += pya.Region(top.begin_shapes_rec_touching(index, box))
    region[name] = (shapes & clip).merged()
if region["Metal1"].is_empty():
    fail("no Metal1 in the window %s" % window)
region["Diffusion"] = (region["Activ"] - region["GatPoly"]).merged()
# Conductors joined by each cut layer
JOINS = [("Diffusion", "Cont"), ("GatPoly", "Cont"), ("Cont", "Metal1"), ("Metal1", "Via1"), ("Via1", "Metal2"),
         ("Metal2", "Via2"), ("Via2", "Metal3"), ("Metal3", "Via3"), ("Via3", "Metal4"), ("Metal4", "Via4"),
         ("Via4", "Metal5")]

def probe(point, what):
    px, py = numbers(point, 2, what)
    spot = pya.Region(pya.Box(int(round(px / dbu)) - 1, int(round(py / dbu)) - 1,
                              int(round(px / dbu)) + 1, int(round(py / dbu)) + 1))
    found = region["Metal1"].interacting(spot)
    if found.is_empty():
        fail("%s (%s) lies on no Metal1 shape" % (what, point))
    return spot, found

spot_a, start = probe(a, "a")
spot_b, _ = probe(b, "b")
reached = {name: pya.Region() for name in region}
reached["Metal1"] = start
for _ in range(1000):
    grown = False
    for first, second in JOINS:
        for near, far in ((first, second), (second, first)):
            more = region[far].interacting(reached[near])
            if (more - reached[far]).is_empty():
                continue
            reached[far] = (reached[far] + more).merged()
            grown = True
    if not grown:
        break
else:
    fail("the trace did not settle in 1000 steps")

for name in ("Diffusion", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
             "Via4", "Metal5"):
    for polygon in reached[name].each():
        box_um = polygon.bbox().to_dtype(dbu)
        print("  %-9s (%.3f, %.3f) to (%.3f, %.3f)" % (name, box_um.left, box_um.bottom, box_um.right, box_um.top))
edge = pya.Region(box) - pya.Region(box.enlarged(-2, -2))
at_edge = any(not reached[name].interacting(edge).is_empty() for name in reached)
joined = not reached["Metal1"].interacting(spot_b).is_empty()
verdict = "joined" if joined else "separate"
if verdict == "separate" and at_edge:
    fail("the trace from a reaches the window's edge and may go on outside it, so 'separate' is not decided")
message = "a (%s) and b (%s) %s in the window %s of %s" % (a, b, verdict, window, gds)
if verdict == want:
    print("CHECK PASS net trace: " + message)
    sys.exit(0)
fail(message + ", expected " + want)
