# Routing of the nets that ECO 1 touched, with every other net held. The router moves neighbouring wires and clock
# trunks even when they are fixed, so in this scratch session every other signal and clock net becomes a special
# net whose shapes are special wires, which the router treats as obstructions. The session reads the patched DEF,
# because making nets special on a database read from .odb crashes. Only the touched nets' routing is taken back,
# by scripts/def_splice.py.
import os
import sys
import time

import odb
from openroad import Design, Tech

platform = os.environ['PLATFORM']
eco = os.environ['ECO_BUILD']
threads = int(os.environ.get('NUM_THREADS', '8'))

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

# held nets as special wires
started = time.time()
held = 0
shapes = 0
unrouted = []
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND') or net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    odb.dbSBox_create(swire, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                      y + box.yMax(), 'NONE')
                    shapes += 1
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), 'NONE')
                shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f'eco route: {held} nets held as {shapes} special shapes in {time.time() - started:.0f} s')
if unrouted:
    print(f'eco route: FAIL {len(unrouted)} held nets have no wires: {" ".join(unrouted[:10])}')
    sys.exit(1)

# the touched nets, from guides of their own
routed = [name for name in touched if block.findNet(name) is not None]
print(f'eco route: {len(routed)} touched nets to route')
design.evalTclString('set_routing_layers -signal M2-M7 -clock M4-M7')
design.evalTclString(f'global_route -congestion_iterations 30 -allow_congestion '
                     f'-congestion_report_file {eco}/reports/6_2_route_congestion.rpt')
design.evalTclString(f'detailed_route -output_drc {eco}/reports/6_2_route_drc.rpt -drc_report_iter_step 5 '
                     f'-verbose 1')
design.evalTclString(f'write_def {eco}/6_2_routed.def')
