#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys


def read_settings(path):
    settings = {}
    text = open(path).read().replace('\\\n', ' ')
    for match in re.finditer(r'^(\w+)\s*:?=\s*(.*)$', text, re.M):
        settings[match.group(1)] = ' '.join(match.group(2).split())
    return settings


def lef_macros(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
                pins[macro] = set()
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ['PIN']:
                pins[macro].add(words[1])
    return sizes, pins


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
        die = [float(v) / self.units for v in re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
            site, x, y, orient, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = {}
        section = self.section(text, 'COMPONENTS')
        for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', section, re.S):
            name, master, rest = match.groups()
            place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
            status, x, y, orient = place.groups() if place else (None, 0, 0, None)
            self.components[name.replace('\\', '')] = {'master': master, 'status': status, 'x': float(x) / self.units,
                                                       'y': float(y) / self.units, 'orient': orient}
        self.pins = {}
        section = self.section(text, 'PINS')
        for match in re.finditer(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);', section, re.S):
            name, net, rest = match.groups()
            layers = re.findall(r'\+\s+LAYER\s+(\S+)', rest)
            place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
            use = re.search(r'\+\s+USE\s+(\S+)', rest)
            self.pins[name.replace('\\', '')] = {
                'net': net.replace('\\', ''), 'layers': layers, 'use': use.group(1) if use else 'SIGNAL',
                'x': float(place.group(1)) / self.units if place else None,
                'y': float(place.group(2)) / self.units if place else None}
        self.blockages = []
        for match in re.finditer(r'-\s+PLACEMENT\s[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 self.section(text, 'BLOCKAGES')):
            self.blockages.append(tuple(float(value) / self.units for value in match.groups()))
        self.nets = {}
        section = self.section(text, 'SPECIALNETS') + self.section(text, 'NETS')
        for match in re.finditer(r'-\s+(\S+)(.*?);', section, re.S):
            name, rest = match.groups()
            self.nets[name.replace('\\', '')] = [(inst.replace('\\', ''), pin) for inst, pin in
                                                 re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest)]

    @staticmethod
    def section(text, name):
        match = re.search(r'^' + name + r'\s+\d+\s*;(.*?)^END\s+' + name, text, re.M | re.S)
        return match.group(1) if match else ''


def box_of(comp, size):
    width, height = size
    if comp['orient'] in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return comp['x'], comp['y'], comp['x'] + width, comp['y'] + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_chip(layout, settings, plan, sizes, lane_def, pad_list, failures, notes):
    near = 0.005
    die = float(plan['PLAN_DIE'])
    core = [float(value) for value in plan['PLAN_CORE'].split()]
    band = float(plan['PLAN_BAND_WIDTH']), float(plan['PLAN_BAND_HEIGHT'])
    if any(abs(got - want) > near for got, want in zip(layout.die, (0.0, 0.0, die, die))):
        failures.append(f'die {layout.die}, not the plan\'s {die:.2f} um square')
    row_height = float(settings['LANE_SITE'].split()[1]) if 'LANE_SITE' in settings else 3.78
    outside = [row for row in layout.rows if row[0] < core[0] - near or row[1] < core[1] - near or
               row[0] + row[2] > core[2] + near or row[1] + row_height > core[3] + near]
    if outside or not layout.rows:
        failures.append(f'{len(outside)} of {len(layout.rows)} rows lie outside the plan\'s core')

    # lanes in their bands, lane 0 northmost
    lane_master = settings['LANE_TOP']
    lanes = sorted((name for name, comp in layout.components.items() if comp['master'] == lane_master),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    if len(lanes) != int(plan['PLAN_LANES']):
        failures.append(f'{len(lanes)} lanes, not the plan\'s {plan["PLAN_LANES"]}')
    if lane_master in sizes and any(abs(got - want) > near for got, want in zip(sizes[lane_master], band)):
        failures.append(f'the lane is {sizes[lane_master]} um, not the plan\'s band {band}')
    halo_pin = float(settings['CHIP_HALO_PIN'])
    left = core[0] + float(plan['PLAN_WEST_COLUMN'])
    top = core[3] - float(plan['PLAN_NORTH_STRIP'])
    keepouts = []
    macro_boxes = []
    pin_strips = []
    for index, name in enumerate(lanes):
        comp = layout.components[name]
        want = (left, top - (index + 1) * band[1])
        if abs(comp['x'] - want[0]) > near or abs(comp['y'] - want[1]) > near:
            failures.append(f'lane {name} at ({comp["x"]:.2f}, {comp["y"]:.2f}), not in its band at '
                            f'({want[0]:.2f}, {want[1]:.2f})')
        if comp['orient'] != 'N' or comp['status'] != 'FIXED':
            failures.append(f'lane {name} is {comp["status"]} {comp["orient"]}, not FIXED N')
        x0, y0, x1, y1 = box_of(comp, sizes.get(lane_master, band))
        keepouts.append((name, (x0 - halo_pin, y0, x1 + halo_pin, y1)))
        macro_boxes.append((name, (x0, y0, x1, y1)))
        pin_strips += [(name, (x0 - halo_pin, y0, x0, y1)), (name, (x1, y0, x1 + halo_pin, y1))]

    # resume table flush north-west with pins south, rate table flush south-east and mirrored with pins north
    for name, comp in layout.components.items():
        if not comp['master'].startswith('RM_'):
            continue
        width, height = sizes[comp['master']]
        if 'resume' in name:
            want = (core[0], core[3] - height, 'N')
            keepout = (core[0], core[3] - height - halo_pin, core[0] + width, core[3])
        elif 'rate' in name:
            want = (core[2] - width, core[1], 'FS')
            keepout = (core[2] - width, core[1], core[2], core[1] + height + halo_pin)
        else:
            failures.append(f'macro {name} has no place in the plan')
            continue
        if abs(comp['x'] - want[0]) > near or abs(comp['y'] - want[1]) > near or comp['orient'] != want[2]:
            failures.append(f'table {name} at ({comp["x"]:.2f}, {comp["y"]:.2f}) {comp["orient"]}, not flush at '
                            f'({want[0]:.2f}, {want[1]:.2f}) {want[2]}')
        if comp['status'] != 'FIXED':
            failures.append(f'table {name} is {comp["status"]}, not FIXED')
        keepouts.append((name, keepout))
        x0, y0, x1, y1 = box_of(comp, (width, height))
        macro_boxes.append((name, (x0, y0, x1, y1)))
        if comp['orient'] in ('FS', 'MX'):
            pin_strips.append((name, (x0, y1, x1, y1 + halo_pin)))
        else:
            pin_strips.append((name, (x0, y0 - halo_pin, x1, y0)))

    # pads by side, slots from the north on the west and east sides and from the west on the others
    pad_masters = settings['CHIP_PAD_CELLS'].split()
    core_cells = settings['CHIP_CORE_SUPPLY_PADS'].split()
    io_cells = settings['CHIP_IO_SUPPLY_PADS'].split()
    port_of = {}
    for net, connections in layout.nets.items():
        port = next((pin for inst, pin in connections if inst == 'PIN'), None)
        for inst, pin in connections:
            if pin == 'pad' and inst != 'PIN':
                port_of[inst] = port
    sides = {'west': [], 'east': [], 'south': [], 'north': []}
    for name, comp in layout.components.items():
        if not any(fnmatch.fnmatch(comp['master'], pattern) for pattern in pad_masters):
            continue
        if comp['master'] not in sizes or comp['status'] != 'FIXED':
            failures.append(f'pad {name} is {comp["status"]} or has no LEF')
            continue
        x0, y0, x1, y1 = box_of(comp, sizes[comp['master']])
        gaps = {'west': x0, 'east': die - x1, 'south': y0, 'north': die - y1}
        side = min(gaps, key=gaps.get)
        supply = comp['master'] in core_cells + io_cells
        sides[side].append({'instance': name, 'master': comp['master'], 'supply': supply,
                            'signal': None if supply else port_of.get(name), 'along': (x0 + x1) / 2 if side in
                            ('south', 'north') else die - (y0 + y1) / 2})
    per_side = int(settings['CHIP_PADS_PER_SIDE'])
    for side, pads in sides.items():
        pads.sort(key=lambda pad: pad['along'])
        for slot, pad in enumerate(pads, 1):
            pad['slot'] = slot
        if len(pads) != per_side:
            failures.append(f'{len(pads)} pads on the {side} side, not {per_side}')
        if not any(pad['master'] in core_cells for pad in pads):
            failures.append(f'the {side} side has no core supply pad')
        if not any(pad['master'] in io_cells for pad in pads):
            failures.append(f'the {side} side has no I/O supply pad')
        for pad in pads:
            if pad['supply']:
                continue
            if pad['signal'] is None:
                failures.append(f'pad {pad["instance"]} reaches no port')
                continue
            base = pad['signal'].split('[')[0]
            home = [other for other in sides if any(fnmatch.fnmatch(base, pattern)
                                                    for pattern in settings[f'CHIP_{other.upper()}_PADS'].split())]
            if home != [side]:
                failures.append(f'pad {pad["instance"]} ({pad["signal"]}) on the {side} side, not '
                                f'{" or ".join(home) or "on any side"}')

    # the north signal pads in one run, with supplies at both ends
    north = ''.join('s' if pad['supply'] else 'p' for pad in sides['north'])
    if north.strip('s').count('s') or north[:1] == 'p' or north[-1:] == 'p':
        failures.append(f'the north signal pads are not one run in the middle of the side ({north})')

    # supply pairs of each kind
    counts = {master: 0 for master in core_cells + io_cells}
    for pads in sides.values():
        for pad in pads:
            if pad['supply']:
                counts[pad['master']] += 1
    for cells, key in ((core_cells, 'CHIP_CORE_SUPPLY_PAIRS'), (io_cells, 'CHIP_IO_SUPPLY_PAIRS')):
        for master in cells:
            if counts[master] != int(settings[key]):
                failures.append(f'{counts[master]} {master} pads, not {settings[key]}')
    notes.append('pads by side: ' + ', '.join(f'{side} {len(pads)}' for side, pads in sides.items()) +
                 '; supplies: ' + ', '.join(f'{master} {count}' for master, count in counts.items()))

    # side, slot, cell and signal of every pad against the pad list
    if pad_list:
        listed = {}
        with open(pad_list) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith('#')):
                if row['bonded'] == 'yes':
                    listed[row['instance']] = row
        placed = {pad['instance']: (side, pad) for side, pads in sides.items() for pad in pads}
        for name, (side, pad) in sorted(placed.items()):
            row = listed.get(name)
            if row is None:
                failures.append(f'pad {name} is not in the pad list')
                continue
            signal = row['signal'] if pad['supply'] else pad['signal']
            if (row['side'], int(row['slot']), row['pad_cell'], row['signal']) != (side, pad['slot'], pad['master'], signal):
                failures.append(f'pad {name} ({signal}) is {pad["master"]} in {side} slot {pad["slot"]}, the pad list '
                                f'has {row["pad_cell"]} ({row["signal"]}) in {row["side"]} slot {row["slot"]}')
        for name in sorted(set(listed) - set(placed)):
            failures.append(f'pad {name} of the pad list is not in the layout')
        notes.append(f'{len(placed)} pads against {len(listed)} bonded pins of the pad list')

    # rows clear of lanes and tables by the halo, pin edges blocked by the wider one
    halo = float(settings['CHIP_HALO'])
    for name, box in macro_boxes:
        grown = (box[0] - halo + near, box[1] - halo + near, box[2] + halo - near, box[3] + halo - near)
        crossing = [row for row in layout.rows if overlaps((row[0], row[1], row[0] + row[2], row[1] + row_height), grown)]
        if crossing:
            failures.append(f'{len(crossing)} rows reach into {name} or its {halo:g} um halo')
    for name, strip in pin_strips:
        if not any(b[0] <= strip[0] + near and b[1] <= strip[1] + near and b[2] >= strip[2] - near and
                   b[3] >= strip[3] - near for b in layout.blockages):
            failures.append(f'no placement blockage covers the pin edge of {name} '
                            f'({strip[0]:.2f}, {strip[1]:.2f}) to ({strip[2]:.2f}, {strip[3]:.2f})')

    # keep-outs and utilization of the chip's own cells
    cell_area = 0.0
    intruders = []
    for name, comp in layout.components.items():
        master = comp['master']
        if master not in sizes or master == lane_master or master.startswith(('RM_', 'sg13g2_IOPad', 'sg13g2_Corner',
                                                                               'sg13g2_Filler', 'bondpad', 'sg13g2_fill',
                                                                               'sg13g2_decap')):
            continue
        width, height = sizes[master]
        cell_area += width * height
        box = (comp['x'], comp['y'], comp['x'] + width, comp['y'] + height)
        if any(overlaps(box, keepout) for _, keepout in keepouts):
            intruders.append(name)
    if intruders:
        failures.append(f'{len(intruders)} cells inside lanes, tables or their halos, such as {intruders[0]}')
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in keepouts)
    free_utilization = cell_area / (core_area - blocked)
    limit = float(settings['CHIP_PLACE_DENSITY'])
    notes.append(f'chip cells {cell_area:.0f} um2, {100 * free_utilization:.1f}% of the core that lanes and tables leave')
    if free_utilization > limit:
        failures.append(f'chip cells fill {100 * free_utilization:.1f}% of the free core, over the density {100 * limit:.0f}%')
    if lane_def:
        lane = Def(lane_def)
        lane_cells = 0.0
        lane_srams = 0.0
        for comp in lane.components.values():
            master = comp['master']
            if master in sizes and not master.startswith(('sg13g2_fill', 'sg13g2_decap')):
                area = sizes[master][0] * sizes[master][1]
                if master.startswith('RM_'):
                    lane_srams += area
                else:
                    lane_cells += area
        tables = sum(sizes[c['master']][0] * sizes[c['master']][1] for c in layout.components.values()
                     if c['master'].startswith('RM_'))
        flat = cell_area + tables + len(lanes) * (lane_cells + lane_srams)
        notes.append(f'flat utilization {100 * flat / core_area:.1f}% ({cell_area:.0f} + {tables:.0f} + '
                     f'{len(lanes)} x ({lane_cells:.0f} + {lane_srams:.0f}) um2 over {core_area:.0f} um2)')

    # routing layers of every stage, signal ports within them, supply ports on TopMetal2
    for key in ('CHIP_SIGNAL_LAYERS', 'CHIP_ROUTE_LAYERS', 'CHIP_CLOCK_LAYERS'):
        if key not in settings:
            failures.append(f'no {key} in the settings')
        elif int(settings[key].split('-')[1][-1]) > 5:
            failures.append(f'{key} {settings[key]} reaches above Metal5')
    layers = settings['CHIP_SIGNAL_LAYERS'].split('-')
    allowed = [f'Metal{i}' for i in range(int(layers[0][-1]), int(layers[1][-1]) + 1)]
    for name, pin in layout.pins.items():
        wanted = ['TopMetal2'] if pin['use'] in ('POWER', 'GROUND') else allowed
        if not pin['layers'] or any(layer not in wanted for layer in pin['layers']):
            failures.append(f'port {name} on {" ".join(pin["layers"]) or "no layer"}, not {" or ".join(wanted)}')
    notes.append(f'{len(layout.pins)} ports on their layers')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs')
    parser.add_argument('--plan', help='the chip plan, with the lane outline and the chip outline and bands')
    parser.add_argument('--level', choices=('lane', 'chip'), default='lane')
    parser.add_argument('--lane-def', help='the placed lane, for the flat utilization of the chip')
    parser.add_argument('--pad-list', help='the pad list, which every pad of the chip must match')
    parser.add_argument('--place-density', type=float, help='the placement density that the level\'s make gave the placer, where '
                        'a release sets its own in place of the settings file\'s')
    args = parser.parse_args()

    settings = {}
    for path in args.settings.split(','):
        settings.update(read_settings(path))
    if args.place_density is not None:
        settings['LANE_PLACE_DENSITY'] = str(args.place_density)
    sizes, lef_pins = lef_macros(args.lef)
    layout = Def(args.def_file)
    failures = []
    notes = []

    if args.level == 'chip':
        check_chip(layout, settings, read_settings(args.plan), sizes, args.lane_def, args.pad_list, failures, notes)
        report(notes, failures)
        return

    # outline: the band of the chip plan
    if args.plan:
        plan = read_settings(args.plan)
        band = float(plan['PLAN_BAND_WIDTH']), float(plan['PLAN_BAND_HEIGHT'])
        outline = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
        if abs(outline[0] - band[0]) > 0.005 or abs(outline[1] - band[1]) > 0.005:
            failures.append(f'outline {outline[0]:.2f} x {outline[1]:.2f} um, not the plan\'s band of '
                            f'{band[0]:.2f} x {band[1]:.2f} um')
        notes.append(f'outline {outline[0]:.2f} x {outline[1]:.2f} um')

    macros = [name for name, comp in layout.components.items() if comp['master'].startswith('RM_')]
    if not layout.rows:
        failures.append('no placement rows')
        core = layout.die
    else:
        core = [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
                max(r[0] + r[2] for r in layout.rows), max(r[1] for r in layout.rows)]
        row_height = float(settings['LANE_SITE'].split()[1])
        core[3] += row_height
        for name in macros:
            comp = layout.components[name]
            width, height = sizes[comp['master']]
            core[1] = min(core[1], comp['y'])
            core[3] = max(core[3], comp['y'] + height)

    # macros: orientation, fixed, flush with the north core edge, apart
    halo_pin = float(settings['LANE_HALO_PIN'])
    halo = float(settings['LANE_HALO'])
    wanted = {'R0': 'N'}.get(settings['LANE_MACRO_ORIENT'], settings['LANE_MACRO_ORIENT'])
    keepouts = []
    for name in macros:
        comp = layout.components[name]
        width, height = sizes[comp['master']]
        if comp['orient'] != wanted:
            failures.append(f'macro {name} is oriented {comp["orient"]}, not {wanted}')
        if comp['status'] != 'FIXED':
            failures.append(f'macro {name} is {comp["status"]}, not FIXED')
        if abs(comp['y'] + height - core[3]) > 0.01:
            failures.append(f'macro {name} top at {comp["y"] + height:.2f} um, not flush with the core edge at {core[3]:.2f} um')
        keepouts.append((name, comp['x'] - halo, comp['y'] - halo_pin, comp['x'] + width + halo, comp['y'] + height))
    for index, first in enumerate(keepouts):
        for second in keepouts[index + 1:]:
            if first[1] < second[3] - halo and second[1] < first[3] - halo and \
                    first[2] < second[4] and second[2] < first[4]:
                failures.append(f'macros {first[0]} and {second[0]} are closer than their halos')
    if len(macros) != 2:
        failures.append(f'{len(macros)} SRAMs, not 2')

    # keep-outs and utilization
    cell_area = 0.0
    intruders = []
    for name, comp in layout.components.items():
        if name in macros or comp['master'] not in sizes:
            continue
        width, height = sizes[comp['master']]
        if comp['master'].startswith('sg13g2_fill') or comp['master'].startswith('sg13g2_decap'):
            continue
        cell_area += width * height
        for keepout in keepouts:
            if comp['x'] < keepout[3] and keepout[1] < comp['x'] + width and comp['y'] < keepout[4] and keepout[2] < comp['y'] + height:
                intruders.append(name)
    if intruders:
        failures.append(f'{len(intruders)} cells inside SRAM halos, such as {intruders[0]}')
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((k[3] - k[1]) * (k[4] - k[2]) for k in keepouts)
    macro_area = sum(sizes[layout.components[n]['master']][0] * sizes[layout.components[n]['master']][1] for n in macros)
    free_utilization = cell_area / (core_area - blocked)
    total_utilization = (cell_area + macro_area) / core_area
    limit = float(settings['LANE_PLACE_DENSITY'])
    notes.append(f'utilization {100 * free_utilization:.1f}% of the free core, {100 * total_utilization:.1f}% with the SRAMs')
    if free_utilization > limit:
        failures.append(f'standard cells fill {100 * free_utilization:.1f}% of the free core, over the density {100 * limit:.0f}%')

    # pin sides and layers
    layers = settings['LANE_SIGNAL_LAYERS'].split('-')
    allowed = [f'Metal{i}' for i in range(int(layers[0][-1]), int(layers[1][-1]) + 1)]
    if int(layers[1][-1]) > 5:
        failures.append(f'signal layers {settings["LANE_SIGNAL_LAYERS"]} reach above Metal5')
    sides = {'west': settings['LANE_WEST_PINS'].split(), 'east': settings['LANE_EAST_PINS'].split()}
    for name, pin in layout.pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            if any(layer != 'TopMetal1' for layer in pin['layers']):
                failures.append(f'supply pin {name} on {pin["layers"]}, not TopMetal1')
            continue
        if pin['x'] is None:
            failures.append(f'pin {name} is not placed')
            continue
        if any(layer not in allowed for layer in pin['layers']):
            failures.append(f'pin {name} on {pin["layers"]}')
        base = name.split('[')[0]
        side = next((s for s, patterns in sides.items() if any(fnmatch.fnmatch(base, p) for p in patterns)), None)
        if side is None:
            failures.append(f'pin {name} belongs to no side')
        elif side == 'west' and abs(pin['x'] - layout.die[0]) > 1.0:
            failures.append(f'pin {name} at x {pin["x"]:.2f}, not on the west edge')
        elif side == 'east' and abs(pin['x'] - layout.die[2]) > 1.0:
            failures.append(f'pin {name} at x {pin["x"]:.2f}, not on the east edge')
    if not any(pin['use'] == 'POWER' for pin in layout.pins.values()):
        failures.append('no supply pins')

    # scan chain from scan_in to scan_out
    scan_masters = set(settings['LANE_SCAN_MAP'].split()[1::2])
    scan_flops = {n for n, c in layout.components.items() if c['master'] in scan_masters}
    driven_by = {}
    loads = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            driven_by[(inst, pin)] = net
    lockup = settings['LANE_SCAN_LOCKUP']

    def next_link(net):
        # the next scan cell on a net, through the buffers and inverters that repair put on it
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == 'PIN':
                    if pin == 'scan_out':
                        return 'end', inversions
                    continue
                master = layout.components.get(inst, {}).get('master', '')
                if pin == 'SCD' or (pin == 'D' and master == lockup):
                    return (inst, 'Q'), inversions
            for inst, pin in loads.get(current, []):
                master = layout.components.get(inst, {}).get('master', '')
                if pin == 'A' and master.startswith('sg13g2_buf_'):
                    queue.append((driven_by.get((inst, 'X')), inversions))
                elif pin == 'A' and master.startswith('sg13g2_inv_'):
                    queue.append((driven_by.get((inst, 'Y')), inversions + 1))
        return None, 0

    net = layout.pins.get('scan_in', {}).get('net')
    chain = []
    seen = set()
    ends = False
    inverted = 0
    while net and net not in seen:
        seen.add(net)
        step, inversions = next_link(net)
        inverted += inversions % 2
        if step == 'end':
            ends = True
            break
        if step is None:
            break
        if step[0] in scan_flops:
            chain.append(step[0])
        net = driven_by.get(step)
    if inverted:
        notes.append(f'the scan chain inverts at {inverted} links')
    notes.append(f'scan chain of {len(chain)} flops out of {len(scan_flops)}')
    if not ends:
        failures.append('the scan chain does not reach scan_out')
    if len(set(chain)) != len(scan_flops):
        failures.append(f'the scan chain holds {len(set(chain))} of {len(scan_flops)} scan flops')

    report(notes, failures)


def report(notes, failures):
    for note in notes:
        print(note)
    for failure in failures:
        print('FAIL', failure)
    if failures:
        sys.exit(1)
    print('floorplan checks passed')


if __name__ == '__main__':
    main()
