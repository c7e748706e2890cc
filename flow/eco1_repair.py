# Repair of the violations that the ECO's routing left, on its spliced DEF. Only the nets at the violations are
# routed again: those the report names, and the held signal nets with shapes on the violation's layer or the two
# below or above it, within 0.3 um of it. Clock nets and every other net are held as special wires, as in
# flow/eco1_route.py.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform = os.environ['PLATFORM']
eco = os.environ['ECO_BUILD']
threads = int(os.environ.get('NUM_THREADS', '8'))
iterations = 12
grid = 1000
margin = 300

tech = Tech()
tech.readLef(f'{platform}/lef/asap7_tech_1x_201209.lef')
for vt in ('L', 'R', 'SL'):
    tech.readLef(f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef')
for macro in ('fakeram_256x128', 'fakeregfile_64x64'):
    tech.readLef(f'{platform}/lef/{macro}.lef')
design = Design(tech)
design.readDef(f'{eco}/6_2_spliced.def')
block = design.getBlock()
design.evalTclString(f'set_thread_count {threads}')
units = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers()]

# violations of the first routing
with open(f'{eco}/reports/6_2_route_drc.rpt') as handle:
    violations = re.findall(r'violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - '
                            r'\(([\d.]+), ([\d.]+)\) on Layer (\S+)', handle.read())
if not violations:
    print('eco repair: FAIL no violations read from the routing report')
    sys.exit(1)
windows = []
named = set()
for kind, sources, *corners, layer_name in violations:
    x0, y0, x1, y1 = (int(round(float(value) * units)) for value in corners)
    position = layers.index(layer_name)
    windows.append((set(layers[max(0, position - 2):position + 3]), x0 - margin, y0 - margin, x1 + margin,
                    y1 + margin))
    named |= {source[4:].replace('\\', '') for source in sources.split() if source.startswith('net:')}


def near_violation(layer, x0, y0, x1, y1):
    for names, wx0, wy0, wx1, wy1 in windows:
        if layer.getName() in names and x0 < wx1 and wx0 < x1 and y0 < wy1 and wy0 < y1:
            return True
    return False


# held nets as special wires, the nets at the violations without their wires
started = time.time()
held = 0
rerouted = set()
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND') or net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if wire is None:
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
    if not clock and (name.replace('\\', '') in named or any(near_violation(*box) for box in boxes)):
        odb.dbWire_destroy(wire)
        rerouted.add(name)
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, 'NONE')
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f'eco repair: {len(violations)} violations, {len(rerouted)} nets at them routed again, {held} held, '
      f'in {time.time() - started:.0f} s')
with open(f'{eco}/repaired_nets.txt', 'w') as handle:
    handle.write(''.join(f'{name}\n' for name in sorted(rerouted)))

report = f'{eco}/reports/6_3_repair_drc.rpt'
design.evalTclString('set_routing_layers -signal M2-M7 -clock M4-M7')
design.evalTclString('global_route -congestion_iterations 30 -allow_congestion')
design.evalTclString(f'detailed_route -output_drc {report} -drc_report_iter_step 5 -droute_end_iter {iterations} '
                     f'-verbose 1')
design.evalTclString(f'write_def {eco}/6_3_repaired.def')
with open(report) as handle:
    left = len(re.findall(r'^\s*violation type:', handle.read(), re.M))
print(f'eco repair: {left} router violations left after {iterations} iterations')
