#!/usr/bin/env python3
# Hand-off gathering

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN = 'dbf_stitcher'
MODES = ('func', 'shift')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f'gather_handoff: git {" ".join(arguments)} failed: {result.stderr.strip()}')
    return result.stdout.strip()


def source_commit(head, path):
    """The commit of a repository file, and whether the work tree differs from it."""
    state = git('status', '--porcelain', '--', str(path))
    if not state:
        return head
    if state.startswith('??'):
        return f'{head} (untracked)'
    return f'{head} (modified)'


def build_commit(build, head):
    """The commit that a build was made from: as its last layout stage recorded it, or else the one
    checked out now, said as such."""
    stamps = sorted(Path(build, 'stamps').glob('eco.*'))
    record = stamps[-1] if stamps else Path(build, 'made_from')
    if record.is_file() and record.read_text().strip():
        return ' '.join(record.read_text().split())
    changed = git('status', '--porcelain', '--untracked-files=no')
    return f'{head} (checked out when gathered{", work tree modified" if changed else ""}; ' \
           f'the build records no commit)'


def build_run(build):
    """The build folder and the key of its last layout stage, if the flow left one."""
    stamps = sorted(Path(build, 'stamps').glob('eco.*'))
    return f'{build} {stamps[-1].name}' if stamps else str(build)


def sourced_files(sdc):
    """Files that a constraint file sources, as written."""
    names = []
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r'\s*source\s+(\S+)', line)
        if match:
            names.append(match.group(1))
    return names


def sram_note(table):
    """Mark a timing view from the list of its arcs that rest on the SRAM views."""
    ports = []
    period = None
    lines = Path(table).read_text().splitlines()
    if not lines or lines[0].split('\t') != ['arc', 'pin', 'detail']:
        raise ValueError(f'{table}: no header line')
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 3:
            raise ValueError(f'{table}: unparsed line "{line}"')
        arc, pin, detail = fields
        if arc in ('input', 'output'):
            ports.append(pin)
        elif arc == 'minimum_period':
            period = detail
        else:
            raise ValueError(f'{table}: unknown arc "{arc}"')
    if period is None:
        raise ValueError(f'{table}: no minimum_period line')
    estimates = []
    if ports:
        estimates.append(f'the arcs of {len(ports)} ports pass through the SRAM macros '
                         f'({" ".join(ports[:8])}{" ..." if len(ports) > 8 else ""})')
    if period.startswith('macro path'):
        estimates.append(f'minimum_period comes from an SRAM path ({period})')
    if estimates:
        return f'estimate, the SRAM views are typical-only: {"; ".join(estimates)}'
    return f'no arc passes through an SRAM macro (minimum_period from a {period})'


def main():
    parser = argparse.ArgumentParser(description='Gather the hand-off files of one build')
    parser.add_argument('--build', required=True, help='build folder with final.* and the views')
    parser.add_argument('--signoff', required=True, help='folder of the build\'s whole sign-off run')
    parser.add_argument('--pin-order', default='doc/pin_order.rst')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    out = Path(arguments.out)
    head = git('rev-parse', '--short=12', 'HEAD')
    made_from = build_commit(build, head)
    run = build_run(build)
    rows = []
    missing = []

    # Start from an empty folder, so that nothing stale is handed over
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    def take(source, name, kind, commit, origin, note=''):
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            missing.append(str(source))
            rows.append((name, kind, 'missing', str(source), commit, origin, f'missing: {source}'))
            print(f'gather_handoff: {kind}: {source} is missing')
            return
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((name, kind, sha256(target), str(source), commit, origin, note))
        print(f'gather_handoff: {kind}: {source} -> {target}')

    # Layout, netlist and parasitics
    take(build / 'final.gds', f'{DESIGN}.gds', 'gds', made_from, run,
         'the SRAM macros are black boxes, because the kit has no layout for them')
    take(build / 'final.def', f'{DESIGN}.def', 'def', made_from, run)
    take(build / 'final.v', f'{DESIGN}.v', 'netlist', made_from, run)

    # Parasitics of each extraction corner
    # The flow extracts once, with the kit's one set of RC rules, and times both corners on that file.
    corner_spefs = sorted(build.glob('final_*.spef'))
    if corner_spefs:
        for spef in corner_spefs:
            corner = spef.stem.removeprefix('final_')
            take(spef, f'{DESIGN}_{corner}.spef', 'spef', made_from, run, f'extraction corner {corner}')
    else:
        take(build / 'final.spef', f'{DESIGN}.spef', 'spef', made_from, run,
             'one extraction only: the kit has one set of RC rules, used for the slow and the fast corner')

    # Abstract and timing views
    take(build / f'{DESIGN}.lef', f'{DESIGN}.lef', 'lef', made_from, f'{run} views',
         'power pins VDD and VSS as the layout defines them')
    for corner in ('slow', 'fast'):
        table = build / f'{DESIGN}_{corner}.sram.tsv'
        try:
            note = sram_note(table)
        except (OSError, ValueError) as error:
            missing.append(str(table))
            note = f'missing: no list of the arcs on the SRAM views ({error})'
            print(f'gather_handoff: liberty_{corner}: {note}')
        take(build / f'{DESIGN}_{corner}.lib', f'{DESIGN}_{corner}.lib', f'liberty_{corner}', made_from,
             f'{run} views', note)

    # Constraints of each mode as written on this layout, which source nothing
    for mode in MODES:
        take(build / f'{DESIGN}_{mode}.sdc', f'{DESIGN}_{mode}.sdc', 'sdc', made_from, f'{run} views',
             f'mode {mode}, written from constraints/{mode}.sdc on this layout: each port budget counts from '
             f'the register clock pin that the mode file chose on it')

    # The mode files themselves, with the files they source, for their reasons and comments
    users = {}
    queue = []
    for mode in MODES:
        sdc = Path('constraints') / f'{mode}.sdc'
        take(sdc, str(sdc), 'sdc_source', source_commit(head, sdc), 'source tree',
             f'mode {mode}, as the sign-off run reads it')
        queue.append(sdc)
    while queue:
        sdc = queue.pop(0)
        if not sdc.is_file():
            continue
        for name in sourced_files(sdc):
            if name not in users:
                queue.append(Path(name))
            users.setdefault(name, []).append(str(sdc))
    for name, sourcing in users.items():
        path = Path(name)
        if path.is_absolute():
            print(f'gather_handoff: note: {name} is sourced from outside the project and is not handed over')
            continue
        note = f'sourced by {" and ".join(sourcing)}'
        outside = [inner for inner in sourced_files(path) if Path(inner).is_absolute()] if path.is_file() else []
        if outside:
            note += f'; sources {" ".join(outside)} from the machine, which is not in the hand-off'
        take(path, str(path), 'sdc_source', source_commit(head, path), 'source tree', note)

    # Pin order for the owners of the cores and the write buffer
    pin_order = Path(arguments.pin_order)
    take(pin_order, 'pin_order.rst', 'pin_order', source_commit(head, pin_order), 'source tree')

    # Summary of the build's whole sign-off run
    signoff = Path(arguments.signoff)
    verdict = ''
    report = signoff / 'report.json'
    if report.is_file():
        try:
            verdict = f'SIGNOFF {json.loads(report.read_text())["verdict"]}'
        except (ValueError, KeyError) as error:
            verdict = f'unreadable ({error})'
    take(report, 'signoff/report.json', 'signoff_summary', made_from, str(signoff), verdict)

    # Write the manifest
    with open(out / 'MANIFEST.tsv', 'w') as manifest:
        manifest.write('file\tkind\tsha256\tsource\tcommit\trun\tnote\n')
        for row in rows:
            manifest.write('\t'.join(row) + '\n')
    print(f'gather_handoff: wrote {out / "MANIFEST.tsv"}, {len(rows)} files')

    if missing:
        print(f'gather_handoff: FAIL, missing: {" ".join(missing)}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
