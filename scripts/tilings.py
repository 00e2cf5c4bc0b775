#!/usr/bin/env python3
# Tiling enumeration against configuration table mutants

import argparse
import itertools
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
RTL = REPO / 'rtl' / 'config_table.sv'
BENCH = REPO / 'scripts' / 'tilings_tb.sv'
UNITS = 7
MAX_REGIONS = 4

# The two survivors of the mutation check (numbers 99 and 103 of its control draw), each in its own loop pass
# (region slot 1, crossing point 1), then the mutations beside them that the same argument covers. Each is a sed
# command on one line of rtl/config_table.sv.
SURVIVORS = [
    ('x0_nonzero_inverted_slot1', r"121s/(r\[i\]\.x0 != 10'd0)/"
                                  r"((i == 1) ? (r[i].x0 == 10'd0) : (r[i].x0 != 10'd0))/"),
    ('point1_x_compare_inverted', r"653s/(pictures\[build_entry\]\.points\[c\]\.x == point_x)/"
                                  r"((c == 1) ? (pictures[build_entry].points[c].x != point_x)"
                                  r" : (pictures[build_entry].points[c].x == point_x))/"),
    ('x0_rule_off', r"121s/((r\[i\]\.x0 != 10'd0) & r\[i\]\.x0\[0\])/1'b0/"),
    ('x0_rule_off_slot0', r"121s/((r\[i\]\.x0 != 10'd0)/((i != 0) \& (r[i].x0 != 10'd0)/"),
    ('x0_rule_off_slot2', r"121s/((r\[i\]\.x0 != 10'd0)/((i != 2) \& (r[i].x0 != 10'd0)/"),
    ('x0_rule_off_slot3', r"121s/((r\[i\]\.x0 != 10'd0)/((i != 3) \& (r[i].x0 != 10'd0)/"),
    ('x0_rule_zero_bit0', r"121s/r\[i\]\.x0 != 10'd0/r[i].x0 != 10'd1/"),
    ('point1_match_off', r"653s/if (pictures/if ((c != 1) \& pictures/"),
    ('point1_valid_stuck', r"653s/pictures\[build_entry\]\.points\[c\]\.valid/"
                           r"(pictures[build_entry].points[c].valid | (c == 1))/"),
    ('point1_found_off', r"655s/point_found = 1'b1;/point_found = (c != 1);/"),
    ('point1_index_zero', r"656s/point_index = 1'(c);/point_index = (c == 1) ? 1'b0 : 1'(c);/"),
]


class ToolError(Exception):
    pass


def run(command, log=None, cwd=REPO):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    return result


# Tilings of a width by height picture into at most four rectangles, on unit edges
def tilings(width, height):
    filled = [[False] * width for _ in range(height)]
    found = []

    def first_empty():
        for y in range(height):
            for x in range(width):
                if not filled[y][x]:
                    return x, y
        return None

    def mark(box, value):
        x0, y0, x1, y1 = box
        for y in range(y0, y1):
            for x in range(x0, x1):
                filled[y][x] = value

    def extend(boxes):
        corner = first_empty()
        if corner is None:
            found.append(list(boxes))
            return
        if len(boxes) == MAX_REGIONS:
            return
        x0, y0 = corner
        for x1 in range(x0 + 1, width + 1):
            if filled[y0][x1 - 1]:
                break
            for y1 in range(y0 + 1, height + 1):
                if any(filled[y1 - 1][x] for x in range(x0, x1)):
                    break
                box = (x0, y0, x1, y1)
                mark(box, True)
                extend(boxes + [box])
                mark(box, False)

    extend([])
    return found


# Verdict of the configuration rules, from the regions alone
def rules_accept(width, height, regions):
    boxes = [(x0, y0, x1, y1) for valid, _, x0, y0, x1, y1 in regions if valid]
    owners = [owner for valid, owner, *_ in regions if valid]
    if not boxes or len(set(owners)) != len(owners):
        return False

    cell = [[None] * width for _ in range(height)]
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
            return False
        for y in range(y0, y1):
            for x in range(x0, x1):
                if cell[y][x] is not None:
                    return False
                cell[y][x] = index
    if any(c is None for row in cell for c in row):
        return False

    for x0, y0, x1, y1 in boxes:
        if (x0 not in (0, width) and x0 % 2) or (x1 not in (0, width) and x1 % 2):
            return False
        if (y0 not in (0, height) and y0 % 2) or (y1 not in (0, height) and y1 % 2):
            return False

    # A vertical boundary that ends on or passes a horizontal one needs a horizontal span on each side
    def vertical(x, row):
        return 0 <= row < height and cell[row][x - 1] != cell[row][x]

    def horizontal(y, column):
        return 0 <= column < width and cell[y - 1][column] != cell[y][column]

    for y in range(1, height):
        for x in range(1, width):
            meets = (vertical(x, y - 1) or vertical(x, y)) and (horizontal(y, x - 1) or horizontal(y, x))
            if meets and not (horizontal(y, x - 1) and horizontal(y, x)):
                return False
    return True


# Every tiling in every slot order, with distinct owners, and once with a shared owner
def enumerate_configurations(units):
    rows = []
    sizes = {}
    owner_orders = list(itertools.permutations(range(4)))
    for width in range(1, units + 1):
        for height in range(1, units + 1):
            layouts = tilings(width, height)
            sizes[(width, height)] = len(layouts)
            for boxes in layouts:
                count = len(boxes)
                for slots in itertools.permutations(range(4), count):
                    owners = owner_orders[len(rows) % len(owner_orders)]
                    regions = [(0, 0, 0, 0, 0, 0)] * 4
                    for box, slot in zip(boxes, slots):
                        regions[slot] = (1, owners[slot], *box)
                    rows.append((width, height, regions))
                if count > 1:
                    regions = [(0, 0, 0, 0, 0, 0)] * 4
                    for slot, box in enumerate(boxes):
                        regions[slot] = (1, slot, *box)
                    regions[1] = (1, 0, *boxes[1])
                    rows.append((width, height, regions))
    return rows, sizes


def write_vectors(rows, paths):
    shards = [[] for _ in paths]
    for index, (width, height, regions) in enumerate(rows):
        verdict = int(rules_accept(width, height, regions))
        fields = [index % 16, width, height, verdict]
        for region in regions:
            fields.extend(region)
        shards[index % len(paths)].append(' '.join(str(f) for f in fields))
    for path, lines in zip(paths, shards):
        path.write_text('\n'.join(lines) + '\n')


def load_mutants(files):
    if not files:
        return SURVIVORS
    mutants = []
    for name in files:
        path = Path(name)
        commands = [line.strip() for line in path.read_text().splitlines()
                    if line.strip() and not line.startswith('#')]
        if len(commands) != 1:
            raise ToolError(f'{path}: expected one sed command, found {len(commands)}')
        mutants.append((path.stem, commands[0]))
    return mutants


# Apply one mutation, and require that it changed exactly its own line
def mutate(name, command):
    original = RTL.read_text().splitlines()
    target = re.match(r'(\d+)s', command)
    if target is None:
        raise ToolError(f'{name}: the sed command has no line number: {command}')
    line = int(target.group(1))
    result = run(['sed', '-e', command, str(RTL)])
    if result.returncode != 0:
        raise ToolError(f'{name}: sed failed: {result.stderr.strip()}')
    changed = result.stdout.splitlines()
    moved = [n + 1 for n, (a, b) in enumerate(zip(original, changed)) if a != b]
    if len(changed) != len(original) or moved != [line]:
        raise ToolError(f'{name}: the mutation did not change line {line} alone (changed: {moved})')
    print(f'tilings: mutation {name}, line {line}')
    print(f'    - {original[line - 1].strip()}')
    print(f'    + {changed[line - 1].strip()}')
    return '\n'.join(changed) + '\n'


# Rename each mutated copy, so that it can stand beside the reference
def make_copies(mutants, build):
    copies = []
    for index, (name, command) in enumerate(mutants):
        module = f'config_table_mutant{index}'
        text = re.sub(r'^module config_table\b', f'module {module}', mutate(name, command), count=1, flags=re.M)
        path = build / f'{module}.sv'
        path.write_text(text)
        copies.append((name, module, path))
    return copies


def write_instances(copies, path):
    lines = [f'localparam int MUTANTS = {len(copies)};',
             'observed_t observed [MUTANTS];',
             'string names [MUTANTS];',
             '']
    for index, (name, module, _) in enumerate(copies):
        lines.append(f'initial names[{index}] = "{name}";')
        lines.append(f'{module} u_mutant{index} (')
        lines.append('  .clk(clk), .rst(rst), .config_valid(config_valid), .config_data(config_data),')
        lines.append(f'  .config_take(observed[{index}].config_take), .retire(retire), .entry_busy(2\'b00),')
        lines.append(f'  .pictures(observed[{index}].pictures), .current(observed[{index}].current),')
        lines.append(f'  .discard_valid(observed[{index}].discard_valid),')
        lines.append(f'  .discard_pic(observed[{index}].discard_pic),')
        lines.append(f'  .error_made(), .error_valid(observed[{index}].error_valid),')
        lines.append(f'  .error_code(observed[{index}].error_code),')
        lines.append(f'  .error_pic(observed[{index}].error_pic), .error_port(observed[{index}].error_port),')
        lines.append('  .error_take(error_take)')
        lines.append(');')
    path.write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Tiling enumeration against configuration table mutants')
    parser.add_argument('--mutant', action='append', default=[],
                        help='file with one sed command on rtl/config_table.sv; replaces the survivors')
    parser.add_argument('--build', default='build/tilings/main')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--units', type=int, default=UNITS, help='largest picture side, in units of 8 samples')
    parser.add_argument('--reference-mutant', help='file with one sed command applied to the reference copy')
    args = parser.parse_args()
    start = time.time()

    build = (REPO / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Enumerate the configurations
    rows, sizes = enumerate_configurations(args.units)
    layouts = sum(sizes.values())
    shards = [build / f'vectors_{n}.txt' for n in range(args.jobs)]
    write_vectors(rows, shards)
    print(f'tilings: {layouts} tilings of pictures 1x1 to {args.units}x{args.units} units '
          f'({len(sizes)} sizes, {sizes[(args.units, args.units)]} at {args.units}x{args.units}), '
          f'{len(rows)} configurations with slot orders and owners')
    odd = odd_slot1 = odd_accepted = 0
    for width, height, regions in rows:
        if any(r[0] and r[2] % 2 for r in regions):
            odd += 1
            odd_slot1 += bool(regions[1][0] and regions[1][2] % 2)
            odd_accepted += rules_accept(width, height, regions)
    print(f'tilings: {odd} configurations have a region with an odd non-zero x0, {odd_slot1} of them in slot 1, '
          f'and the rules accept {odd_accepted} of them')

    # Build the bench with the reference and every mutant
    mutants = load_mutants(args.mutant)
    copies = make_copies(mutants, build)
    reference = RTL
    if args.reference_mutant:
        name, command = load_mutants([args.reference_mutant])[0]
        reference = build / 'config_table.sv'
        reference.write_text(mutate(name, command))
        print(f'tilings: reference copy with mutation {name}')
    write_instances(copies, build / 'mutants.svh')
    print(f'tilings: building the bench with {len(copies)} mutants')
    # Build with -fno-life: Verilator 5.046 otherwise loses a counter's updates made in a loop that waits on the
    # clock, and the summary after the loop reads its value from before the loop.
    command = ['verilator', '--binary', '--timing', '-O3', '-fno-life', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-j', str(args.jobs), '--timescale', '1ns/1ps', '-Irtl', f'-I{build}',
               '--top-module', 'tilings_tb', '-Mdir', str(build / 'obj'), '-o', 'tilings_tb',
               'rtl/dbf_pkg.sv', str(reference)] + [str(path) for _, _, path in copies] + [str(BENCH)]
    result = run(command, log=build / 'build.log')
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        raise ToolError('the bench did not build')
    print(f'tilings: built in {time.time() - start:.0f} s')

    # Run the shards side by side
    processes = []
    for n, shard in enumerate(shards):
        log = open(build / f'run_{n}.log', 'w')
        processes.append((subprocess.Popen([str(build / 'obj' / 'tilings_tb'), f'+vectors={shard}'],
                                           cwd=REPO, stdout=log, stderr=subprocess.STDOUT), log))
    for process, log in processes:
        process.wait()
        log.close()

    # Gather the shards' summaries
    total = accepted = refused = disagreements = 0
    lookups = lookups_found = lookups_second = second_accepted = 0
    told_apart = {name: 0 for name, _ in mutants}
    shown = []
    for n in range(len(shards)):
        text = (build / f'run_{n}.log').read_text()
        if processes[n][0].returncode != 0 or 'tilings_tb: END' not in text or 'FAIL' in text:
            failures = [line for line in text.splitlines() if 'FAIL' in line] or text.splitlines()[-5:]
            raise ToolError(f'shard {n} did not finish: ' + ' / '.join(failures))
        counts = re.search(r'configurations (\d+) accepted (\d+) refused (\d+) rule_disagreements (\d+)', text)
        if counts is None:
            raise ToolError(f'shard {n}: no summary line')
        total += int(counts.group(1))
        accepted += int(counts.group(2))
        refused += int(counts.group(3))
        disagreements += int(counts.group(4))
        points = re.search(r'lookups (\d+) found (\d+) second_recorded (\d+) second_accepted (\d+)', text)
        if points is None:
            raise ToolError(f'shard {n}: no lookup counts')
        lookups += int(points.group(1))
        lookups_found += int(points.group(2))
        lookups_second += int(points.group(3))
        second_accepted += int(points.group(4))
        for name in told_apart:
            found = re.search(rf'mutant {re.escape(name)} told_apart (\d+)', text)
            if found is None:
                raise ToolError(f'shard {n}: no result for mutant {name}')
            told_apart[name] += int(found.group(1))
        shown += [f'tilings: shard {n}, ' + line.replace('tilings_tb: ', '') for line in text.splitlines()
                  if 'DIFFERENCE' in line or 'RULES' in line]

    if total != len(rows):
        raise ToolError(f'{total} configurations simulated of {len(rows)}')
    if accepted + refused != total:
        raise ToolError(f'{accepted} accepted and {refused} refused of {total} configurations')
    for line in shown:
        print(line)
    print(f'tilings: {total} configurations simulated, {accepted} accepted, {refused} refused')
    print(f'tilings: {lookups} crossing point lookups, {lookups_found} of them found a recorded point, '
          f'{lookups_second} were made with a second point recorded, in {second_accepted} accepted configurations')
    if disagreements:
        print(f'tilings: the table refuses or accepts against the configuration rules in {disagreements} '
              f'configurations')
    else:
        print('tilings: every verdict agrees with the configuration rules')
    failed = disagreements != 0
    for name, count in told_apart.items():
        if count:
            failed = True
            print(f'tilings: mutant {name} told apart from the original in {count} of {len(shards)} shards '
                  f'(each shard stops comparing it at its first difference, shown above)')
        else:
            print(f'tilings: mutant {name}: no configuration tells it apart')
    print(f'tilings: {time.time() - start:.0f} s')
    if failed:
        print('tilings: FAIL')
        return 1
    print('tilings: PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except ToolError as error:
        print(f'tilings: FAIL, {error}')
        sys.exit(1)
