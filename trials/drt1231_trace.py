# Trace of a pin that the router named in DRT-1231 (no access point), for the trial trials/drt1231_trial.tcl.
#
# Reads the trial's edited database (the state that the router started from) and prints, for the pin: its cell,
# master, orientation and placement; whether the trial changed that cell or cleared that net; the pin's shapes;
# the access points that the database keeps for it (from the routing that made the database); the global router's
# cell grid lines near it; and every wire or via of any net within 0.3 um of the pin's shapes. A pin name that
# the database does not hold, or a pin without shapes, is an error.
#
# Usage: openroad -python -no_splash -exit trials/drt1231_trace.py
#   TRACE_DB    the edited database (drt1231_edited.odb)
#   TRACE_PIN   file holding the router's pin name (drt1231_pin.txt), as the router printed it
#   TRACE_DIR   folder with the trial's drt1231_changed.txt and drt1231_cleared.txt
import os
import sys

import odb

db_path = os.environ["TRACE_DB"]
pin_file = os.environ["TRACE_PIN"]
trial_dir = os.environ["TRACE_DIR"]

with open(pin_file) as f:
    printed = f.read().strip()
if not printed:
    sys.exit("trace: no pin name in " + pin_file)
# The router prints the database's escaped name; the cell and terminal part at the last '/'.
inst_name, term_name = printed.rsplit("/", 1)

with open(os.path.join(trial_dir, "drt1231_changed.txt")) as f:
    changed = set(line.strip() for line in f if line.strip())
with open(os.path.join(trial_dir, "drt1231_cleared.txt")) as f:
    cleared = set(line.strip() for line in f if line.strip())

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_text(layer, x0, y0, x1, y1):
    return "%s (%.3f, %.3f) to (%.3f, %.3f)" % (layer, um(x0), um(y0), um(x1), um(y1))


inst = block.findInst(inst_name)
if inst is None:
    sys.exit("trace: cell %s is not in the database" % inst_name)
iterm = inst.findITerm(term_name)
if iterm is None:
    sys.exit("trace: %s has no terminal %s" % (inst_name, term_name))
master = inst.getMaster()
x, y = inst.getLocation()
print("pin %s" % printed)
print("cell %s, master %s, orientation %s, origin (%.3f, %.3f), %s" %
      (inst_name, master.getName(), inst.getOrient(), um(x), um(y), inst.getPlacementStatus()))
print("cell changed by the trial's round: %s" % ("yes" if inst_name in changed else "no"))
net = iterm.getNet()
if net is None:
    print("net: none")
else:
    print("net %s: wires cleared by the round: %s; wire in the database: %s; %d terminals" %
          (net.getName(), "yes" if net.getName() in cleared else "no",
           "yes" if net.getWire() is not None else "no", len(net.getITerms()) + len(net.getBTerms())))

transform = inst.getTransform()
shapes = []
for mpin in iterm.getMTerm().getMPins():
    for geometry in mpin.getGeometry():
        # The bindings apply a transform to points only.
        corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
        for corner in corners:
            transform.apply(corner)
        rect = odb.Rect(min(c.x() for c in corners), min(c.y() for c in corners),
                        max(c.x() for c in corners), max(c.y() for c in corners))
        layer = geometry.getTechLayer().getName()
        shapes.append((layer, rect))
        print("pin shape " + box_text(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
if not shapes:
    sys.exit("trace: the pin has no shapes")

print("pin access index of the cell: %d" % inst.getPinAccessIdx())
# The bindings do not unpack a pin's access patterns, so the block's access points are searched for the pin's.
mpins = set(mpin.getId() for mpin in iterm.getMTerm().getMPins())
kept = [point for point in block.getAccessPoints()
        if point.getMPin() is not None and point.getMPin().getId() in mpins
        and point.getMPin().getMaster().getName() == master.getName()]
# A pattern's points count from the cell's origin; those that fall on this pin's shapes, once moved to the
# origin, are the candidates for this cell's pattern.
print("access points kept for the master's pin, all patterns: %d" % len(kept))


def on_shapes(px, py, layer_name):
    return any(rect.xMin() <= px <= rect.xMax() and rect.yMin() <= py <= rect.yMax()
               for layer, rect in shapes if layer == layer_name)


distinct = set()
for point in kept:
    px, py = point.getPoint()
    if on_shapes(px + x, py + y, point.getLayer().getName()):
        distinct.add((point.getLayer().getName(), px + x, py + y))
print("  of them on this pin's shapes once moved to its origin: %d distinct points" % len(distinct))
for layer_name in sorted(set(d[0] for d in distinct)):
    points = sorted((px, py) for name, px, py in distinct if name == layer_name)
    print("    %s: x %.3f to %.3f, y %.3f to %.3f" % (layer_name, um(min(p[0] for p in points)),
          um(max(p[0] for p in points)), um(min(p[1] for p in points)), um(max(p[1] for p in points))))
preferred = iterm.getPrefAccessPoints()
print("preferred access points of the pin: %d" % len(preferred))
for point in preferred:
    px, py = point.getPoint()
    print("  (%.3f, %.3f) in the die, on %s" % (um(px + x), um(py + y), point.getLayer().getName()))

xmin = min(rect.xMin() for _, rect in shapes)
xmax = max(rect.xMax() for _, rect in shapes)
ymin = min(rect.yMin() for _, rect in shapes)
ymax = max(rect.yMax() for _, rect in shapes)
grid = block.getGCellGrid()
if grid is None:
    sys.exit("trace: the database has no global routing grid")
near = 3 * dbu
grid_x = [g for g in grid.getGridX() if xmin - near <= g <= xmax + near]
grid_y = [g for g in grid.getGridY() if ymin - near <= g <= ymax + near]
print("grid lines within 3 um: x %s, y %s" % (", ".join("%.3f" % um(g) for g in grid_x),
                                            ", ".join("%.3f" % um(g) for g in grid_y)))
all_x = list(grid.getGridX())
all_y = list(grid.getGridY())
column = max(i for i, g in enumerate(all_x) if g <= xmin)
row = max(i for i, g in enumerate(all_y) if g <= ymin)
print("pin's lower left in grid cell column %d, row %d, of %d by %d" % (column, row, len(all_x), len(all_y)))

margin = int(0.3 * dbu)
window = (xmin - margin, ymin - margin, xmax + margin, ymax + margin)


# The bindings' rectangles from different calls do not compare with each other, so the test is on coordinates.
def in_window(box):
    return (box.xMax() >= window[0] and box.xMin() <= window[2] and box.yMax() >= window[1]
            and box.yMin() <= window[3])

print("wires and vias within 0.3 um of the pin's shapes:")
found = 0
for other in block.getNets():
    wire = other.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if not in_window(box):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = "via " + (via.getName() if via is not None else "?")
            else:
                layer = shape.getTechLayer().getName()
            print("  %s: %s" % (other.getName(), box_text(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            found += 1
print("  %d shapes" % found)
