#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import textwrap

CORNERS = ('slow', 'fast', 'typical')
SIGNOFF_CORNERS = {'slow': 'SS', 'fast': 'FF', 'typical': 'TT'}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def module_ports(netlist, name):
    """The port names and declarations of one module, in the order the netlist gives them."""
    ports = []
    declarations = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'\s*module\s+{re.escape(name)}\s*\(', line) is not None
                continue
            found = re.match(r'\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;', line)
            if found:
                declarations.append(line.strip())
                ports.append(found.group(3))
            elif declarations:
                break
    if not ports:
        sys.exit(f'{netlist}: no ports of module {name}')
    return ports, declarations


def signoff_judged(signoff, level, layout_digest):
    """The report of the sign-off run in the folder signoff, if that run judged this layout of the level."""
    report = signoff / 'report.json'
    if not report.exists():
        return None
    content = json.loads(report.read_text())
    for name, digest_seen in content.get('inputs', {}).items():
        if name.endswith(f'/{level}.def') and digest_seen == layout_digest:
            return content
    return None


# copies of the routed database, GDS and DEF, taken while none of them changes
def snapshot(args):
    build = pathlib.Path(args.build)
    folder = pathlib.Path(args.folder)
    work = folder / 'work'
    work.mkdir(parents=True, exist_ok=True)
    final = pathlib.Path(args.final) if args.final else build / args.level / 'final'
    sources = {'odb': final / f'{args.level}.odb', 'gds': final / f'{args.level}.gds', 'def': final / f'{args.level}.def'}
    targets = {'odb': folder / f'{args.level}.odb', 'gds': folder / f'{args.level}.gds',
               'def': work / f'{args.level}.def'}
    for kind, path in sources.items():
        if not path.exists():
            sys.exit(f'{path} is missing: the routed layout comes from make signoff')
    # the GDS is streamed from the DEF, so an older GDS belongs to an earlier layout
    if sources['gds'].stat().st_mtime < sources['def'].stat().st_mtime:
        sys.exit(f'{sources["gds"]} is older than {sources["def"]}: the GDS of this layout is not written yet')
    before = {kind: digest(path) for kind, path in sources.items()}
    for kind, path in sources.items():
        shutil.copyfile(path, targets[kind])
    after = {kind: digest(path) for kind, path in targets.items()}
    if before != after or before != {kind: digest(path) for kind, path in sources.items()}:
        sys.exit(f'the layout of {args.level} changed while it was copied; run again once its flow has finished')
    record = {'level': args.level, 'sources': {kind: str(path) for kind, path in sources.items()},
              'sha256': after}
    if args.stage:
        record['made_by'] = {'odb': f'routed database, {args.stage}', 'gds': f'GDS of the routed level, {args.stage}'}
    (work / 'layout.json').write_text(json.dumps(record, indent=1) + '\n')
    print(f'{args.level}: layout {after["odb"][:12]} (odb), DEF {after["def"][:12]}')


# each corner's parasitics: sign-off's own extraction where its last run judged this layout, else the router's
def spef(args):
    build = pathlib.Path(args.build)
    folder = pathlib.Path(args.folder)
    layout = json.loads((folder / 'work' / 'layout.json').read_text())
    signoff = pathlib.Path(args.signoff) if args.signoff else build / 'signoff' / args.level
    report = signoff_judged(signoff, args.level, layout['sha256']['def'])
    origins = {}
    for corner in CORNERS:
        router = folder / 'work' / f'{args.level}_{corner}.router.spef'
        signed = signoff / 'parasitics' / f'{SIGNOFF_CORNERS[corner]}.spef'
        if report is not None and signed.exists():
            source, origin = signed, 'sign-off extraction'
        else:
            source, origin = router, 'router extraction'
        shutil.copyfile(source, folder / f'{args.level}_{corner}.spef')
        origins[corner] = {'origin': origin, 'source': str(source)}
        print(f'{args.level} {corner}: {origin}, {source}')
    verdict = report.get('verdict') if report is not None else None
    (folder / 'work' / 'spef.json').write_text(json.dumps({'signoff': str(signoff),
                                                           'signoff_judged': report is not None,
                                                           'signoff_verdict': verdict,
                                                           'corners': origins}, indent=1) + '\n')


def wrapper(args):
    ports, declarations = module_ports(args.netlist, args.design)
    with open(args.out, 'w') as stream:
        stream.write(f'module {args.design}_check ({", ".join(ports)});\n')
        for declaration in declarations:
            stream.write(f'  {declaration}\n')
        connections = ',\n    '.join(f'.{port}({port})' for port in ports)
        stream.write(f'  {args.design} u_block (\n    {connections});\nendmodule\n')


def lef_macro(path, name):
    text = pathlib.Path(path).read_text()
    body = re.search(rf'^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$', text, re.M | re.S)
    if body is None:
        return None, []
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body.group(1), re.M)
    pins = re.findall(r'^\s*PIN\s+(\S+)\s*$', body.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def shape_counts(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[f'{info.layer}/{info.datatype}'] = number
    return counts


# the merged GDS: one top cell of the level's name inside its abstract, every cell drawn but the named empty ones,
# and each named block equal to its own GDS
def gds(args):
    import klayout.db as db
    lines = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        lines.append(f'fail top cells {tops}, expected [{args.design}]')
        return finish_gds(args, lines)
    top = layout.top_cell()
    box = top.dbbox()
    size, pins = lef_macro(args.lef, args.design)
    lines.append(f'read {pathlib.Path(args.gds).name}: top cell {args.design}, {layout.cells()} cells, '
                 f'extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um')
    if size is None:
        lines.append(f'fail {args.lef} has no SIZE for {args.design}')
    elif box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
        lines.append(f'fail the layout reaches outside the abstract of {size[0]} x {size[1]} um')
    else:
        lines.append(f'read the layout lies inside the abstract of {size[0]} x {size[1]} um')
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    allowed = set(args.empty or [])
    lines.append(f'read {len(used) - len(empty)} of the {len(used)} cells in use have a layout')
    for name in empty:
        if name in allowed:
            count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            lines.append(f'unread {name}: {count} instances of an empty cell, no layout in the kit')
        else:
            lines.append(f'fail {name} is used and has no layout')
    for name in sorted(allowed - set(empty)):
        lines.append(f'fail {name} was expected empty and is not')
    for pair in args.block or []:
        name, path = pair.split('=', 1)
        own = db.Layout()
        own.read(path)
        inside = layout.cell(name)
        if inside is None:
            lines.append(f'fail no cell {name}')
            continue
        mine, theirs = shape_counts(inside), shape_counts(own.top_cell())
        children = (inside.child_instances(), own.top_cell().child_instances())
        if mine != theirs or children[0] != children[1]:
            lines.append(f'fail cell {name} differs from {path}: {children[0]} and {children[1]} instances')
        else:
            lines.append(f'read cell {name} equals the top cell of {pathlib.Path(path).name}: {children[0]} '
                         f'instances, {sum(mine.values())} shapes on {len(mine)} layers')
    return finish_gds(args, lines)


def finish_gds(args, lines):
    lines.append('done gds.txt')
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))


READBACKS = [f'block_{corner}' for corner in CORNERS] + [f'spef_{corner}' for corner in CORNERS] + \
    ['sdc_func', 'sdc_shift', 'power', 'gds']

# what made each hand-off file, by level
MADE_BY = {
    'wbo_part': {'odb': 'routed database, flow/wbo_part/finish.tcl (part-final)',
                 'gds': 'GDS of the routed partition, scripts/stream_gds.py (part-final)'},
    'wbo_top': {'odb': 'routed database, flow/wbo_top/finish.tcl (top-final)',
                'gds': 'GDS of the routed top merged with the partition GDS, flow/wbo_top/stream.py (top-final)'},
}
NOTES = {
    'wbo_top': ['its Liberty views hold the partitions as macros, read from this hand-off\'s wbo_part view of the same '
                'corner, as the top flow and its sign-off read them',
                'the slice ports of both levels\' Liberty views are timed against clk_link; the four-cycle allowance '
                'of the slice paths stays in the constraints',
                'fakeram7_64x256 is an empty cell of the GDS, since the kit draws no SRAM layout; the chip places its own'],
}
ESTIMATES = {
    'wbo_top': {'lib': 'the top has fakeram7_64x256, whose only Liberty view is typical, at every corner',
                'sdc': 'reference pins chosen with the SRAM typical view at both corners'},
}


def made_by(level, name, spef_origins, layout_made_by=None):
    stem = name[len(level):]
    if stem in ('.odb', '.gds'):
        return (layout_made_by or MADE_BY[level])[stem[1:]]
    if stem == '.lef':
        return 'write_abstract_lef, flow/handoff/views.tcl (slow session)'
    if stem in ('.v', '.pwr.v'):
        return 'write_verilog' + (' -include_pwr_gnd' if stem == '.pwr.v' else '') + \
            ', flow/handoff/views.tcl (slow session)'
    found = re.fullmatch(r'_(\w+)\.lib', stem)
    if found:
        return f'write_timing_model, flow/handoff/views.tcl ({found.group(1)} session)'
    found = re.fullmatch(r'_(\w+)\.spef', stem)
    if found:
        origin = spef_origins[found.group(1)]
        if origin['origin'] == 'sign-off extraction':
            return f'sign-off extraction, {origin["source"]}'
        return f'router extraction with rcx_patterns.rules, flow/handoff/views.tcl ({found.group(1)} session)'
    found = re.fullmatch(r'\.(\w+)\.sdc', stem)
    if found:
        return f'constraints/{level}.{found.group(1)}.sdc resolved by flow/handoff/resolve.tcl'
    return 'unknown'


def estimate(level, name):
    for suffix, reason in ESTIMATES.get(level, {}).items():
        if name.endswith('.' + suffix):
            return reason
    return ''


def read_results(folder):
    """Each readback's lines by kind, and the failures of the level."""
    results = {}
    failures = []
    for name in READBACKS:
        path = folder / 'readback' / f'{name}.txt'
        lines = path.read_text().splitlines() if path.exists() else []
        kinds = {}
        for line in lines:
            kind, _, text = line.partition(' ')
            kinds.setdefault(kind, []).append(text)
        if not path.exists():
            kinds.setdefault('fail', []).append(f'no result: the session did not run, see readback/{name}.log')
        elif 'done' not in kinds:
            kinds.setdefault('fail', []).append(f'the session stopped early, see readback/{name}.log')
        results[name] = kinds
        failures += [f'{folder.name} {name}: {text}' for text in kinds.get('fail', [])]
    return results, failures


def differing_lines(folder, level):
    files = [open(folder / f'{level}_{corner}.spef') for corner in CORNERS]
    count = sum(1 for lines in zip(*files) if len(set(lines)) > 1)
    for stream in files:
        stream.close()
    return count


def git_state():
    commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    return commit, [line[3:] for line in changed]


def manifest(args):
    handoff = pathlib.Path(args.handoff)
    commit, changed = git_state()
    rows = []
    layouts = []
    report = []
    failures = []
    for level in args.levels:
        folder = handoff / level
        layout = json.loads((folder / 'work' / 'layout.json').read_text())
        parasitics = json.loads((folder / 'work' / 'spef.json').read_text())
        tag = layout['sha256']['odb'][:12]
        judged = 'judged this layout' if parasitics['signoff_judged'] else \
            'has not judged this layout, so the SPEF is the router\'s'
        verdict = f', verdict {parasitics["signoff_verdict"]}' if parasitics['signoff_judged'] else ''
        layouts += [f'{level} layout {tag}',
                    f'  database {layout["sources"]["odb"]} sha256 {layout["sha256"]["odb"]}',
                    f'  DEF      {layout["sources"]["def"]} sha256 {layout["sha256"]["def"]}',
                    f'  GDS      {layout["sources"]["gds"]} sha256 {layout["sha256"]["gds"]}',
                    f'  sign-off: the last run under {parasitics.get("signoff", f"build/signoff/{level}")} '
                    f'{judged}{verdict}', '']
        for path in sorted(folder.iterdir()):
            if path.is_file():
                rows.append((f'{level}/{path.name}', path.stat().st_size, digest(path),
                             made_by(level, path.name, parasitics['corners'], layout.get('made_by')), tag,
                             estimate(level, path.name)))
        results, level_failures = read_results(folder)
        failures += level_failures
        report += [level, '=' * len(level), '']
        for name, kinds in results.items():
            status = 'FAIL' if 'fail' in kinds else 'pass'
            report.append(f'{name}: {status}')
            for kind, label in (('read', 'read'), ('figure', 'figure'), ('unread', 'not read'), ('untimed', 'untimed'),
                                ('fail', 'FAIL')):
                report += [f'  {label}: {text}' for text in kinds.get(kind, [])]
            report.append('')

    state = f'tree dirty, {len(changed)} paths changed or untracked:' if changed else 'tree clean'
    lines = ['Jacana-WBO hand-off views', '', f'commit {commit}, {state}']
    lines += textwrap.wrap(' '.join(changed), 110, initial_indent='  ', subsequent_indent='  ')
    lines += [f'router {args.router}', '']
    lines += layouts
    width = max(len(row[0]) for row in rows)
    lines.append(f'{"file":{width}}  {"bytes":>10}  {"sha256":64}  {"layout":12}  made by')
    for path, size, sha, stage, tag, _ in rows:
        lines.append(f'{path:{width}}  {size:>10}  {sha}  {tag}  {stage}')
    lines += ['', 'notes']
    for level in args.levels:
        spefs = {sha for path, _, sha, _, _, _ in rows if re.fullmatch(rf'{level}/{level}_\w+\.spef', path)}
        if len(spefs) == 1:
            lines.append(f'  {level}: the SPEF is the same at every corner, since the kit has one set of extraction rules')
        else:
            lines.append(f'  {level}: each corner\'s SPEF is its own extraction with the kit\'s one set of rules, and '
                         f'{differing_lines(handoff / level, level)} lines differ between them')
        lines += [f'  {level}: {note}' for note in NOTES.get(level, [])]
    lines += ['', 'estimates']
    estimates = [f'  {path}: {note}' for path, _, _, _, _, note in rows if note]
    lines += estimates or ['  none']
    lines += ['', f'readback: {"FAILED, " + str(len(failures)) + " failures" if failures else "every view read back"}'
              f', see READBACK.txt']
    (handoff / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    header = ['Hand-off readback', '',
              'Each view was read back in a session of its own: the abstract and each Liberty view in a one-instance',
              'design, each SPEF onto the netlist, each resolved SDC onto the netlist with both corners\' parasitics,',
              'the netlist with supplies against the cell and macro abstracts, and the GDS in KLayout.', '',
              f'The one-instance designs time every port at zero delay outside against clk_link ({args.period_ps:g} ps). The pclk',
              'ports and the four-cycle slice ports are held to that too, so their slack there shows that the views',
              'time, not the margin that the block\'s own constraints give them.', '']
    (handoff / 'READBACK.txt').write_text('\n'.join(header + report))
    print('\n'.join(lines))
    if failures:
        print('\n'.join(failures), file=sys.stderr)
        sys.exit(f'{len(failures)} readback failures')


# spoiled copies of a level's views, one fault for each readback that must then fail
def spoil(args):
    import klayout.db as db
    source = pathlib.Path(args.folder)
    level = source.name
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    (out / 'work').mkdir(parents=True)
    for path in source.iterdir():
        if path.is_file():
            (out / path.name).symlink_to(path.resolve())
    (out / 'work' / f'{level}_check.v').symlink_to((source / 'work' / f'{level}_check.v').resolve())

    def rewrite(name, change):
        text = (source / name).read_text()
        new = change(text)
        if new == text:
            sys.exit(f'{name}: nothing to spoil')
        (out / name).unlink()
        (out / name).write_text(new)

    # a pin of the abstract loses its shapes, and the fast view loses another pin
    lef = (source / f'{level}.lef').read_text()
    pins = [pin for pin in re.findall(r'^  PIN (\S+)\s*$', lef, re.M) if pin not in ('VDD', 'VSS')]
    bare = pins[len(pins) // 2]
    rewrite(f'{level}.lef', lambda text: re.sub(rf'(^  PIN {re.escape(bare)}\n.*?)^    PORT\n.*?^    END\n', r'\1',
                                                text, count=1, flags=re.M | re.S))
    lib = (source / f'{level}_fast.lib').read_text()
    signal = next(pin for pin in re.findall(r'^\s*pin\("([^"\[]+)"\)', lib, re.M) if not pin.startswith('clk'))

    def drop_pin(text):
        start = text.index(f'pin("{signal}")')
        depth, end = 0, text.index('{', start)
        while True:
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                return text[:start] + text[end:]
    rewrite(f'{level}_fast.lib', drop_pin)

    # the slow parasitics lose the first net that has a load
    def drop_net(text):
        for found in re.finditer(r'^\*D_NET .*?^\*END\n', text, re.M | re.S):
            if re.search(r'^\*I \S+ I', found.group(0), re.M):
                return text[:found.start()] + text[found.end():]
        return text
    rewrite(f'{level}_slow.spef', drop_net)

    # the functional constraints name a register pin that does not exist
    rewrite(f'{level}.func.sdc', lambda text: re.sub(r'^(    \S+ \{)[^}\n]+(\})$', r'\1u_missing/CLK\2', text,
                                                     count=1, flags=re.M))

    # one supply pin of the netlist on a net of its own
    rewrite(f'{level}.pwr.v', lambda text: text.replace('.VDD(VDD)', '.VDD(VDD_spoiled)', 1))

    # a cell in use loses its layout
    layout = db.Layout()
    layout.read(str(source / f'{level}.gds'))
    leaves = [layout.cell(index) for index in layout.top_cell().called_cells() if layout.cell(index).child_cells() == 0]
    leaf = next((cell for cell in leaves if 'ASAP7' in cell.name), leaves[0])
    leaf.clear()
    (out / f'{level}.gds').unlink()
    layout.write(str(out / f'{level}.gds'))
    print(f'spoiled {level}: pin {bare} without shapes in the abstract, pin {signal} out of the fast view, '
          f'a loaded net out of the slow SPEF, '
          f'a reference pin in the functional SDC, a supply pin in the netlist, the layout of {leaf.name}')


# each named readback must have failed, with the words given after its name
def expect_fail(args):
    folder = pathlib.Path(args.folder)
    missed = []
    for entry in args.names:
        name, _, words = entry.partition(':')
        path = folder / 'readback' / f'{name}.txt'
        fails = [line for line in path.read_text().splitlines() if line.startswith('fail ')] if path.exists() else []
        caught = [line for line in fails if words in line]
        print(f'{name}: ' + (caught[0] if caught else f'no failure with "{words}"'))
        if not caught:
            missed.append(name)
    if missed:
        sys.exit(f'readbacks that missed their spoiled view: {" ".join(missed)}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('snapshot', help='copy the routed layout of a level')
    command.add_argument('--build', required=True)
    command.add_argument('--level', required=True)
    command.add_argument('--folder', required=True)
    command.add_argument('--final', help='the folder of the routed layout; default BUILD/LEVEL/final')
    command.add_argument('--stage', help='the stage that made the layout, for the manifest; default the level flow')
    command.set_defaults(run=snapshot)

    command = commands.add_parser('spef', help='pick the parasitics of each corner')
    command.add_argument('--build', required=True)
    command.add_argument('--level', required=True)
    command.add_argument('--folder', required=True)
    command.add_argument('--signoff', help='the sign-off run folder of the layout; default BUILD/signoff/LEVEL')
    command.set_defaults(run=spef)

    command = commands.add_parser('wrapper', help='a one-instance design around the block, from its netlist')
    command.add_argument('--netlist', required=True)
    command.add_argument('--design', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser('gds', help='read the merged GDS back')
    command.add_argument('--gds', required=True)
    command.add_argument('--design', required=True)
    command.add_argument('--lef', required=True)
    command.add_argument('--empty', nargs='*')
    command.add_argument('--block', nargs='*', help='NAME=GDS: a cell that must equal the top cell of that GDS')
    command.add_argument('--out', required=True)
    command.set_defaults(run=gds)

    command = commands.add_parser('spoil', help='copies of a level\'s views with one fault for each readback')
    command.add_argument('--folder', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=spoil)

    command = commands.add_parser('expect-fail', help='check that each named readback failed')
    command.add_argument('--folder', required=True)
    command.add_argument('--names', nargs='+', required=True, help='NAME:WORDS, the readback and words of its failure')
    command.set_defaults(run=expect_fail)

    command = commands.add_parser('manifest', help='list the hand-off files and the readback results')
    command.add_argument('--handoff', required=True)
    command.add_argument('--levels', nargs='+', required=True)
    command.add_argument('--router', required=True, help='version of the router')
    command.add_argument('--period-ps', type=float, required=True, help='the functional clk_link period')
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
