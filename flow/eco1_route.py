# Routing of the nets that ECO 1 touched, with every other net held. The router moves neighbouring wires and clock
# trunks even when they are fixed, so in this scratch session every other signal and clock net becomes a special
# net whose shapes are special wires, which the router treats as obstructions. The session reads the patched DEF,
# because making nets special on a database read from .odb crashes. Only the routed nets' routing is taken back,
# by scripts/def_splice.py.
#
# A held wire that crosses a new cell on M1 to M3 blocks the cell's pins: in trial A1, with every such wire held,
# 40 shorts at the new cells' pins and at the clock-gate enables were left after 12 iterations. The signal nets of
# such wires are therefore routed again with the touched ones. Releasing every held net near the violations instead
# (trial A2, 579 nets) made 4,818 violations that did not fall below 1,900. Violations left after the last
# iteration are reported, and the database is written for sign-off to judge.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform = os.environ['PLATFORM']
eco = os.environ['ECO_BUILD']
threads = int(os.environ.get('NUM_THREADS', '8'))
iterations = 16
grid = 1000

tech = Tech()
tech.readLef(f'{platform}/lef/asap7_tech_1x_201209.lef')
for vt in ('L', 'R', 'SL'):
    tech.readLef(f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef')
for macro in ('fakeram_256x128', 'fakeregfile_64x64'):
    tech.readLef(f'{platform}/lef/{macro}.lef')
design = Design(tech)
design.readDef(f'{eco}/6_1_patched.def')
block = design.getBlock()
design.evalTclString(f'set_thread_count {threads}')

with open(f'{eco}/touched_nets.txt') as handle:
    touched = set(handle.read().split())
released = set()
routed_names = set(touched)

# Held nets whose shapes on M1 to M3 cross a new cell's outline block its pins, so they are routed with it.
pin_layers = {'M1', 'V1', 'M2', 'V2', 'M3'}
footprints = {}
with open(f'{eco}/cells.txt') as handle:
    for line in handle:
        kind, name, *rest = line.split()
        if kind != 'added':
            continue
        inst = block.findInst(name)
        box = inst.getBBox()
        for gx in range(box.xMin() // grid, box.xMax() // grid + 1):
            for gy in range(box.yMin() // grid, box.yMax() // grid + 1):
                footprints.setdefault((gx, gy), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def crosses_footprint(layer, x0, y0, x1, y1):
    if layer.getName() not in pin_layers:
        return False
    for gx in range(x0 // grid, x1 // grid + 1):
        for gy in range(y0 // grid, y1 // grid + 1):
            for fx0, fy0, fx1, fy1 in footprints.get((gx, gy), ()):
                if x0 < fx1 and fx0 < x1 and y0 < fy1 and fy0 < y1:
                    return True
    return False


# held nets as special wires
started = time.time()
held = 0
shapes = 0
unrouted = []
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND') or net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in routed_names:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(name)
        continue
    clock = net.getSigType() == 'CLOCK'
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    boxes = []
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not clock and any(crosses_footprint(*box) for box in boxes):
        odb.dbWire_destroy(wire)
        released.add(name)
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, 'NONE')
    shapes += len(boxes)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f'eco route: {held} nets held as {shapes} special shapes in {time.time() - started:.0f} s')
if unrouted:
    print(f'eco route: FAIL {len(unrouted)} held nets have no wires: {" ".join(unrouted[:10])}')
    sys.exit(1)

routed_names = touched | released
with open(f'{eco}/released_nets.txt', 'w') as handle:
    handle.write(''.join(f'{name}\n' for name in sorted(released)))
routed = [name for name in routed_names if block.findNet(name) is not None]
print(f'eco route: {len(routed)} nets to route ({len(touched)} touched, {len(released)} released)')
report = f'{eco}/reports/6_2_route_drc.rpt'
design.evalTclString('set_routing_layers -signal M2-M7 -clock M4-M7')
design.evalTclString(f'global_route -congestion_iterations 30 -allow_congestion '
                     f'-congestion_report_file {eco}/reports/6_2_route_congestion.rpt')
design.evalTclString(f'detailed_route -output_drc {report} -drc_report_iter_step 5 -droute_end_iter {iterations} '
                     f'-verbose 1')
design.evalTclString(f'write_def {eco}/6_2_routed.def')

# violations left
with open(report) as handle:
    violations = len(re.findall(r'^\s*violation type:', handle.read(), re.M))
print(f'eco route: {violations} router violations left after {iterations} iterations')
