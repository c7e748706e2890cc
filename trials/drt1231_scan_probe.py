# Probe of trials/drt1231_scan.py: writes a copy of a database in which one net has an added VIA12 at a given point,
# so that the scan can be seen to report a via on a pin in a tile without the pin's access points. The copy is a
# bad input made for that purpose and is never used by the flow.
#
# Usage: openroad -python -no_splash -exit trials/drt1231_scan_probe.py
#   PROBE_IN    database to copy
#   PROBE_OUT   the copy with the added via
#   PROBE_NET   net that gets the via
#   PROBE_X, PROBE_Y   the via's origin in um
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
net = block.findNet(os.environ["PROBE_NET"])
if net is None or net.getWire() is None:
    sys.exit("probe: net %s is missing or has no wires" % os.environ["PROBE_NET"])
via = tech.findVia("VIA12")
layer = tech.findLayer("M1")
if via is None or layer is None:
    sys.exit("probe: the technology has no VIA12 or M1")
x = int(round(float(os.environ["PROBE_X"]) * dbu))
y = int(round(float(os.environ["PROBE_Y"]) * dbu))
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(via)
encoder.end()
odb.write_db(db, os.environ["PROBE_OUT"])
print("probe: VIA12 added to %s at (%.3f, %.3f)" % (net.getName(), x / dbu, y / dbu))
