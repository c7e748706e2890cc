# Scan of a routed database for pins that can stop an incremental detailed routing with DRT-1231, for the trial
# trials/drt1231_trial.tcl.
#
# In an incremental routing, a router worker takes as terminals the pins on which a net's kept wires end inside
# its route box, and it stops with DRT-1231 when none of such a pin's access points lies inside that box (the
# router's FlexDRWorker::initNet_term_helper and initNets_searchRepair_pin2epMap, as read in its source). This scan
# finds every contact of a kept wire with a pin of its own net (a via's origin, or a wire's center line cut at a
# tile's edge, on a pin shape of that layer; an uncut wire end has its extension and does not count), and reports the contacts whose worker tile holds none of the pin's access points. The tiles are
# TILE global-routing cells square, counted from cell OFFSET; the access points are those that the database keeps
# for the pin's master pin, in every pattern, which fall on this pin's shapes once moved to the cell's origin.
# A pin with contacts but no such access point at all is reported too. The contacts of nets listed in SKIP_NETS
# (the nets whose wires the trial cleared) are left out, as those nets have no wires in the trial.
#
# Usage: openroad -python -no_splash -exit trials/drt1231_scan.py
#   SCAN_DB    the database to scan
#   SCAN_TILE  tile size in global-routing cells (7)
#   SCAN_OFFSET  the first tile's cell (0)
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SCAN_DB"])
tile = int(os.environ.get("SCAN_TILE", "7"))
offset = int(os.environ.get("SCAN_OFFSET", "0"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("scan: the database has no global routing grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())


def cell_index(lines, value):
    low, high = 0, len(lines) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


def tile_of(x, y):
    return ((cell_index(grid_x, x) - offset) // tile, (cell_index(grid_y, y) - offset) // tile)


tile_edges_x = [g for i, g in enumerate(grid_x) if (i - offset) % tile == 0]
tile_edges_y = [g for i, g in enumerate(grid_y) if (i - offset) % tile == 0]


def tiles_at(x, y):
    """The tiles whose route box holds the point: both tiles where it lies on an edge."""
    tiles = set()
    for dx in (0, -1):
        for dy in (0, -1):
            tx, ty = tile_of(x + dx, y + dy)
            tiles.add((tx, ty))
    return set(t for t in tiles if t_contains(t, x, y))


die = block.getDieArea()


def t_contains(t, x, y):
    """Whether tile t's route box, from its first cell's lower edge to the next tile's, holds the point."""
    first_x, first_y = t[0] * tile + offset, t[1] * tile + offset
    x0 = grid_x[max(0, first_x)] if first_x < len(grid_x) else die.xMax()
    y0 = grid_y[max(0, first_y)] if first_y < len(grid_y) else die.yMax()
    x1 = grid_x[first_x + tile] if 0 <= first_x + tile < len(grid_x) else die.xMax()
    y1 = grid_y[first_y + tile] if 0 <= first_y + tile < len(grid_y) else die.yMax()
    return x0 <= x <= x1 and y0 <= y <= y1


# access points by master pin: (layer, x, y) from the cell's origin
points_of = {}
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    px, py = point.getPoint()
    key = (mpin.getMaster().getName(), mpin.getId())
    points_of.setdefault(key, set()).add((point.getLayer().getName(), px, py))


def pin_shapes(iterm):
    inst = iterm.getInst()
    transform = inst.getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
            for corner in corners:
                transform.apply(corner)
            shapes.append((layer.getName(), min(c.x() for c in corners), min(c.y() for c in corners),
                           max(c.x() for c in corners), max(c.y() for c in corners), mpin))
    return shapes


skip = set()
if os.environ.get("SKIP_NETS"):
    with open(os.environ["SKIP_NETS"]) as f:
        skip = set(line.strip() for line in f if line.strip())

contacts = 0
pins_with_contacts = set()
reported = []
nets = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in skip or net.getSigType() in ("POWER", "GROUND"):
        continue
    nets += 1
    iterms = [(iterm, pin_shapes(iterm)) for iterm in net.getITerms()]
    ends = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                cx = (box.xMin() + box.xMax()) // 2
                cy = (box.yMin() + box.yMax()) // 2
                ends.add((via.getBottomLayer().getName(), cx, cy, "via"))
                ends.add((via.getTopLayer().getName(), cx, cy, "via"))
            else:
                # A wire's center line is cut where it crosses a tile's edge, and that cut end counts.
                layer = shape.getTechLayer().getName()
                half = min(box.dx(), box.dy()) // 2
                if box.dx() >= box.dy():
                    cy = box.yMin() + half
                    for edge in tile_edges_x:
                        if box.xMin() + half < edge < box.xMax() - half:
                            ends.add((layer, edge, cy, "cut"))
                else:
                    cx = box.xMin() + half
                    for edge in tile_edges_y:
                        if box.yMin() + half < edge < box.yMax() - half:
                            ends.add((layer, cx, edge, "cut"))
    for iterm, shapes in iterms:
        touching = [(layer, x, y, kind) for layer, x, y, kind in ends
                    if any(name == layer and x0 <= x <= x1 and y0 <= y <= y1 for name, x0, y0, x1, y1, _ in shapes)]
        if not touching:
            continue
        inst = iterm.getInst()
        ox, oy = inst.getLocation()
        name = inst.getName() + "/" + iterm.getMTerm().getName()
        pins_with_contacts.add(name)
        points = set()
        for layer_name, x0, y0, x1, y1, mpin in shapes:
            for layer, px, py in points_of.get((mpin.getMaster().getName(), mpin.getId()), ()):
                x, y = px + ox, py + oy
                if any(name2 == layer and a0 <= x <= a1 and b0 <= y <= b1 for name2, a0, b0, a1, b1, _ in shapes):
                    points.add((layer, x, y))
        for layer, x, y, kind in touching:
            contacts += 1
            for t in tiles_at(x, y):
                if not any(t_contains(t, px, py) for _, px, py in points):
                    reported.append((name, net.getName(), layer, x, y, kind, t, len(points)))

vias = [r for r in reported if r[5] == "via"]
cuts = [r for r in reported if r[5] != "via"]
print("scan: %d nets with wires, %d wire contacts on %d pins; tiles of %d cells from cell %d" %
      (nets, contacts, len(pins_with_contacts), tile, offset))
print("scan: %d via contacts in a tile that holds none of the pin's access points" % len(vias))
print("scan: %d wire cuts at a tile edge on a pin, in a tile that holds none of its access points" % len(cuts))
for name, net_name, layer, x, y, kind, t, count in vias + cuts:
    print("  %s (net %s): %s on %s at (%.3f, %.3f), tile %s, %d access points on the pin" %
          (name, net_name, "via" if kind == "via" else "wire cut at a tile edge", layer, x / dbu, y / dbu, t, count))
