#!/usr/bin/env python3
"""Open the pins of a layout abstract to the router of the chip.

The placer-and-router's abstract covers each occupied layer with one obstruction over the whole
block, pins included, so that a router which honours obstructions cannot reach a pin on its own
layer. This script keeps those obstructions and cuts out of them, on each layer that carries pins,
every pin shape grown by that layer's widest spacing in the technology LEF. A wire of the chip that
lands on a pin then keeps its spacing to the obstruction, and no other wire fits beside the pin.

usage: abstract_pins.py --tech TECH.lef IN.lef OUT.lef
"""

import argparse
import re
import sys


class LefError(Exception):
    pass


def strip_strings(text):
    """The text without quoted strings (LEF58 properties), which hold rules of their own."""
    return re.sub(r'"[^"]*"', '""', text, flags=re.S)


def layer_spacings(tech_text):
    """Widest spacing of each routing layer, in microns, from SPACING and SPACINGTABLE."""
    spacings = {}
    text = strip_strings(tech_text)
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, flags=re.S | re.M):
        name, body = match.group(1), match.group(2)
        if not re.search(r'^\s*TYPE\s+ROUTING\s*;', body, flags=re.M):
            continue
        values = [float(value) for value in re.findall(r'^\s*SPACING\s+([0-9.]+)', body, flags=re.M)]
        for table in re.findall(r'SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);', body, flags=re.S):
            tokens = table.split()
            at = tokens.index('WIDTH') if 'WIDTH' in tokens else len(tokens)
            columns = at
            if columns == 0:
                raise LefError(f'layer {name}: SPACINGTABLE without a parallel run length')
            rest = tokens[at:]
            while rest:
                if rest[0] != 'WIDTH' or len(rest) < columns + 2:
                    raise LefError(f'layer {name}: unparsed SPACINGTABLE row {" ".join(rest[:columns + 2])}')
                values.extend(float(value) for value in rest[2:columns + 2])
                rest = rest[columns + 2:]
        if not values:
            raise LefError(f'layer {name}: no spacing in the technology LEF')
        spacings[name] = max(values)
    if not spacings:
        raise LefError('no routing layer in the technology LEF')
    return spacings


def units_of(value, scale):
    """A LEF coordinate in database units; a value off that grid is an error."""
    units = float(value) * scale
    if abs(units - round(units)) > 1e-6:
        raise LefError(f'{value} is off the {1 / scale} um grid')
    return round(units)


def read_macro(lines, scale):
    """Pin shapes by layer, and the line range and layers of the OBS section."""
    pins = {}
    obs = None
    obs_layers = []
    state = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(';', ' ;').split()
        if not words:
            continue
        if words[0] == 'PIN' and state is None:
            state = 'pin'
        elif words[0] == 'END' and state == 'pin' and len(words) > 1 and words[1] != 'PORT' and words[1] != 'END':
            # END of the pin itself ("END name"), not of a PORT
            state = None
        elif words[0] == 'OBS' and state is None:
            state = 'obs'
            obs = [number, None]
        elif words[0] == 'END' and state == 'obs' and len(words) == 1:
            obs[1] = number
            state = None
        elif words[0] == 'LAYER' and state in ('pin', 'obs'):
            layer = words[1]
            if state == 'obs':
                obs_layers.append((layer, []))
        elif words[0] == 'RECT' and state in ('pin', 'obs'):
            if len(words) != 6 or words[5] != ';':
                raise LefError(f'line {number + 1}: unparsed RECT: {line.strip()}')
            box = tuple(units_of(value, scale) for value in words[1:5])
            if state == 'pin':
                pins.setdefault(layer, []).append(box)
            else:
                obs_layers[-1][1].append(box)
        elif words[0] in ('POLYGON', 'VIA') and state in ('pin', 'obs'):
            raise LefError(f'line {number + 1}: {words[0]} is not handled: {line.strip()}')
    if obs is None or obs[1] is None:
        raise LefError('the abstract has no closed OBS section')
    return pins, obs, obs_layers


def subtract(boxes, cuts):
    """Rectangles that cover the union of boxes less the union of cuts."""
    ys = sorted({y for box in boxes + cuts for y in (box[1], box[3])})
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        covered = merge([(box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top])
        removed = merge([(cut[0], cut[2]) for cut in cuts if cut[1] <= bottom and cut[3] >= top])
        slabs.append((bottom, top, difference(covered, removed)))
    # Join the slabs that continue an interval into one rectangle
    rectangles = []
    running = {}
    ends = None
    for bottom, top, intervals in slabs:
        following = {}
        for interval in intervals:
            start = running.pop(interval, None)
            following[interval] = start if start is not None else bottom
        for interval, start in running.items():
            rectangles.append((interval[0], start, interval[1], bottom))
        running = {interval: start for interval, start in following.items()}
        ends = top
    for interval, start in running.items():
        rectangles.append((interval[0], start, interval[1], ends))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def difference(covered, removed):
    result = []
    for start, end in covered:
        for cut_start, cut_end in removed:
            if cut_end <= start or cut_start >= end:
                continue
            if cut_start > start:
                result.append((start, cut_start))
            start = max(start, cut_end)
            if start >= end:
                break
        if start < end:
            result.append((start, end))
    return result


def open_pins(text, spacings, scale):
    lines = text.splitlines()
    pins, (first, last), obs_layers = read_macro(lines, scale)
    written = ['  OBS']
    opened = {}
    for layer, boxes in obs_layers:
        if layer in pins:
            if layer not in spacings:
                raise LefError(f'pins on {layer}, which is no routing layer of the technology LEF')
            grow = units_of(spacings[layer], scale)
            cuts = [(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow) for box in pins[layer]]
            boxes = subtract(boxes, cuts)
            opened[layer] = (len(pins[layer]), spacings[layer], len(boxes))
        written.append(f'    LAYER {layer} ;')
        for box in boxes:
            written.append('     RECT  ' + ' '.join(f'{value / scale:g}' for value in box) + ' ;')
    written.append('  END')
    missing = sorted(set(pins) - {layer for layer, _ in obs_layers})
    return '\n'.join(lines[:first] + written + lines[last + 1:]) + '\n', opened, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--tech', required=True, help='technology LEF')
    parser.add_argument('abstract', help='abstract LEF with whole-layer obstructions')
    parser.add_argument('out', help='abstract LEF to write')
    arguments = parser.parse_args()
    try:
        tech = open(arguments.tech).read()
        scale_match = re.search(r'DATABASE\s+MICRONS\s+(\d+)', tech)
        if not scale_match:
            raise LefError('no DATABASE MICRONS in the technology LEF')
        scale = int(scale_match.group(1))
        text, opened, missing = open_pins(open(arguments.abstract).read(), layer_spacings(tech), scale)
    except (OSError, LefError, ValueError) as error:
        print(f'abstract_pins: FAIL: {error}')
        return 1
    if not opened:
        print('abstract_pins: FAIL: no pin lies on an obstructed layer, so nothing was opened')
        return 1
    with open(arguments.out, 'w') as out:
        out.write(text)
    for layer, (count, spacing, rectangles) in sorted(opened.items()):
        print(f'abstract_pins: {layer}: {count} pin shapes opened by {spacing:g} um, '
              f'{rectangles} obstruction rectangles')
    for layer in missing:
        print(f'abstract_pins: {layer}: pins on a layer without obstruction, left as they are')
    print(f'abstract_pins: wrote {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
