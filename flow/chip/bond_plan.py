#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import itertools
import math
import os
import re
import sys
import textwrap
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SIDES = ('west', 'south', 'east', 'north')


def read_settings(path):
    settings = {}
    text = open(path).read().replace('\\\n', ' ')
    for match in re.finditer(r'^(\w+)\s*:?=\s*(.*)$', text, re.M):
        settings[match.group(1)] = ' '.join(match.group(2).split())
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if words[:1] == ['MACRO']:
                name = words[1]
                macros[name] = {'class': '', 'size': None}
            elif name and words[:1] == ['CLASS']:
                macros[name]['class'] = ' '.join(words[1:])
            elif name and words[:1] == ['SIZE']:
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[:1] == ['END'] and words[1:2] == [name]:
                name = None
    return macros


def section(text, name):
    match = re.search(r'^' + name + r'\s+\d+\s*;(.*?)^END\s+' + name, text, re.M | re.S)
    if not match:
        sys.exit(f'FAIL the DEF has no {name} section')
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    die = [float(value) / units for value in
           re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
    components = {}
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
            section(text, 'COMPONENTS')):
        components[name.replace('\\', '')] = {'master': master, 'x': float(x) / units, 'y': float(y) / units,
                                              'orient': orient}

    # the net on each component pin, signal nets first, then supplies
    net_of = {}
    ports = {}
    for name in ('NETS', 'SPECIALNETS'):
        for match in re.finditer(r'^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))+)', section(text, name), re.M):
            net = match.group(1).replace('\\', '')
            for instance, pin in re.findall(r'\(\s*([^()\s]+)\s+([^()\s]+)\s*\)', match.group(2)):
                instance = instance.replace('\\', '')
                if instance == 'PIN':
                    ports[net] = pin.replace('\\', '')
                elif instance != '*':
                    net_of.setdefault((instance, pin), net)
    return die, components, net_of, ports


def placed_box(component, size):
    width, height = size
    if component['orient'] in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return component['x'], component['y'], component['x'] + width, component['y'] + height


def place_rect(rect, component, size):
    # a rectangle of the master in die coordinates, by the DEF orientation
    width, height = size
    transform = {
        'N': lambda x, y: (x, y), 'S': lambda x, y: (width - x, height - y),
        'W': lambda x, y: (height - y, x), 'E': lambda x, y: (y, width - x),
        'FN': lambda x, y: (width - x, y), 'FS': lambda x, y: (x, height - y),
        'FW': lambda x, y: (y, x), 'FE': lambda x, y: (height - y, width - x)}[component['orient']]
    corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return xs[0] + component['x'], ys[0] + component['y'], xs[1] + component['x'], ys[1] + component['y']


def bond_opening(gds, cell_name, layer_properties, layer_name):
    source = None
    for properties in ElementTree.parse(layer_properties).getroot().iter('properties'):
        if properties.findtext('name') == layer_name:
            source = properties.findtext('source')
    if not source:
        sys.exit(f'FAIL no layer {layer_name} in {layer_properties}')
    layer, datatype = (int(value) for value in source.split('@')[0].split('/'))
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f'FAIL no cell {cell_name} in {gds}')
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f'FAIL {cell_name} has no {layer_name} ({layer}/{datatype}) shapes')
    box = db.Region(cell.begin_shapes_rec(index)).bbox()
    if box.empty():
        sys.exit(f'FAIL {cell_name} has no {layer_name} ({layer}/{datatype}) shapes')
    return box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu


def abuts(first, second):
    touch_x = abs(first[2] - second[0]) < 0.005 or abs(second[2] - first[0]) < 0.005
    touch_y = abs(first[3] - second[1]) < 0.005 or abs(second[3] - first[1]) < 0.005
    along_y = first[1] >= second[1] - 0.005 and first[3] <= second[3] + 0.005
    along_x = first[0] >= second[0] - 0.005 and first[2] <= second[2] + 0.005
    return (touch_x and along_y) or (touch_y and along_x)


def package_pin(pin, centre, settings):
    per_side = int(settings['PACKAGE_PINS_PER_SIDE'])
    pitch = float(settings['PACKAGE_PITCH'])
    reach = float(settings['PACKAGE_BODY']) / 2 - float(settings['PACKAGE_LEAD'])
    side = SIDES[(pin - 1) // per_side]
    along = (per_side - 1) * pitch / 2 - ((pin - 1) % per_side) * pitch
    return side, {'west': (centre - reach, centre + along), 'south': (centre - along, centre - reach),
                  'east': (centre + reach, centre - along), 'north': (centre + along, centre + reach)}[side]


def cross(origin, first, second):
    return (first[0] - origin[0]) * (second[1] - origin[1]) - (first[1] - origin[1]) * (second[0] - origin[0])


def segments_meet(a, b, c, d):
    d1, d2, d3, d4 = cross(c, d, a), cross(c, d, b), cross(a, b, c), cross(a, b, d)
    return ((d1 > 0) != (d2 > 0)) and ((d3 > 0) != (d4 > 0)) and 0 not in (d1, d2, d3, d4)


def point_to_segment(p, a, b):
    dx, dy = b[0] - a[0], b[1] - a[1]
    t = max(0.0, min(1.0, ((p[0] - a[0]) * dx + (p[1] - a[1]) * dy) / (dx * dx + dy * dy)))
    return math.hypot(p[0] - a[0] - t * dx, p[1] - a[1] - t * dy)


def segment_distance(a, b, c, d):
    if segments_meet(a, b, c, d):
        return 0.0
    return min(point_to_segment(a, c, d), point_to_segment(b, c, d), point_to_segment(c, a, b),
               point_to_segment(d, a, b))


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def matches(name, patterns):
    base = name.split('[')[0]
    return any(fnmatch.fnmatch(base, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='pad cell and bond pad LEFs')
    parser.add_argument('--bond-pad', required=True, help='master of the bond pads')
    parser.add_argument('--bond-pad-gds', required=True)
    parser.add_argument('--layer-properties', required=True, help='the kit layer table that names the openings')
    parser.add_argument('--opening-layer', default='Passiv.drawing')
    parser.add_argument('--pinout', help='an earlier pad list whose pin of every pad is kept')
    parser.add_argument('--release', help='release named in the title of the bond plan')
    parser.add_argument('--csv', required=True)
    parser.add_argument('--rst', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    die, components, net_of, ports = read_def(args.def_file)
    centre = (die[0] + die[2]) / 2
    failures = []

    # every bond pad with the pad cell that it abuts
    opening = bond_opening(args.bond_pad_gds, args.bond_pad, args.layer_properties, args.opening_layer)
    bond_size = macros[args.bond_pad]['size']
    pad_classes = ('PAD INPUT', 'PAD OUTPUT', 'PAD INOUT', 'PAD POWER')
    pad_cells = {name: component for name, component in components.items()
                 if macros.get(component['master'], {}).get('class') in pad_classes}
    pad_boxes = {name: placed_box(component, macros[component['master']]['size']) for name, component in pad_cells.items()}
    pads = []
    bonded_cells = set()
    for name, component in components.items():
        if component['master'] != args.bond_pad:
            continue
        box = placed_box(component, bond_size)
        window = place_rect(opening, component, bond_size)
        cells = [cell for cell, cell_box in pad_boxes.items() if abuts(box, cell_box)]
        if len(cells) != 1:
            failures.append(f'bond pad {name} abuts {len(cells)} pad cells, not one')
            continue
        cell = cells[0]
        bonded_cells.add(cell)
        master = pad_cells[cell]['master']
        net = net_of.get((name, 'pad'))
        if net is None:
            failures.append(f'bond pad {name} is on no net')
            continue
        supply = macros[master]['class'] == 'PAD POWER'
        signal = net if supply else ports.get(net)
        if signal is None:
            failures.append(f'bond pad {name} on net {net}, which reaches no port')
            continue
        if not supply and net_of.get((cell, 'pad')) != net:
            failures.append(f'bond pad {name} on net {net} abuts {cell}, whose pad pin is on {net_of.get((cell, "pad"))}')
        x, y = (window[0] + window[2]) / 2, (window[1] + window[3]) / 2
        gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        direction = 'supply' if supply else {'INPUT': 'input', 'OUTPUT': 'output'}.get(
            macros[master]['class'].split()[1], 'inout')
        pads.append({'side': min(gaps, key=gaps.get), 'instance': cell, 'pad_cell': master, 'signal': signal,
                     'direction': direction, 'x': x, 'y': y, 'opening': window})
    for cell in sorted(set(pad_cells) - bonded_cells):
        failures.append(f'pad cell {cell} has no bond pad')

    # pads by side in anticlockwise order, slots counted from the north or the west end
    along_keys = {'west': lambda pad: -pad['y'], 'south': lambda pad: pad['x'], 'east': lambda pad: pad['y'],
                'north': lambda pad: -pad['x']}
    by_side = {}
    for side in SIDES:
        on_side = sorted((pad for pad in pads if pad['side'] == side), key=along_keys[side])
        for index, pad in enumerate(on_side):
            pad['slot'] = len(on_side) - index if side in ('east', 'north') else index + 1
        if len(on_side) >= 2:
            steps = sorted(abs(along_keys[side](b) - along_keys[side](a)) for a, b in zip(on_side, on_side[1:]))
            pad_pitch = (steps[0], steps[-1])
        else:
            pad_pitch = (0.0, 0.0)
        by_side[side] = {'pads': on_side, 'pitch': pad_pitch}

    # pad ring rules of the specification
    per_side = int(settings['CHIP_PADS_PER_SIDE'])
    core_cells = settings['CHIP_CORE_SUPPLY_PADS'].split()
    io_cells = settings['CHIP_IO_SUPPLY_PADS'].split()
    for side in SIDES:
        on_side = by_side[side]['pads']
        if len(on_side) != per_side:
            failures.append(f'{len(on_side)} pads on the {side} side, not {per_side}')
        if not any(pad['pad_cell'] in core_cells for pad in on_side):
            failures.append(f'the {side} side has no core supply pad ({" ".join(core_cells)})')
        if not any(pad['pad_cell'] in io_cells for pad in on_side):
            failures.append(f'the {side} side has no I/O supply pad ({" ".join(io_cells)})')
        for pad in on_side:
            if pad['direction'] == 'supply':
                continue
            home = [other for other in SIDES if matches(pad['signal'], settings[f'CHIP_{other.upper()}_PADS'].split())]
            if home != [side]:
                failures.append(f'pad {pad["instance"]} ({pad["signal"]}) on the {side} side, not '
                                f'{" or ".join(home) or "on any side"}')

    # pins of an earlier pad list, or else in order on each side without the pins that give the shortest wires.
    # Of two equal choices the one further anticlockwise is left out, so that each corner keeps one empty pin.
    pins_per_side = int(settings['PACKAGE_PINS_PER_SIDE'])
    kept = {}
    if args.pinout:
        with open(args.pinout) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith('#'))
            kept = {row['instance']: int(row['pin']) for row in rows if row['bonded'] == 'yes'}
    wires = {}
    for index, side in enumerate(SIDES):
        on_side = by_side[side]['pads']
        pins = [index * pins_per_side + position + 1 for position in range(pins_per_side)]
        if kept:
            for pad in on_side:
                if pad['instance'] not in kept:
                    failures.append(f'pad {pad["instance"]} ({pad["signal"]}) has no pin in {args.pinout}')
                else:
                    wires[kept[pad['instance']]] = pad
            continue
        if len(on_side) > pins_per_side:
            failures.append(f'{len(on_side)} pads on the {side} side, more than its {pins_per_side} pins')
            continue
        best = None
        for left_out in itertools.combinations(pins, pins_per_side - len(on_side)):
            chosen = [pin for pin in pins if pin not in left_out]
            length = sum(math.dist((pad['x'], pad['y']), package_pin(pin, centre, settings)[1])
                         for pin, pad in zip(chosen, on_side))
            if best is None or length < best[0] - 1.0 or (abs(length - best[0]) <= 1.0 and left_out > best[1]):
                best = (length, left_out, chosen)
        for pin, pad in zip(best[2], on_side):
            wires[pin] = pad

    # wires as straight lines from the bond pad centre to the inner end of the package lead
    lines = {}
    for pin, pad in wires.items():
        side, point = package_pin(pin, centre, settings)
        if side != pad['side']:
            failures.append(f'pad {pad["instance"]} ({pad["signal"]}) on the {pad["side"]} side is bonded to pin '
                            f'{pin} on the {side} side')
        lines[pin] = ((pad['x'], pad['y']), point)
        normal = {'west': (-1, 0), 'east': (1, 0), 'south': (0, -1), 'north': (0, 1)}[side]
        dx, dy = point[0] - pad['x'], point[1] - pad['y']
        pad['pin'] = pin
        pad['wire'] = math.hypot(dx, dy)
        pad['angle'] = math.degrees(math.acos(max(-1.0, min(1.0, (dx * normal[0] + dy * normal[1]) / pad['wire']))))
    clearance = None
    for first, second in itertools.combinations(sorted(lines), 2):
        distance = segment_distance(*lines[first], *lines[second])
        if distance < 0.001:
            failures.append(f'the wires of pin {first} ({wires[first]["signal"]}) and pin {second} '
                            f'({wires[second]["signal"]}) cross')
        if clearance is None or distance < clearance[0]:
            clearance = (distance, first, second)

    for failure in failures:
        print('FAIL', failure)
    if failures:
        sys.exit(1)

    # pad list of every package pin
    generator = f'generated by flow/chip/bond_plan.py from {args.def_file}'
    unbonded = [pin for pin in range(1, 4 * pins_per_side + 1) if pin not in wires]
    with open(args.csv, 'w', newline='') as handle:
        handle.write(f'# {generator}\n')
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(['pin', 'side', 'bonded', 'slot', 'pad_cell', 'signal', 'direction', 'instance',
                         'bond_x_um', 'bond_y_um', 'opening_x0_um', 'opening_y0_um', 'opening_x1_um',
                         'opening_y1_um', 'wire_um'])
        for pin in range(1, 4 * pins_per_side + 1):
            side = package_pin(pin, centre, settings)[0]
            pad = wires.get(pin)
            if pad is None:
                writer.writerow([pin, side, 'no'] + [''] * 12)
                continue
            writer.writerow([pin, side, 'yes', pad['slot'], pad['pad_cell'], pad['signal'], pad['direction'],
                             pad['instance'], f'{pad["x"]:.2f}', f'{pad["y"]:.2f}'] +
                            [f'{value:.2f}' for value in pad['opening']] + [f'{pad["wire"]:.0f}'])

    # bond plan
    body = float(settings['PACKAGE_BODY'])
    lead = float(settings['PACKAGE_LEAD'])
    pitch = float(settings['PACKAGE_PITCH'])
    width = opening[2] - opening[0]
    height = opening[3] - opening[1]
    title = f'Bronzite-TR bond plan, release {args.release}' if args.release else 'Bronzite-TR bond plan'
    text = [f'.. {generator}', '', title, '=' * len(title), '',
            f'The die of {die[2] - die[0]:,.0f} um square sits in the middle of a {4 * pins_per_side}-pin QFN, and '
            f'each of its {len(wires)} bond pads is bonded to one package pin. The requirements give the pin count '
            f'and the pads per side but no body size or pitch, so this plan takes a {body / 1000:g} x '
            f'{body / 1000:g} mm body with {pins_per_side} pins a side at {pitch / 1000:g} mm pitch. Pin 1 is the '
            'north end of the west side, and the pins are numbered anticlockwise (seen from above).', '',
            'Each wire is taken as a straight line in the die plane from the centre of the bond pad opening to the '
            f'inner end of its lead, which is assumed to lie {lead / 1000:g} mm in from the body edge. Die '
            'coordinates have their origin at the lower left corner of the die. Every bond pad opening is '
            f'{width:.2f} x {height:.2f} um, from the passivation layer of the bond pad cell. No two wires cross, '
            f'and the closest two (pins {clearance[1]} and {clearance[2]}) pass {clearance[0]:.0f} um apart.', '',
            'Sides', '-----', '',
            'The slots of the west and east sides are counted from the north end, those of the north and south '
            'sides from the west end. On each side the pads are bonded in order, and the pin left out is the '
            'one that gives the shortest total wire. Where two choices tie, the pin further anticlockwise is '
            'left out, so each corner keeps one empty pin.', '',
            ]
    side_rows = []
    for index, side in enumerate(SIDES):
        on_side = by_side[side]['pads']
        low, high = by_side[side]['pitch']
        first = index * pins_per_side + 1
        side_rows.append([side, str(len(on_side)), f'{low:.1f}' if high - low < 0.05 else f'{low:.1f} to {high:.1f}',
                          f'{first} to {first + pins_per_side - 1}',
                          ', '.join(str(pin) for pin in unbonded if first <= pin < first + pins_per_side),
                          f'{max(pad["wire"] for pad in on_side):,.0f}', f'{max(pad["angle"] for pad in on_side):.1f}'])
    text += simple_table(['Side', 'Pads', 'Pad pitch (um)', 'Pins', 'Not bonded', 'Longest wire (um)',
                          'Largest angle (deg)'], side_rows)
    text += ['', 'Pins', '----', '',
             f'Pins {", ".join(str(pin) for pin in unbonded[:-1])} and {unbonded[-1]} are not bonded. The table '
             'gives every pin in order around the die, with its bond pad centre in die coordinates.', '']
    pin_rows = []
    for pin in range(1, 4 * pins_per_side + 1):
        pad = wires.get(pin)
        if pad is None:
            pin_rows.append([str(pin), package_pin(pin, centre, settings)[0], '', 'not bonded', '', '', '', ''])
            continue
        signal = pad['signal'] if pad['direction'] == 'supply' else f'``{pad["signal"]}``'
        pin_rows.append([str(pin), pad['side'], str(pad['slot']), signal, pad['pad_cell'], f'{pad["x"]:,.2f}',
                         f'{pad["y"]:,.2f}', f'{pad["wire"]:,.0f}'])
    text += simple_table(['Pin', 'Side', 'Slot', 'Signal', 'Pad cell', 'Bond x (um)', 'Bond y (um)', 'Wire (um)'],
                         pin_rows)
    with open(args.rst, 'w') as handle:
        for line in text:
            handle.write((textwrap.fill(line, 110) if len(line) > 110 else line) + '\n')

    longest = max(wires.values(), key=lambda pad: pad['wire'])
    print(f'{len(wires)} pins bonded, {", ".join(str(pin) for pin in unbonded)} not bonded; longest wire '
          f'{longest["wire"]:.0f} um (pin {longest["pin"]}), closest wires {clearance[0]:.0f} um apart '
          f'(pins {clearance[1]} and {clearance[2]}), no crossings')
    print(f'wrote {args.csv} and {args.rst}')


if __name__ == '__main__':
    main()
