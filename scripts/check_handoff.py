#!/usr/bin/env python3
# Hand-off read-back check

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import abstract_pins  # noqa: E402

DESIGN = 'dbf_stitcher'

# Signals use M1 to M7 and the chip's power M8 and M9, so the abstract must block all nine.
ROUTING_LAYERS = [f'M{index}' for index in range(1, 10)]

REQUIRED_KINDS = ('gds', 'def', 'netlist', 'spef', 'lef', 'liberty_slow', 'liberty_fast', 'sdc', 'sdc_source',
                  'pin_order', 'signoff_summary')
# The written constraints of each mode, which source nothing, and the mode files that they come from
REQUIRED_SDC = ('dbf_stitcher_func.sdc', 'dbf_stitcher_shift.sdc', 'constraints/func.sdc', 'constraints/shift.sdc')
# Ports that carry no port budget: the clock, and the reset, which a delay limit bounds; a mode also
# leaves the ports that it holds by case analysis without one
UNBUDGETED_PORTS = ('clk', 'rst_n')

# Operating points of the kit's slow and fast corners
CORNERS = {'liberty_slow': (0.63, 100.0), 'liberty_fast': (0.77, 0.0)}

MANIFEST_HEADER = ['file', 'kind', 'sha256', 'source', 'commit', 'run', 'note']


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def item(self, passed, name, message):
        print(f'{"PASS" if passed else "FAIL"} {name}: {message}', flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, name, message):
        print(f'NOTE {name}: {message}', flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    lines = (folder / 'MANIFEST.tsv').read_text().splitlines()
    if not lines or lines[0].split('\t') != MANIFEST_HEADER:
        raise ParseError('MANIFEST.tsv has no header line "' + ' '.join(MANIFEST_HEADER) + '"')
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != len(MANIFEST_HEADER):
            raise ParseError(f'MANIFEST.tsv line {number} has {len(fields)} fields')
        rows.append(dict(zip(MANIFEST_HEADER, fields)))
    return rows


# Layout readers

ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def def_pin(statement):
    """Name, direction, use and absolute shapes of one DEF pin statement."""
    words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'special': False, 'shapes': []}
    ports = [[]]
    location = [None]
    index = 2
    while index < len(words):
        word = words[index]
        if word == 'DIRECTION':
            pin['direction'] = words[index + 1]
        elif word == 'USE':
            pin['use'] = words[index + 1]
        elif word == 'SPECIAL':
            pin['special'] = True
        elif word == 'PORT':
            if ports[-1] or location[-1]:
                ports.append([])
                location.append(None)
        elif word in ('POLYGON', 'VIA'):
            raise ParseError(f'pin {pin["name"]}: {word} shapes are not read')
        elif word == 'LAYER':
            layer = words[index + 1]
            cursor = index + 2
            while words[cursor] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                cursor += 2
            if words[cursor] != '(' or words[cursor + 4] != '(':
                raise ParseError(f'pin {pin["name"]}: unparsed LAYER shape')
            numbers = [int(words[cursor + 1]), int(words[cursor + 2]), int(words[cursor + 5]), int(words[cursor + 6])]
            ports[-1].append((layer, numbers))
            index = cursor + 8
            continue
        elif word in ('PLACED', 'FIXED', 'COVER'):
            location[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    for shapes, place in zip(ports, location):
        if shapes and place is None:
            raise ParseError(f'pin {pin["name"]}: a shape without a placement')
        for layer, (x1, y1, x2, y2) in shapes:
            x0, y0, orientation = place
            if orientation not in ORIENTATIONS:
                raise ParseError(f'pin {pin["name"]}: orientation {orientation}')
            ax, ay = ORIENTATIONS[orientation](x1, y1)
            bx, by = ORIENTATIONS[orientation](x2, y2)
            pin['shapes'].append((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    return pin


def read_def(path):
    """Design name, units, die and pins of a DEF file, read up to the end of its PINS section."""
    design = {'name': None, 'units': None, 'die': None, 'pins': {}}
    in_pins = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if in_pins:
                if stripped.startswith('END PINS'):
                    if statement:
                        raise ParseError('a pin statement without ";" at the end of PINS')
                    return design
                statement.append(stripped)
                if stripped.endswith(';'):
                    pin = def_pin(' '.join(statement))
                    design['pins'][pin['name']] = pin
                    statement = []
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == 'DESIGN' and len(words) > 1:
                design['name'] = words[1]
            elif words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                if len(numbers) != 4:
                    raise ParseError('only a rectangular DIEAREA is read')
                design['die'] = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                 max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == 'PINS':
                if design['units'] is None or design['die'] is None:
                    raise ParseError('no UNITS or DIEAREA before PINS')
                in_pins = True
    raise ParseError('no PINS section, or no END PINS')


def read_lef(path, units):
    """The one MACRO of an abstract LEF: name, size, origin, pins and obstructions, in DEF units."""
    macro = {'name': None, 'size': None, 'origin': (0, 0), 'foreign': None, 'pins': {}, 'obstructions': {}}
    scale = lambda value: round(float(value) * units)
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if keyword == 'MACRO':
                if macro['name'] is not None:
                    raise ParseError('more than one MACRO')
                macro['name'] = words[1]
            elif macro['name'] is None:
                continue
            elif keyword == 'SIZE' and pin is None:
                macro['size'] = (scale(words[1]), scale(words[3]))
            elif keyword == 'ORIGIN' and pin is None:
                macro['origin'] = (scale(words[1]), scale(words[2]))
            elif keyword == 'FOREIGN' and pin is None:
                macro['foreign'] = (words[1], scale(words[2]), scale(words[3])) if len(words) >= 4 else (words[1],)
            elif keyword == 'PIN':
                pin = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': []}
                macro['pins'][words[1]] = pin
                layer = None
            elif keyword == 'OBS':
                in_obstructions = True
                layer = None
            elif keyword == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif keyword == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif keyword == 'LAYER':
                layer = words[1]
                if in_obstructions:
                    macro['obstructions'].setdefault(layer, [])
            elif keyword == 'RECT':
                numbers = [word for word in words[1:] if word not in (';', 'MASK')]
                if len(numbers) != 4 or layer is None:
                    raise ParseError(f'unparsed RECT line: {line.strip()}')
                x1, y1, x2, y2 = (scale(value) for value in numbers)
                shape = (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                if in_obstructions:
                    macro['obstructions'][layer].append(shape[1])
                elif pin is not None:
                    pin['shapes'].append(shape)
                else:
                    raise ParseError(f'a RECT outside PIN and OBS: {line.strip()}')
            elif keyword in ('POLYGON', 'VIA'):
                raise ParseError(f'{keyword} shapes are not read')
            elif keyword == 'END' and len(words) > 1:
                if pin is not None and words[1] == pin['name']:
                    pin = None
                elif macro['name'] == words[1]:
                    return macro
            elif keyword == 'END' and in_obstructions:
                in_obstructions = False
    raise ParseError('no MACRO, or no END of it')


def read_liberty(path):
    """Library name, operating point, cell name, pins with their directions and supply pins."""
    library = {'name': None, 'voltage': None, 'temperature': None, 'cells': {}}
    stack = []
    cell = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for line in text.splitlines():
        stripped = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == 'library':
                library['name'] = name
            elif kind == 'cell':
                cell = {'pins': {}, 'pg_pins': set(), 'buses': {}}
                library['cells'][name] = cell
            elif kind == 'pg_pin' and cell is not None:
                cell['pg_pins'].add(name)
            elif kind == 'pin' and cell is not None:
                cell['pins'][name] = None
            elif kind == 'bus' and cell is not None:
                cell['buses'][name] = None
        else:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                if kind == 'library' and key == 'nom_voltage':
                    library['voltage'] = float(value)
                elif kind == 'library' and key == 'nom_temperature':
                    library['temperature'] = float(value)
                elif key == 'direction' and kind == 'pin' and cell is not None:
                    cell['pins'][name] = value.strip()
                elif key == 'direction' and kind == 'bus' and cell is not None:
                    cell['buses'][name] = value.strip()
        for _ in range(stripped.count('{') - (1 if group else 0)):
            stack.append(('', ''))
        for _ in range(stripped.count('}')):
            if not stack:
                raise ParseError('unbalanced braces')
            stack.pop()
    if stack:
        raise ParseError('unbalanced braces at the end of the file')
    return library


def read_netlist(path, top):
    """Ports of the top module, one entry per bit, with their directions."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(top)}\b', line) is not None
                continue
            if re.match(r'\s*endmodule\b', line):
                return ports
            declaration = re.match(r'\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', line)
            if not declaration:
                continue
            direction, msb, lsb, names = declaration.groups()
            for name in (part.strip() for part in names.split(',')):
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f'{name}[{bit}]'] = direction
    raise ParseError(f'no module {top}, or no endmodule')


def read_spef(path):
    """Design name and ports of a SPEF file, read up to its first net."""
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '*DESIGN':
                design = words[1].strip('"')
            elif words[0] in ('*NAME_MAP', '*PORTS', '*PHYSICAL_PORTS'):
                section = words[0]
            elif words[0] in ('*D_NET', '*R_NET', '*POWER_NETS', '*GROUND_NETS', '*DEFINE', '*PDEFINE'):
                break
            elif section == '*NAME_MAP' and words[0].startswith('*'):
                names[words[0]] = words[1]
            elif section in ('*PORTS', '*PHYSICAL_PORTS'):
                if len(words) < 2:
                    raise ParseError(f'unparsed port line: {line.strip()}')
                name = names.get(words[0], words[0]).replace('\\', '')
                ports[name] = words[1]
    if design is None or not ports:
        raise ParseError('no *DESIGN, or no *PORTS before the first net')
    return design, ports


def kit_layer_map():
    """Layer names to GDS layer and datatype, from the kit's KLayout technology."""
    kit = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7')
    technology = Path(kit) / 'KLayout' / 'asap7.lyt'
    text = technology.read_text()
    mapping = {}
    for block in re.findall(r'<lefdef>.*?</lefdef>', text, flags=re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise ParseError(f'no LEF/DEF layer map in {technology}')
    return mapping


def kit_spacings():
    """Widest spacing of each routing layer, in microns, from the kit's technology LEF."""
    kit = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7')
    return abstract_pins.layer_spacings((Path(kit) / 'lef' / 'asap7_tech_1x_201209.lef').read_text())


def overlap(one, other):
    """True when two boxes share area."""
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def box_text(box, units):
    return '(' + ' '.join(f'{value / units:g}' for value in box) + ')'


def abstract_faults(lef, full, units, spacings):
    """Places where a routing layer is open away from the pins, and pins with an obstruction too close.

    Each routing layer must be blocked over the box full, but for the pin shapes on it grown by the
    layer's widest spacing, and no obstruction may come within that spacing of a pin shape.
    """
    grown = {}
    for name, pin in lef['pins'].items():
        for layer, shape in pin['shapes']:
            if layer not in spacings:
                continue
            grow = round(spacings[layer] * units)
            grown.setdefault(layer, []).append(
                (name, shape, (shape[0] - grow, shape[1] - grow, shape[2] + grow, shape[3] + grow)))
    obstruction_faults = []
    absent = [layer for layer in ROUTING_LAYERS if layer not in lef['obstructions']]
    if absent:
        obstruction_faults.append(f'no obstruction on {" ".join(absent)}')
    for layer in ROUTING_LAYERS:
        if layer in absent:
            continue
        open_area = abstract_pins.subtract([full], lef['obstructions'][layer])
        left_open = abstract_pins.subtract(open_area, [box for _, _, box in grown.get(layer, [])])
        if left_open:
            obstruction_faults.append(f'{layer} is open at {len(left_open)} places away from its pins, first '
                                      f'{box_text(left_open[0], units)}')
    access_faults = []
    count = 0
    for layer, shapes in sorted(grown.items()):
        blocks = lef['obstructions'].get(layer, [])
        for name, shape, box in shapes:
            count += 1
            over = [block for block in blocks if overlap(block, box)]
            if over:
                access_faults.append(f'{name} on {layer} at {box_text(shape, units)}: obstruction '
                                     f'{box_text(over[0], units)} within {spacings[layer]:g} um')
    return obstruction_faults, access_faults, count


def check_abstract(path):
    """Check one abstract LEF alone, against its own SIZE; the number of faults."""
    units = 1000
    try:
        lef = read_lef(path, units)
        spacings = kit_spacings()
    except (OSError, ParseError, ValueError, abstract_pins.LefError) as error:
        print(f'FAIL abstract: {error}')
        return 1
    if not lef['size']:
        print('FAIL abstract: the LEF has no SIZE')
        return 1
    obstruction_faults, access_faults, count = abstract_faults(lef, (0, 0, *lef['size']), units, spacings)
    for fault in obstruction_faults:
        print(f'FAIL obstructions: {fault}')
    if access_faults:
        print(f'FAIL pin_access: {len(access_faults)} pins obstructed: {"; ".join(access_faults[:4])}')
    if not count:
        print('FAIL pin_access: no pin shape on a routing layer')
    failed = bool(obstruction_faults or access_faults or not count)
    print(f'check_handoff: {path}: {"FAIL" if failed else "PASS"}, {count} pin shapes')
    return 1 if failed else 0


def read_gds(path, units, layer_map):
    """Top cell, its bounding box, the die outline layer and the top-level labels, in DEF units."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f'{len(tops)} top cells')
    top = tops[0]
    scale = layout.dbu * units

    def box(value):
        return (round(value.left * scale), round(value.bottom * scale), round(value.right * scale),
                round(value.top * scale))

    outline = None
    if 'DIEAREA' in layer_map:
        index = layout.find_layer(*layer_map['DIEAREA'])
        if index is not None and not top.bbox_per_layer(index).empty():
            outline = box(top.bbox_per_layer(index))
    labels = {}
    for name, (layer, datatype) in layer_map.items():
        if not name.endswith('.LABEL'):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (name.removesuffix('.LABEL'), round(text.x * scale), round(text.y * scale)))
    return {'name': top.name, 'bbox': box(top.bbox()), 'outline': outline, 'labels': labels}


# Checks

def um(value, units):
    return f'{value / units:.3f}'


def outline_text(box, units):
    return f'{um(box[2] - box[0], units)} x {um(box[3] - box[1], units)} um at ({um(box[0], units)}, {um(box[1], units)})'


def check(folder):
    report = Report()
    print(f'check_handoff: {folder}', flush=True)

    # Manifest and files
    try:
        rows = read_manifest(folder)
    except (OSError, ParseError) as error:
        report.item(False, 'manifest', str(error))
        return report
    report.item(True, 'manifest', f'{len(rows)} files listed')

    files = {}
    for row in rows:
        name, kind = row['file'], row['kind']
        path = folder / name
        if row['sha256'] == 'missing':
            report.item(False, kind, f'{name} is missing ({row["note"]})')
        elif not path.is_file():
            report.item(False, kind, f'{name} is listed but not in the hand-off')
        elif sha256(path) != row['sha256']:
            report.item(False, kind, f'{name} differs from its sha256 in the manifest')
        else:
            files.setdefault(kind, []).append(path)
            report.item(True, kind, f'{name}, sha256 {row["sha256"][:12]}, from {row["source"]}, run {row["run"]}, '
                                    f'commit {row["commit"]}')
    for kind in REQUIRED_KINDS:
        if not any(row['kind'] == kind for row in rows):
            report.item(False, kind, 'not listed in the manifest')
    for name in REQUIRED_SDC:
        if not any(row['file'] == name for row in rows):
            report.item(False, 'sdc', f'{name} is not listed in the manifest')
    listed = {row['file'] for row in rows} | {'MANIFEST.tsv'}
    for path in sorted(folder.rglob('*')):
        if path.is_file() and str(path.relative_to(folder)) not in listed:
            report.item(False, 'manifest', f'{path.relative_to(folder)} is in the hand-off but not listed')

    def one(kind):
        found = files.get(kind, [])
        return found[0] if len(found) == 1 else None

    # Read the views back
    views = {}
    readers = [
        ('def', lambda path: read_def(path)),
        ('lef', lambda path: read_lef(path, views['def']['units'])),
        ('liberty_slow', read_liberty),
        ('liberty_fast', read_liberty),
        ('netlist', lambda path: read_netlist(path, DESIGN)),
        ('gds', lambda path: read_gds(path, views['def']['units'], kit_layer_map())),
    ]
    for kind, reader in readers:
        path = one(kind)
        if path is None:
            continue
        if kind in ('lef', 'gds') and 'def' not in views:
            report.item(False, f'read {kind}', 'cannot run without the DEF, which sets the units')
            continue
        try:
            views[kind] = reader(path)
        except (OSError, ParseError, ValueError, ImportError) as error:
            report.item(False, f'read {kind}', f'{path.name}: {error}')
    spefs = {}
    for path in files.get('spef', []):
        try:
            spefs[path.name] = read_spef(path)
        except (OSError, ParseError) as error:
            report.item(False, 'read spef', f'{path.name}: {error}')

    layout = views.get('def')
    lef = views.get('lef')
    gds = views.get('gds')
    units = layout['units'] if layout else 1000

    # Names of the design in every view
    names = {}
    if layout:
        names['DEF'] = layout['name']
    if lef:
        names['LEF'] = lef['name']
    if gds:
        names['GDS'] = gds['name']
    for kind in ('liberty_slow', 'liberty_fast'):
        if kind in views:
            names[kind] = ' '.join(sorted(views[kind]['cells']))
    if 'netlist' in views:
        names['netlist'] = DESIGN
    for name, (design, _) in spefs.items():
        names[name] = design
    wrong = {view: name for view, name in names.items() if name != DESIGN}
    report.item(not wrong and len(names) >= 6, 'names',
                f'{DESIGN} in {len(names)} views' if not wrong else
                'not ' + DESIGN + ': ' + ', '.join(f'{view} {name}' for view, name in wrong.items()))

    # Outline: DEF die, LEF size and GDS bounding box
    if layout and lef and gds:
        die = layout['die']
        origin = lef['origin']
        lef_box = (die[0], die[1], die[0] + lef['size'][0], die[1] + lef['size'][1]) if lef['size'] else None
        faults = []
        if lef_box is None:
            faults.append('the LEF has no SIZE')
        elif (lef['size'][0], lef['size'][1]) != (die[2] - die[0], die[3] - die[1]):
            faults.append(f'LEF SIZE {um(lef["size"][0], units)} x {um(lef["size"][1], units)} um, '
                          f'DEF DIEAREA {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um')
        if origin != (-die[0], -die[1]):
            faults.append(f'LEF ORIGIN ({um(origin[0], units)}, {um(origin[1], units)}) does not put the die '
                          f'corner at 0 0')
        if gds['bbox'] != die:
            faults.append(f'GDS bounding box {outline_text(gds["bbox"], units)}, DEF DIEAREA {outline_text(die, units)}')
        if gds['outline'] is None:
            faults.append('the GDS has no die outline layer')
        elif gds['outline'] != die:
            faults.append(f'GDS outline layer {outline_text(gds["outline"], units)}, DEF DIEAREA '
                          f'{outline_text(die, units)}')
        report.item(not faults, 'outline', '; '.join(faults) if faults else
                    f'{outline_text(die, units)} in the DEF, the LEF and the GDS')
    else:
        report.item(False, 'outline', 'cannot run without the DEF, the LEF and the GDS')

    # Ports: names and directions in every view
    if layout:
        signal = {name: pin for name, pin in layout['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
        power = {name: pin for name, pin in layout['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
        direction_of = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout', 'I': 'input', 'O': 'output',
                        'B': 'inout', 'input': 'input', 'output': 'output', 'inout': 'inout'}
        expected = {name: direction_of.get(pin['direction'], pin['direction']) for name, pin in signal.items()}
        others = {}
        if lef:
            others['LEF'] = {name: direction_of.get(pin['direction'], pin['direction'])
                             for name, pin in lef['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
        for kind in ('liberty_slow', 'liberty_fast'):
            cell = views.get(kind, {}).get('cells', {}).get(DESIGN)
            if cell:
                others[kind] = {name: direction_of.get(value, value) for name, value in cell['pins'].items()}
        if 'netlist' in views:
            others['netlist'] = views['netlist']
        for name, (_, ports) in spefs.items():
            others[name] = {port: direction_of.get(value, value) for port, value in ports.items()}
        faults = []
        for view, ports in others.items():
            absent = sorted(set(expected) - set(ports))
            extra = sorted(set(ports) - set(expected))
            turned = sorted(name for name in set(expected) & set(ports) if expected[name] != ports[name])
            if absent:
                faults.append(f'{view} lacks DEF pins: {" ".join(absent[:5])}{" ..." if len(absent) > 5 else ""}')
            if extra:
                faults.append(f'{view} has pins that the DEF lacks: {" ".join(extra[:5])}'
                              f'{" ..." if len(extra) > 5 else ""}')
            if turned:
                faults.append(f'{view} gives another direction to {" ".join(turned[:5])}')
        complete = all(view in others for view in ('LEF', 'liberty_slow', 'liberty_fast', 'netlist')) and spefs
        if not complete:
            faults.append('cannot compare with every view, because one was not read')
        report.item(not faults and bool(expected), 'ports', '; '.join(faults) if faults else
                    f'{len(expected)} signal pins alike in the DEF, {", ".join(others)}')

        # Pin shapes: LEF against DEF, and the GDS labels
        if lef:
            faults = []
            for name, pin in signal.items():
                lef_pin = lef['pins'].get(name)
                if lef_pin and sorted(lef_pin['shapes']) != sorted(pin['shapes']):
                    faults.append(name)
            report.item(not faults, 'pin_shapes', f'LEF pins that differ from the DEF in layer or place: '
                        f'{" ".join(faults[:5])}{" ..." if len(faults) > 5 else ""}' if faults else
                        f'{len(signal)} LEF pins on the DEF layers and places')
        if gds:
            faults = []
            for name, pin in signal.items():
                placed = gds['labels'].get(name, [])
                inside = [label for label in placed for layer, box in pin['shapes']
                          if label[0] == layer and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]]
                if not inside:
                    faults.append(name)
            extra = sorted(set(gds['labels']) - set(layout['pins']))
            if extra:
                faults.append(f'labels without a DEF pin: {" ".join(extra[:5])}')
            report.item(not faults, 'gds_labels', f'{len(faults)} faults: {" ".join(faults[:5])}' if faults else
                        f'{len(signal)} signal pins labelled on their shapes in the GDS')

        # Power pins: LEF against DEF, and the Liberty supply pins
        if lef:
            faults = []
            layers = set()
            lef_power = {name: pin for name, pin in lef['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
            if not any(pin['use'] == 'POWER' for pin in power.values()) or \
                    not any(pin['use'] == 'GROUND' for pin in power.values()):
                faults.append('the DEF has no power and ground pins')
            for name, pin in power.items():
                lef_pin = lef_power.get(name)
                layers |= {layer for layer, _ in pin['shapes']}
                if lef_pin is None:
                    faults.append(f'{name} missing from the LEF')
                elif lef_pin['use'] != pin['use']:
                    faults.append(f'{name} is {lef_pin["use"]} in the LEF, {pin["use"]} in the DEF')
                elif sorted(lef_pin['shapes']) != sorted(pin['shapes']):
                    faults.append(f'{name} has {len(lef_pin["shapes"])} LEF shapes, {len(pin["shapes"])} in the DEF, '
                                  f'not alike')
            for name in sorted(set(lef_power) - set(power)):
                faults.append(f'{name} is a LEF supply pin that the DEF lacks')
            for kind in ('liberty_slow', 'liberty_fast'):
                cell = views.get(kind, {}).get('cells', {}).get(DESIGN)
                if cell and cell['pg_pins'] != set(power):
                    faults.append(f'{kind} supply pins {" ".join(sorted(cell["pg_pins"]))}')
            counts = ', '.join(f'{name} {len(pin["shapes"])} shapes' for name, pin in sorted(power.items()))
            report.item(not faults, 'power_pins', '; '.join(faults) if faults else
                        f'{counts} on {" ".join(sorted(layers))}, alike in the DEF, the LEF and the Liberty views')
    else:
        report.item(False, 'ports', 'cannot run without the DEF')

    # Obstructions of the abstract, and the way into each pin
    # Each routing layer is blocked over the whole die, but for the pin shapes on it, grown by the
    # layer's widest spacing in the technology LEF; no obstruction comes that close to a pin.
    if lef and layout:
        die = layout['die']
        units = layout['units']
        full = (0, 0, die[2] - die[0], die[3] - die[1])
        try:
            spacings = kit_spacings()
        except (OSError, ParseError, ValueError, abstract_pins.LefError) as error:
            spacings = None
            report.item(False, 'obstructions', f'cannot read the technology LEF: {error}')
            report.item(False, 'pin_access', f'cannot read the technology LEF: {error}')
        if spacings is not None:
            obstruction_faults, access_faults, count = abstract_faults(lef, full, units, spacings)
            report.item(not obstruction_faults, 'obstructions', '; '.join(obstruction_faults) if obstruction_faults
                        else f'the whole die blocked on {" ".join(ROUTING_LAYERS)} but for the pins, '
                        f'{len(lef["obstructions"])} layers in all')
            report.item(not access_faults and count > 0, 'pin_access',
                        f'{len(access_faults)} pins obstructed: {"; ".join(access_faults[:4])}' if access_faults
                        else f'{count} pin shapes, none with an obstruction within its layer\'s spacing'
                        if count else 'no pin shape on a routing layer')

    # Liberty corners, and the mark of estimates
    for kind, (voltage, temperature) in CORNERS.items():
        library = views.get(kind)
        row = next((row for row in rows if row['kind'] == kind), None)
        if library is None or row is None:
            report.item(False, kind, 'cannot check the corner without the view')
            continue
        faults = []
        if library['voltage'] != voltage or library['temperature'] != temperature:
            faults.append(f'{library["voltage"]} V, {library["temperature"]} C, not {voltage} V, {temperature} C')
        if DESIGN not in library['cells']:
            faults.append(f'no cell {DESIGN}')
        if not (row['note'].startswith('estimate') or row['note'].startswith('no arc passes')):
            faults.append('the manifest does not say whether its arcs rest on the SRAM views')
        report.item(not faults, kind, '; '.join(faults) if faults else
                    f'{library["name"]} at {voltage} V, {temperature:g} C; {row["note"]}')

    # Constraints: every file that they source is handed over
    for path in files.get('sdc', []) + files.get('sdc_source', []):
        relative = path.relative_to(folder)
        absent = []
        for line in path.read_text().splitlines():
            match = re.match(r'\s*source\s+(\S+)', line)
            if not match:
                continue
            name = match.group(1)
            if Path(name).is_absolute():
                report.note('sdc', f'{relative} sources {name} from the machine, outside the hand-off')
            elif not (folder / name).is_file():
                absent.append(name)
        report.item(not absent, 'sdc', f'{relative} sources {" ".join(absent)}, which is not handed over' if absent
                    else f'{relative}: what it sources from the project is handed over')

    # Written constraints: self-contained, one clock on the clock port, and a budget on every other signal
    # port, each counted from a register clock pin of the handed-over netlist
    netlist_text = None
    if one('netlist') is not None:
        netlist_text = one('netlist').read_text()
    for path in files.get('sdc', []):
        relative = path.relative_to(folder)
        # write_sdc continues long commands with a backslash at the end of the line
        commands = [line for line in path.read_text().replace('\\\n', ' ').splitlines() if line.strip()]
        faults = []
        sourced = [line.split()[1] for line in commands if re.match(r'\s*source\s', line)]
        if sourced:
            faults.append(f'sources {" ".join(sourced)}')
        if not any(re.match(r'create_clock\s+-name\s+clk\s.*\[get_ports \{clk\}\]', line) for line in commands):
            faults.append('no create_clock of clk on the port clk')
        budgeted = set()
        references = set()
        unreferenced = 0
        held = set()
        for line in commands:
            if re.match(r'set_case_analysis\s', line):
                for group in re.findall(r'\[get_ports \{([^}]+)\}\]', line):
                    held.update(group.split())
            if not re.match(r'set_(input|output)_delay\s', line):
                continue
            reference = re.search(r'-reference_pin \[get_pins \{([^}]+)\}\]', line)
            if reference:
                references.add(reference.group(1))
            else:
                unreferenced += 1
            for group in re.findall(r'\[get_ports \{([^}]+)\}\]', line):
                budgeted.update(group.split())
        if unreferenced:
            faults.append(f'{unreferenced} port budgets without a reference pin')
        if layout:
            signal_ports = {name for name, pin in layout['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
            unknown = sorted(budgeted - signal_ports)
            if unknown:
                faults.append(f'budgets on ports that the DEF lacks: {" ".join(unknown[:5])}')
            bare = sorted(signal_ports - budgeted - held - set(UNBUDGETED_PORTS))
            if bare:
                faults.append(f'{len(bare)} ports without a budget: {" ".join(bare[:5])}')
        if netlist_text is not None:
            absent = sorted(pin for pin in references if pin.rsplit('/', 1)[0] not in netlist_text)
            if absent:
                faults.append(f'reference pins on instances that the netlist lacks: {" ".join(absent[:3])}')
        else:
            faults.append('no netlist to find the reference pins in')
        report.item(not faults, 'sdc', f'{relative}: ' + '; '.join(faults) if faults else
                    f'{relative}: sources nothing, clock clk, {len(budgeted)} ports with budgets from '
                    f'{len(references)} reference pins of the netlist, {len(held)} held by case analysis')

    # Pin order: every signal pin once, on its layer and at its offset
    path = one('pin_order')
    if path is not None and layout:
        rows_seen = {}
        table_direction = {'in': 'input', 'out': 'output', 'inout': 'inout'}
        pattern = re.compile(r'^``([^`]+)``\s+.*?\s(M\d+)\s+(-?[\d.]+)\s+(in|out|inout)\s*$')
        for line in path.read_text().splitlines():
            match = pattern.match(line)
            if match:
                name, layer, offset, direction = match.groups()
                rows_seen.setdefault(name, []).append((layer, round(float(offset) * units), direction))
        faults = []
        for name, pin in signal.items():
            entries = rows_seen.get(name, [])
            if len(entries) != 1:
                faults.append(f'{name} listed {len(entries)} times')
                continue
            layer, offset, direction = entries[0]
            shape_layer, box = pin['shapes'][0]
            die = layout['die']
            along_x = box[1] <= die[1] or box[3] >= die[3]
            centre = (box[0] + box[2]) / 2 - die[0] if along_x else (box[1] + box[3]) / 2 - die[1]
            if layer != shape_layer or abs(offset - centre) > 1 or table_direction[direction] != expected[name]:
                faults.append(f'{name} at {layer} {um(offset, units)} um, {shape_layer} {um(centre, units)} um '
                              f'in the DEF')
        faults += [f'{name} has no DEF pin' for name in sorted(set(rows_seen) - set(signal))]
        report.item(not faults and bool(rows_seen), 'pin_order', f'{len(faults)} faults: {"; ".join(faults[:4])}'
                    if faults else f'{len(rows_seen)} pins in the tables, each on its DEF layer and offset')

    # Sign-off summary: a whole run that judged this layout
    path = one('signoff_summary')
    row = next((row for row in rows if row['kind'] == 'signoff_summary'), None)
    if path is not None and row is not None:
        faults = []
        try:
            summary = json.loads(path.read_text())
            verdict = summary['verdict']
            if summary.get('early'):
                faults.append('an early run')
            if summary.get('not_run'):
                faults.append(f'a partial run, without {" ".join(summary["not_run"][:6])}')
            judged = summary.get('inputs', {})
            matched = []
            for kind in ('gds', 'def'):
                view = next((item for item in rows if item['kind'] == kind), None)
                if view is None or view['sha256'] == 'missing':
                    faults.append(f'no {kind.upper()} in the hand-off to compare with the run')
                    continue
                same = [name for name, digest in judged.items() if digest == view['sha256']]
                if same:
                    matched.append(f'{kind} as {same[0]}')
                else:
                    read = [name for name in judged if name.endswith(f'.{kind}')]
                    faults.append(f'the run judged another {kind.upper()} ({" ".join(read) or "none"}), '
                                  f'not the one handed over')
        except (ValueError, KeyError, TypeError) as error:
            faults.append(f'unreadable: {error}')
            verdict = None
        report.item(not faults, 'signoff_summary', '; '.join(faults) if faults else
                    f'a whole run of {summary.get("name")}, verdict SIGNOFF {verdict}, which judged the handed-over '
                    f'{" and ".join(matched)}')
    return report


def main():
    parser = argparse.ArgumentParser(description='Read a hand-off folder back and hold its views to the layout')
    parser.add_argument('folders', nargs='*')
    parser.add_argument('--abstract', help='check this abstract LEF alone, against its own SIZE')
    arguments = parser.parse_args()
    if arguments.abstract:
        return check_abstract(arguments.abstract)
    if not arguments.folders:
        parser.error('name a hand-off folder, or --abstract')
    failed = []
    for folder in arguments.folders:
        folder = Path(folder)
        if not folder.is_dir():
            print(f'FAIL manifest: {folder} does not exist')
            failed.append(str(folder))
            continue
        report = check(folder)
        if report.failed:
            failed.append(str(folder))
            print(f'check_handoff: {folder}: FAIL in {" ".join(dict.fromkeys(report.failed))}')
        else:
            print(f'check_handoff: {folder}: PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
