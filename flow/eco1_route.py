# Routing of the nets that an ECO touched, with every other net held as FIXED wiring.
#
# Why FIXED and not special wires: the router never rips up a net whose wiring is FIXED, and it times its first
# iterations incrementally, routing only nets that have no wires. Held nets stay ordinary nets, so the router's
# own checker judges every rule between them and the routed nets. Held as special wires (run E1), they hid the
# corner-spacing and end-of-line rules: drt::check_drc over the ECO window (x 84 to 140 um, y 88 to 116 um) read 18
# markers on E1's routed session with the held nets special and 167 on the same wiring with every net ordinary,
# and sign-off read 155 rule violations, each between a routed and a held net.
#
# The session reads a copy of the DEF whose held nets say FIXED. The nets to route lose their wires and get guides
# from the global router; a held net gets none, since the global router skips nets that have wires, and any it
# had would be dropped. Held nets far from every routed guide become special wires, which the router reads
# faster, since no routed wire comes near them. After routing, each held net's wiring is compared with what it
# was, and a held net that changed fails the step, as does a routed shape within 0.5 um of a special held net.
#
# Usage: openroad -python -no_splash -exit flow/eco1_route.py
#   ECO_IN      DEF to route (the patched DEF, or a spliced one to repair)
#   ECO_ROUTE   files of net names to route, separated by spaces; their wires are removed first
#   ECO_OUT     DEF written after routing
#   ECO_REPORT  the router's violation report
#   ECO_RELEASE 1 to route also the held signal nets whose M1 to M3 shapes cross a cell added by the ECO
#               (ECO_CELLS)
#   ECO_VIOLATIONS  a router report whose violations' signal nets are routed again too (the repair pass)
#   ECO_ACCESS_PINS a file of pins (instance/pin) whose nets are routed again too: pins on which the router stopped
#               with DRT-1231 in an earlier attempt
#   ECO_CHECK_PROBE 1 to take the wires off one held FIXED net after routing, which the held-net comparison must
#               then fail on; 2 to lay a routed shape's copy into a held special net, which the clearance check
#               must fail on: the checks' own tests, never set in the flow
#   ECO_ROUTED  written: every net that this step routed, for scripts/def_splice.py
import hashlib
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from def_splice import net_entries  # noqa: E402

platform = os.environ['PLATFORM']
source = os.environ['ECO_IN']
route_files = os.environ['ECO_ROUTE'].split()
out = os.environ['ECO_OUT']
report = os.environ['ECO_REPORT']
release = os.environ.get('ECO_RELEASE', '0') == '1'
threads = int(os.environ.get('NUM_THREADS', '8'))
iterations = int(os.environ.get('ECO_ITERATIONS', '16'))
grid = 1000


def fail(message):
    print(f'eco route: FAIL {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


to_route = set()
from_report = set()
for path in route_files:
    with open(path) as handle:
        to_route |= {plain(name) for name in handle.read().split()}
if os.environ.get('ECO_VIOLATIONS'):
    with open(os.environ['ECO_VIOLATIONS']) as handle:
        named = re.findall(r'^\s*srcs:(.*)$', handle.read(), re.M)
    if not named:
        fail(f'no violations read from {os.environ["ECO_VIOLATIONS"]}')
    for sources in named:
        from_report |= {plain(source[4:]) for source in sources.split() if source.startswith('net:')}
    from_report -= {'VDD', 'VSS'}
access_pins = []
if os.environ.get('ECO_ACCESS_PINS'):
    with open(os.environ['ECO_ACCESS_PINS']) as handle:
        access_pins = handle.read().split()
if not to_route and not from_report:
    fail('no nets to route')

tech = Tech()
tech.readLef(f'{platform}/lef/asap7_tech_1x_201209.lef')
for vt in ('L', 'R', 'SL'):
    tech.readLef(f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef')
for macro in ('fakeram_256x128', 'fakeregfile_64x64'):
    tech.readLef(f'{platform}/lef/{macro}.lef')


def wire_boxes(wire):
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
                    boxes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                  y + box.yMax()))
            else:
                boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax()))
    return boxes


# the DEF copy with the held nets' wiring FIXED
started = time.time()
text = open(source).read()
entries, order, start, end = net_entries(text, source)
# A held net's kept via on a pin in a worker tile that holds none of the pin's access points stops the router's
# incremental iterations with DRT-1231 (record "ECO 1", section DRT-1231), so such a pin's net is routed again.
access_nets = set()
for pin in access_pins:
    instance, _, terminal = pin.rpartition('/')
    owners = [key for key in order if f'( {instance} {terminal} )' in entries[key].split('+', 1)[0]]
    if len(owners) != 1:
        fail(f'pin {pin} is on {len(owners)} nets of {source}')
    access_nets.add(plain(owners[0]))
to_route |= access_nets
fixed = 0
for key in order:
    entry = entries[key]
    # Clock nets named in a violation stay held: the signal net beside them is routed again.
    if plain(key) in from_report and '+ USE CLOCK' not in entry:
        to_route.add(plain(key))
    if plain(key) in to_route:
        continue
    if '+ ROUTED' in entry:
        entries[key] = entry.replace('+ ROUTED', '+ FIXED', 1)
        fixed += 1
    elif '+ FIXED' in entry or '+ COVER' in entry or '+ SHIELD' in entry:
        fail(f'net {key} has wiring of a kind that this step does not hold')
held_def = f'{os.path.splitext(out)[0]}_held.def'
with open(held_def, 'w') as handle:
    handle.write(text[:start.end()] + ''.join(entries[key] for key in order) + text[end.start():])
del text, entries

design = Design(tech)
design.readDef(held_def)
block = design.getBlock()
design.evalTclString(f'set_thread_count {threads}')

released = set()
if release:
    # A held wire that crosses a new cell on M1 to M3 blocks the cell's pins (trial A1: 40 shorts left with every
    # such wire held), so its net is routed again with the touched ones. Its wires go below, and a net read with
    # FIXED wiring whose wires are gone before the router reads the database is routed like any other.
    pin_layers = {'M1', 'V1', 'M2', 'V2', 'M3'}
    footprints = {}
    with open(os.environ['ECO_CELLS']) as handle:
        for line in handle:
            kind, name, *rest = line.split()
            if kind != 'added':
                continue
            inst = block.findInst(name)
            if inst is None:
                fail(f'added cell {name} is not in {source}')
            box = inst.getBBox()
            for gx in range(box.xMin() // grid, box.xMax() // grid + 1):
                for gy in range(box.yMin() // grid, box.yMax() // grid + 1):
                    footprints.setdefault((gx, gy), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def crosses(layer, x0, y0, x1, y1):
        if layer not in pin_layers:
            return False
        for gx in range(x0 // grid, x1 // grid + 1):
            for gy in range(y0 // grid, y1 // grid + 1):
                for fx0, fy0, fx1, fy1 in footprints.get((gx, gy), ()):
                    if x0 < fx1 and fx0 < x1 and y0 < fy1 and fy0 < y1:
                        return True
        return False

    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND', 'CLOCK') or net.isSpecial():
            continue
        name = plain(net.getName())
        wire = net.getWire()
        if name in to_route or wire is None:
            continue
        if any(crosses(*box) for box in wire_boxes(wire)):
            released.add(name)
    with open(os.environ['ECO_RELEASED'], 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in sorted(released)))
to_route |= released
with open(os.environ['ECO_ROUTED'], 'w') as handle:
    handle.write(''.join(f'{name}\n' for name in sorted(to_route)))

held = {}
missing = []
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND') or net.isSpecial():
        continue
    name = plain(net.getName())
    wire = net.getWire()
    if name in to_route:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            missing.append(name)
        continue
    held[name] = hashlib.sha1(repr(sorted(wire_boxes(wire))).encode()).hexdigest()
if missing:
    fail(f'{len(missing)} held nets have no wires: {" ".join(missing[:10])}')
found = {plain(net.getName()) for net in block.getNets()}
absent = sorted(to_route - found)
if absent:
    fail(f'{len(absent)} nets to route are not in {source}: {" ".join(absent[:10])}')
access_note = f', {len(access_nets)} for pin access' if access_nets else ''
print(f'eco route: {len(held)} nets held as FIXED wiring ({fixed} entries), {len(to_route)} to route '
      f'({len(released)} released{access_note}), in {time.time() - started:.0f} s')

design.evalTclString('set_routing_layers -signal M2-M7 -clock M4-M7')
design.evalTclString(f'global_route -congestion_iterations 30 -allow_congestion '
                     f'-congestion_report_file {os.path.splitext(report)[0]}_congestion.rpt')
# Held nets far from every routed net's guides cannot meet a routed wire, so they become special nets whose
# shapes are special wires, which the router reads as plain obstructions: as FIXED nets each router worker
# builds them anew, and in trial H2, with all 52,866 held nets FIXED, one iteration took 12 minutes and 20 GB at
# seven threads. Held nets with a shape within the margin of a routed net's guide stay FIXED ordinary nets, so
# the router judges every rule against them.
margin = 3000
tile = 2000
near_tiles = set()
dropped = 0
for net in block.getNets():
    name = plain(net.getName())
    if name in held:
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
            dropped += 1
    elif name in to_route:
        for guide in net.getGuides():
            box = guide.getBox()
            for tx in range((box.xMin() - margin) // tile, (box.xMax() + margin) // tile + 1):
                for ty in range((box.yMin() - margin) // tile, (box.yMax() + margin) // tile + 1):
                    near_tiles.add((tx, ty))
if not near_tiles:
    fail('the global router gave the nets to route no guides')
layer_of = {layer.getName(): layer for layer in block.getTech().getLayers()}


def near(box):
    _, x0, y0, x1, y1 = box
    return any((tx, ty) in near_tiles for tx in range(x0 // tile, x1 // tile + 1)
               for ty in range(y0 // tile, y1 // tile + 1))


far = {}
for net in block.getNets():
    name = plain(net.getName())
    if name not in held:
        continue
    wire = net.getWire()
    boxes = wire_boxes(wire)
    if any(near(box) for box in boxes):
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbSBox_create(swire, layer_of[layer], x0, y0, x1, y1, 'NONE')
    odb.dbWire_destroy(wire)
    net.setSpecial()
    far[name] = sorted(boxes)
print(f'eco route: {dropped} guides of held nets dropped; {len(held) - len(far)} held nets within '
      f'{margin / 1000:.1f} um of a routed guide stay FIXED, {len(far)} become special wires')
design.evalTclString(f'detailed_route -output_drc {report} -drc_report_iter_step 5 -droute_end_iter {iterations} '
                     f'-verbose 1')

by_name = {plain(net.getName()): net for net in block.getNets()}
probe = os.environ.get('ECO_CHECK_PROBE', '')
if probe == '1':
    victim = sorted(set(held) - set(far))[0]
    odb.dbWire_destroy(by_name[victim].getWire())
    print(f'eco route: probe: the wires of held net {victim} were taken off after routing')

# Clearance: a routed shape must keep 0.5 um from every held net that was made special, since the router does not
# judge every rule against special wires. By the 3 um margin no special net lies so near a routed net's guide, so
# this fails only where the router left its guides by more than 2.5 um.
clearance = 500
routed_tiles = {}
for name in to_route:
    net = by_name.get(name)
    if net is None or net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1 in wire_boxes(net.getWire()):
        for tx in range((x0 - clearance) // tile, (x1 + clearance) // tile + 1):
            for ty in range((y0 - clearance) // tile, (y1 + clearance) // tile + 1):
                routed_tiles.setdefault((tx, ty), []).append((layer, x0 - clearance, y0 - clearance, x1 + clearance,
                                                              y1 + clearance, name))
if probe == '2':
    victim = sorted(far)[0]
    layer, x0, y0, x1, y1, source = next(iter(routed_tiles.values()))[0]
    swire = by_name[victim].getSWires()[0]
    odb.dbSBox_create(swire, layer_of[layer], x0 + clearance, y0 + clearance, x1 - clearance, y1 - clearance, 'NONE')
    print(f'eco route: probe: a copy of a shape of routed net {source} was laid into held special net {victim}')
too_near = set()
for name in far:
    for swire in by_name[name].getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            for tx in range(x0 // tile, x1 // tile + 1):
                for ty in range(y0 // tile, y1 // tile + 1):
                    for rlayer, rx0, ry0, rx1, ry1, source in routed_tiles.get((tx, ty), ()):
                        if rlayer == layer and x0 < rx1 and rx0 < x1 and y0 < ry1 and ry0 < y1:
                            too_near.add((name, source))

changed = []
for net in block.getNets():
    name = plain(net.getName())
    if name in far:
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for swire in net.getSWires() for box in swire.getWires())
        if boxes != far[name]:
            changed.append(name)
        continue
    if name not in held:
        continue
    wire = net.getWire()
    signature = hashlib.sha1(repr(sorted(wire_boxes(wire))).encode()).hexdigest() if wire is not None else None
    if signature != held[name]:
        changed.append(name)
design.evalTclString(f'write_def {out}')
if not os.path.exists(report):
    fail(f'the router wrote no report {report}')
with open(report) as handle:
    violations = len(re.findall(r'^\s*violation type:', handle.read(), re.M))
if too_near:
    print(f'eco route: FAIL {len(too_near)} routed nets come within {clearance / 1000:.1f} um of a held special net: '
          + ' '.join(f'{source} by {name}' for name, source in sorted(too_near)[:10]))
if changed:
    print(f'eco route: FAIL {len(changed)} held nets changed their wiring: {" ".join(changed[:10])}')
if too_near or changed:
    sys.exit(1)
print(f'eco route: {violations} router violations left after {iterations} iterations, no held net changed, no '
      f'routed net within {clearance / 1000:.1f} um of a held special net')
