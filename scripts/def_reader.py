# DEF and LEF reading for the layout checks

import re


# Sections that run to an END line
SECTIONS = ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS', 'NONDEFAULTRULES', 'GROUPS',
            'REGIONS', 'PROPERTYDEFINITIONS', 'FILLS', 'STYLES', 'SCANCHAINS', 'PINPROPERTIES')


class ParseError(Exception):
    pass


def _statements(lines):
    # Join the lines of one section into statements ending in ';'
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []
    if text:
        raise ParseError('statement without ";" at the end of a section')


def read_def(path, sections=('COMPONENTS', 'PINS')):
    """Read the header and the named sections of a DEF file."""
    design = {'units': None, 'die': None, 'rows': [], 'components': [], 'pins': []}
    wanted = set(sections)
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is not None:
                if stripped.startswith('END ' + section):
                    _read_section(design, section, body)
                    wanted.discard(section)
                    section = None
                    body = []
                    if not wanted:
                        break
                elif section in wanted:
                    body.append(stripped)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                if len(numbers) != 4:
                    raise ParseError('only a rectangular DIEAREA is read')
                design['die'] = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                 max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == 'ROW':
                # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
                row = {'name': words[1], 'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                       'count_x': 1, 'count_y': 1, 'step_x': 0, 'step_y': 0}
                if 'DO' in words:
                    at = words.index('DO')
                    row['count_x'] = int(words[at + 1])
                    row['count_y'] = int(words[at + 3])
                if 'STEP' in words:
                    at = words.index('STEP')
                    row['step_x'] = int(words[at + 1])
                    row['step_y'] = int(words[at + 2])
                design['rows'].append(row)
            elif words[0] in SECTIONS:
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == 'DESIGN':
                break
    if design['units'] is None or design['die'] is None:
        raise ParseError(f'{path}: no UNITS or DIEAREA')
    if wanted:
        raise ParseError(f'{path}: no section {" ".join(sorted(wanted))}')
    return design


def _read_section(design, section, body):
    if section == 'COMPONENTS':
        for statement in _statements(body):
            words = statement.split()
            if words[0] != '-':
                raise ParseError(f'unexpected component line: {statement[:80]}')
            status = None
            for keyword in ('PLACED', 'FIXED', 'COVER', 'UNPLACED'):
                if '+ ' + keyword in statement:
                    status = keyword
            design['components'].append({'name': words[1], 'master': words[2], 'status': status})
    elif section == 'PINS':
        for statement in _statements(body):
            design['pins'].append(_read_pin(statement))


def _read_pin(statement):
    words = statement.split()
    pin = {'name': words[1], 'net': None, 'direction': None, 'use': 'SIGNAL', 'special': False,
           'layers': [], 'location': None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == 'NET':
            pin['net'] = words[index + 1]
        elif word == 'DIRECTION':
            pin['direction'] = words[index + 1]
        elif word == 'USE':
            pin['use'] = words[index + 1]
        elif word == 'SPECIAL':
            pin['special'] = True
        elif word == 'LAYER':
            # LAYER name [MASK n] [SPACING n | DESIGNRULEWIDTH n] ( x y ) ( x y )
            layer = words[index + 1]
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if re.fullmatch(r'-?\d+', words[cursor]) and words[cursor - 1] not in (
                        'MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    numbers.append(int(words[cursor]))
                cursor += 1
            pin['layers'].append((layer, tuple(numbers)))
        elif word in ('PLACED', 'FIXED', 'COVER') and pin['location'] is None:
            pin['location'] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    return pin


def read_lef(paths):
    """Read each MACRO's class and size and each SITE's size (um) from LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        table = None
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ('MACRO', 'SITE') and len(words) == 2:
                    table = macros if words[0] == 'MACRO' else sites
                    name = words[1]
                    table[name] = {'class': None, 'width': None, 'height': None}
                elif name is not None and words[0] == 'CLASS':
                    table[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name is not None and words[0] == 'SIZE':
                    table[name]['width'] = float(words[1])
                    table[name]['height'] = float(words[3])
                elif name is not None and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise ParseError('no MACRO in ' + ' '.join(paths))
    return macros, sites
