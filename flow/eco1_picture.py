"""Draws the ECO's window of the final layout for the run record: the nets that the ECO routed in colour by layer,
every held net's wiring in light grey, the cells that the ECO added filled, and the other cells' outlines.

Two steps, since the database reader and the drawing library live in different Pythons:

    openroad -python -no_splash -exit flow/eco1_picture.py dump DEF ROUTED_NETS CELLS X0,Y0,X1,Y1 SHAPES.tsv
    $PYTHON_EXE flow/eco1_picture.py draw SHAPES.tsv PNG [WIDTH]

ROUTED_NETS are files of net names, separated by commas; CELLS is the ECO's cells.txt; the window is in um.
"""
import sys


def dump(def_file, routed_files, cells_file, window, out):
    import os

    import odb
    from openroad import Design, Tech

    platform = os.environ['PLATFORM']
    tech = Tech()
    tech.readLef(f'{platform}/lef/asap7_tech_1x_201209.lef')
    for vt in ('L', 'R', 'SL'):
        tech.readLef(f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef')
    for macro in ('fakeram_256x128', 'fakeregfile_64x64'):
        tech.readLef(f'{platform}/lef/{macro}.lef')
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (int(round(value * units)) for value in window)

    routed = set()
    for path in routed_files:
        with open(path) as handle:
            routed |= {name.replace('\\', '') for name in handle.read().split()}
    added = set()
    with open(cells_file) as handle:
        for line in handle:
            kind, name, *rest = line.split()
            if kind == 'added':
                added.add(name)
    if not routed or not added:
        sys.exit('eco1_picture: no routed nets or no added cells')

    def inside(a0, b0, a1, b1):
        return a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1

    counts = {'routed': 0, 'held': 0, 'added': 0, 'cell': 0}
    with open(out, 'w') as handle:
        handle.write(f'window\t{window[0]}\t{window[1]}\t{window[2]}\t{window[3]}\n')
        for inst in block.getInsts():
            box = inst.getBBox()
            if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                continue
            if inst.getMaster().getName().startswith(('FILLER', 'DECAP', 'TAP')):
                continue
            kind = 'added' if inst.getName() in added else 'cell'
            counts[kind] += 1
            handle.write(f'{kind}\t-\t{box.xMin() / units}\t{box.yMin() / units}\t{box.xMax() / units}\t'
                         f'{box.yMax() / units}\n')
        for net in block.getNets():
            if net.getSigType() in ('POWER', 'GROUND'):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            kind = 'routed' if net.getName().replace('\\', '') in routed else 'held'
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        continue
                    if not inside(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                        continue
                    counts[kind] += 1
                    handle.write(f'{kind}\t{item.getTechLayer().getName()}\t{item.xMin() / units}\t'
                                 f'{item.yMin() / units}\t{item.xMax() / units}\t{item.yMax() / units}\n')
    print(f'eco1_picture: {counts["routed"]} routed and {counts["held"]} held wire shapes, {counts["added"]} added '
          f'and {counts["cell"]} other cells in the window')
    if not counts['routed'] or not counts['added']:
        sys.exit('eco1_picture: the window holds no routed wire or no added cell')


# routed wires by layer, the held wiring grey, added cells orange
COLOURS = {'M1': 0x9e9e9e, 'M2': 0x1f77b4, 'M3': 0x2ca02c, 'M4': 0xd62728, 'M5': 0x9467bd, 'M6': 0x8c564b,
           'M7': 0xe377c2}


def draw(shapes, picture, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco1_window')
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    window = None
    with open(shapes) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'window':
                window = [float(value) for value in fields[1:]]
                continue
            kind, name, *corners = fields
            box = db.DBox(*(float(value) for value in corners))
            key = (kind, name if kind == 'routed' else '-')
            top.shapes(layer(key)).insert(box)
    if window is None:
        sys.exit(f'eco1_picture: {shapes} has no window line')
    frame = layer(('frame', '-'))
    top.shapes(frame).insert(db.DBox(*window))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.show_layout(layout, False)
    # a layer later in the view's list is drawn over the earlier ones
    order = [('cell', '-'), ('held', '-'), ('added', '-')] + [('routed', name) for name in COLOURS] + [('frame', '-')]
    view.clear_layers()
    for key in order:
        if key not in layers:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f'{layout.get_info(layers[key]).layer}/0@1'
        kind, name = key
        if kind == 'cell':
            props.frame_color, props.fill_color, props.dither_pattern = 0x808080, 0xffffff, 1
        elif kind == 'held':
            props.frame_color = props.fill_color = 0xe0e0e0
            props.dither_pattern = 0
        elif kind == 'added':
            props.frame_color, props.fill_color, props.dither_pattern = 0xff7f0e, 0xff7f0e, 0
        elif kind == 'frame':
            props.frame_color, props.fill_color, props.dither_pattern = 0x000000, 0xffffff, 1
        else:
            props.frame_color = props.fill_color = COLOURS[name]
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*window))
    height = max(1, int(width * (window[3] - window[1]) / (window[2] - window[0])))
    view.save_image(picture, width, height)
    print(f'eco1_picture: {picture}, {width} x {height} pixels')


if __name__ == '__main__':
    if len(sys.argv) >= 7 and sys.argv[1] == 'dump':
        dump(sys.argv[2], sys.argv[3].split(','), sys.argv[4], [float(value) for value in sys.argv[5].split(',')],
             sys.argv[6])
    elif len(sys.argv) >= 4 and sys.argv[1] == 'draw':
        draw(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 2400)
    else:
        sys.exit(__doc__)
