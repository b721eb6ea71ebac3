#!/usr/bin/env python3
import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    units = 1000
    text = open(path).read()
    found = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if found:
        units = int(found.group(1))
    section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section):
        name, master, x, y, orient = match.groups()
        yield name.replace('\\', ''), master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--new', nargs='+', required=True, help='name patterns of the added cells')
    parser.add_argument('--margin', type=float, default=6.0)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(['cell', 'filler', 'new', 'macro'], 1)}
    new_boxes = []
    boxes = []
    for name, master, x, y, orient in components(args.def_file):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if any(re.fullmatch(pattern.replace('*', '.*'), name) for pattern in args.new):
            kind = 'new'
            new_boxes.append(box)
        elif master.startswith('FILLER') or master.startswith('TAPCELL'):
            kind = 'filler'
        elif width > 20:
            kind = 'macro'
        else:
            kind = 'cell'
        boxes.append((kind, box))
    if not new_boxes:
        raise SystemExit('no cell matches ' + ' '.join(args.new))
    area = new_boxes[0]
    for box in new_boxes[1:]:
        area += box
    area = area.enlarged(args.margin, args.margin)
    for kind, box in boxes:
        if box.overlaps(area):
            top.shapes(layers[kind]).insert(box)

    drawing = tempfile.NamedTemporaryFile(suffix='.oas', delete=False).name
    layout.write(drawing)
    view = lay.LayoutView()
    view.load_layout(drawing, True)
    view.max_hier()
    colours = {1: 0x8c8c8c, 2: 0xf4f4f4, 3: 0xd62728, 4: 0x4a6fa5}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        number = properties.source_layer
        if number in colours:
            properties.fill_color = colours[number]
            properties.frame_color = 0x404040
            properties.dither_pattern = 0
            view.set_layer_properties(node, properties)
        node.next()
    view.set_config('background-color', '#ffffff')
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    os.remove(drawing)
    print(f'{len(new_boxes)} added cells in {area}')


if __name__ == '__main__':
    main()
