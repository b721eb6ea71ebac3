#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import json
import pathlib
import re
import subprocess

CORNERS = (('slow', 'slow corner (SS, 0.63 V, 100 C, max RC)'), ('fast', 'fast corner (FF, min RC)'))
MODES = (('func', 'Functional mode'), ('shift', 'Shift mode'))
CLOCK_ORDER = ('clk_link', 'clk_trk', 'clk_slc', 'clk_slcN', 'pclk')
DIVIDED = ('clk_link', 'clk_trk', 'clk_slc')
LEVELS = (('wbo_part', 'partition'), ('wbo_top', 'top'))
SDC_FILES = [(f'constraints/{level}.{mode}.sdc', level, mode) for level, _ in LEVELS for mode, _ in MODES]
FLAT_FILES = [(f'constraints/wbo_flat.{mode}.sdc', 'flat', mode) for mode, _ in MODES]
EXCEPTION = re.compile(r'^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|'
                       r'set_case_analysis|set_disable_timing)\b')
LOOP = re.compile(r'^\s*(foreach|for|if|while)\b.*\{\s*$')


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def comment_block(lines, index, step):
    found = []
    while 0 <= index < len(lines) and lines[index].lstrip().startswith('#'):
        found.append(lines[index].strip().lstrip('#').strip())
        index += step
    return found if step > 0 else found[::-1]


# the comment right above an exception, above the run of exceptions or the loop that holds it, else right after it
def reason(lines, number):
    above = number - 2
    while above >= 0 and (EXCEPTION.match(lines[above]) or LOOP.match(lines[above])):
        above -= 1
    found = comment_block(lines, above, -1)
    if not found:
        line = lines[number - 1]
        if ';#' in line:
            found = [line.split(';#', 1)[1].strip()]
        else:
            found = comment_block(lines, number, 1)
    return ' '.join(found)


def table(widths, header, rows):
    text = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(w) for w in widths)}', '']
    for row in [header] + rows:
        text.append(f'   * - {row[0]}')
        text += [f'     - {cell}' if cell != '' else '     -' for cell in row[1:]]
    return text + ['']


def heading(text, mark):
    return [text, mark * len(text), '']


def slack(value):
    return '' if value is None else f'{value:,.1f}'


def group_name(name):
    return 'no clock' if name == 'none' else re.sub(r'^clk_slc[0-9]+$', 'clk_slcN', name)


def count(number, noun):
    return f'{number:,} {noun}' + ('' if number == 1 else 's')


def pair_skews(skew):
    worst = {}
    for pair, figures in skew['pairs'].items():
        launch, capture = pair.split('>')
        key = (skew['domains'][launch]['clock'], skew['domains'][capture]['clock'])
        if key not in worst or abs(figures['skew']) > abs(worst[key]):
            worst[key] = figures['skew']
    return worst


def mode_tables(results, mode):
    text = []
    empty = set()
    for corner, words in CORNERS:
        result = results[f'{mode}_{corner}']
        skews = pair_skews(result['skew'])
        rows = []
        for pair, checks in result['pairs'].items():
            launch, capture = pair.split('>')
            setup, hold = checks['setup'], checks['hold']
            if not setup['endpoints'] and not hold['endpoints']:
                if launch in DIVIDED and capture in DIVIDED:
                    empty.add((launch, capture))
                continue
            skew = skews.get((launch, capture)) if launch == capture or {launch, capture} <= set(DIVIDED) else None
            rows.append((CLOCK_ORDER.index(launch), CLOCK_ORDER.index(capture),
                         [launch, capture, slack(setup['wns']), f'{setup["endpoints"]:,}', slack(hold['wns']),
                          f'{hold["endpoints"]:,}', '' if skew is None else f'{skew:.1f}']))
        text += heading(f'{dict(MODES)[mode]}, {words}', '-')
        text += table([14, 14, 16, 14, 16, 14, 12],
                      ['launch', 'capture', 'setup slack', 'endpoints', 'hold slack', 'endpoints', 'skew'],
                      [row for _, _, row in sorted(rows, key=lambda row: row[:2])])
    return text, empty


def insertion_table(results):
    rows = []
    for mode, _ in MODES:
        for corner, _ in CORNERS:
            clocks = {}
            for figures in results[f'{mode}_{corner}']['skew']['domains'].values():
                entry = clocks.setdefault(figures['clock'], [0, None, None, None, None, 0.0])
                entry[0] += figures['registers']
                entry[1] = figures['early'] if entry[1] is None else min(entry[1], figures['early'])
                entry[2] = figures['late'] if entry[2] is None else max(entry[2], figures['late'])
                entry[3] = figures['min'] if entry[3] is None else min(entry[3], figures['min'])
                entry[4] = figures['max'] if entry[4] is None else max(entry[4], figures['max'])
                entry[5] = max(entry[5], figures['spread'])
            for clock in sorted(clocks, key=CLOCK_ORDER.index):
                count, early, late, low, high, widest = clocks[clock]
                rows.append([clock, mode, corner, f'{count:,}', f'{early:.1f}', f'{late:.1f}', f'{low:.1f}',
                             f'{high:.1f}', f'{high - low:.1f}', f'{widest:.1f}'])
    return table([12, 8, 8, 10, 10, 10, 10, 10, 10, 12],
                 ['clock', 'mode', 'corner', 'registers', 'early', 'late', 'min', 'max', 'spread',
                  'spread in one partition'], rows)


def merge_groups(target, groups):
    for name, number in groups.items():
        launch, _, capture = name.partition('>')
        key = ' to '.join(group_name(part) for part in (launch, capture)) if capture else group_name(launch)
        target[key] = target.get(key, 0) + number


# one row per exception line, over its calls (a loop calls it once for each pass) and both corners
def exception_rows(sdc, sessions):
    lines = pathlib.Path(sdc).read_text().splitlines()
    merged = {}
    for corner, entries in sessions.items():
        per_line = {}
        for entry in entries:
            if entry['file'] != sdc:
                continue
            first = entry['command'].splitlines()[0].strip()
            if not lines[entry['line'] - 1].strip().startswith(first):
                raise SystemExit(f'{sdc} line {entry["line"]} is no longer "{first}": the constraints changed after '
                                 'the timing run')
            item = per_line.setdefault(entry['line'], {'kind': entry['kind'], 'calls': 0, 'cover': {}})
            item['calls'] += 1
            for side, cover in entry['cover'].items():
                if entry['kind'] in ('case_analysis', 'disable_timing'):
                    side, cover = 'constant', entry['cover']
                sums = item['cover'].setdefault(side, {'endpoints': 0, 'untimed': 0, 'pins': 0, 'wns': None,
                                                       'groups': {}})
                sums['endpoints'] += cover['endpoints']
                sums['untimed'] += cover.get('untimed', 0)
                sums['pins'] += cover.get('pins', 0)
                if cover.get('wns') is not None:
                    sums['wns'] = cover['wns'] if sums['wns'] is None else min(sums['wns'], cover['wns'])
                merge_groups(sums['groups'], cover['groups'])
                if entry['kind'] in ('case_analysis', 'disable_timing'):
                    break
        for number, item in per_line.items():
            merged.setdefault(number, []).append((corner, item))

    numbers = [number for number, line in enumerate(lines, 1) if EXCEPTION.match(line)]
    rows = []
    for number in numbers:
        command = lines[number - 1].strip()
        if number not in merged:
            rows.append([str(number), f'``{command}``', reason(lines, number), 'not run by the timing session', ''])
            continue
        calls = max(item['calls'] for _, item in merged[number])
        covered = []
        worst = []
        sides = {}
        for corner, item in merged[number]:
            for side, sums in item['cover'].items():
                sides.setdefault(side, {})[corner] = sums
        for side, corners in sides.items():
            first = next(iter(corners.values()))
            groups = ', '.join(f'{name} {number:,}' for name, number in sorted(first['groups'].items()))
            if side == 'constant':
                covered.append(f'{count(first["pins"], "pin")} held, {count(first["endpoints"], "endpoint")} in '
                               'the fan-out' + (f' ({groups})' if groups else ''))
                continue
            untimed = f', {first["untimed"]:,} untimed' if first['untimed'] else ''
            covered.append(f'{side} {count(first["endpoints"], "endpoint")}{untimed}'
                           + (f' ({groups})' if groups else ''))
            values = [f'{corner} {sums["wns"]:,.1f}' for corner, sums in corners.items() if sums['wns'] is not None]
            if values:
                worst.append(f'{side} {", ".join(values)}')
        calls_text = f' ({calls} calls)' if calls > 1 else ''
        rows.append([str(number), f'``{command}``{calls_text}', reason(lines, number), '; '.join(covered),
                     '; '.join(worst)])
    return rows


def git_commit():
    commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True,
                            check=True).stdout.strip()
    status = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True, text=True,
                            check=True).stdout
    # the generated reports are outputs of the runs, not inputs
    changed = [line for line in status.splitlines()
               if not fnmatch.fnmatch(line[3:], 'doc/path_groups*.rst')
               and not fnmatch.fnmatch(line[3:], 'doc/phase_report*.rst')]
    return commit, bool(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--runs', default='build/flat')
    parser.add_argument('--views', default='build/wbo_part/views')
    parser.add_argument('--out', default='doc/path_groups.rst')
    parser.add_argument('--target', default='make flat')
    parser.add_argument('--title', default='Jacana-WBO clock path groups')
    args = parser.parse_args()
    runs = pathlib.Path(args.runs)

    inputs = json.loads((runs / 'inputs.json').read_text())
    results = {f'{mode}_{corner}': json.loads((runs / f'{mode}_{corner}' / 'flat.json').read_text())
               for mode, _ in MODES for corner, _ in CORNERS}
    levels = {}
    for level, _ in LEVELS:
        for mode, _ in MODES:
            for corner, _ in CORNERS:
                record = json.loads((runs / f'{level}_{mode}_{corner}' / 'level.json').read_text())
                levels.setdefault((level, mode), {})[corner] = record['exceptions']
    for mode, _ in MODES:
        levels[('flat', mode)] = {corner: results[f'{mode}_{corner}']['exceptions'] for corner, _ in CORNERS}

    stamp = datetime.datetime.fromtimestamp((runs / 'func_slow' / 'flat.json').stat().st_mtime, datetime.timezone.utc)
    commit, changed = git_commit()
    revision = f'commit {commit}' + (' with uncommitted changes' if changed else '')
    views = pathlib.Path(args.views)
    layouts = ', '.join(f'{level} layout {inputs[level]["layout_sha256"][:12]}' for level, _ in LEVELS)

    text = [f'.. Generated by scripts/path_groups.py ({args.target}) from the timing run in {args.runs} of '
            f'{stamp:%Y-%m-%d %H:%M} UTC, {revision}, {layouts}. Do not edit.', '']
    title = args.title
    text += ['=' * len(title), title, '=' * len(title), '']
    text += ['The top and all eight partitions are timed flat, each read as its routed netlist with extracted '
             'parasitics, in both modes and at both corners. clk_trk and clk_slc each stand for the eight partitions\' '
             'gate outputs together, and clk_slcN for the eight forwarded slice clocks at their ports. Slack is in ps '
             'and counts each endpoint once, at its worst path.', '']
    text += ['Skew is the capture register\'s clock arrival less the launch register\'s, taken over every pair of '
             'registers (SRAMs included) that have a timed path between them, and the figure of largest magnitude '
             'is given. Each arrival is taken midway between its early and late value, so the symmetric derates '
             'cancel and no reconvergence credit (CRPR) or uncertainty is counted. Clock gates are not registers '
             'here, because they stand at the root of their branch. The skew column is left empty for port clocks and '
             'for pclk against the others, which is asynchronous. The flat check holds each skew among clk_link, '
             'clk_trk and clk_slc (within each partition for the divided clocks) and within pclk to 100 ps in the '
             'functional mode.', '']

    text += heading('Run', '=')
    text += table([30, 70], ['item', 'value'], [
        ['run', f'``{args.target}`` in {args.runs}, {stamp:%Y-%m-%d %H:%M} UTC'],
        ['repository', revision],
        ['top layout (SHA-256)', f'{inputs["wbo_top"]["layout_sha256"][:12]}, parasitics '
                                 f'{inputs["wbo_top"]["origin"]}'],
        ['partition layout (SHA-256)', f'{inputs["wbo_part"]["layout_sha256"][:12]}, parasitics '
                                       f'{inputs["wbo_part"]["origin"]}'],
        ['partition timing views (SHA-256)', ', '.join(f'{corner} {digest(views / f"wbo_part_{corner}.lib")}'
                                                       for corner, _ in CORNERS)]])

    text += heading('Path groups', '=')
    text += ['In the shift mode the scan enable holds both gates open, so every partition register shifts on '
             'clk_link and the divided clocks do not exist.', '']
    empty = set()
    for mode, _ in MODES:
        tables, missing = mode_tables(results, mode)
        text += tables
        if mode == 'func':
            empty |= missing
    if empty:
        listed = ', '.join(f'{launch} to {capture}' for launch, capture in sorted(empty))
        text += [f'No path runs from {listed} in the functional mode. These groups are empty in the design, not '
                 'excluded by a constraint.', '']
    else:
        text += ['Every pair of clk_link, clk_trk and clk_slc holds timed paths in the functional mode.', '']

    text += heading('Clock insertion', '=')
    text += ['Insertion is counted from the clk_link pin to the rising clock pin of every register. Early and late '
             'are the extremes over all registers of the clock, min and max the extremes of the midway arrivals, '
             'and spread the difference of these two. The last column gives the widest spread inside one '
             'partition for the divided clocks.', '']
    text += insertion_table(results)

    text += heading('Exceptions', '=')
    text += ['Every exception of the constraints handed to chip integration is listed below with its written reason '
             'and the paths it covers. The figures come from timing sessions of that level alone, with the same '
             'netlists and parasitics as the flat run and, at the top, the partition\'s timing views. The flat '
             'constraints follow, from the flat sessions. Endpoints count each endpoint once for each call, and '
             'the groups are the launch and capture clocks. A false path is counted before it is applied, so its '
             'slack is what its paths would have without it. Case analysis is given by the endpoints in the fan-out '
             'of the pins that it holds, which have no timed path from them.', '']
    for sdc, level, mode in SDC_FILES + FLAT_FILES:
        name = dict(LEVELS).get(level, 'flat design')
        text += heading(f'{pathlib.Path(sdc).name}', '-')
        rows = exception_rows(sdc, levels[(level, mode)])
        if not rows:
            text += ['The file holds no exception.', '']
            continue
        text += [f'Sessions: {name}, {mode} mode, slow and fast corners.', '']
        text += table([6, 24, 26, 28, 16], ['line', 'exception', 'reason', 'paths covered', 'worst slack'], rows)

    pathlib.Path(args.out).write_text('\n'.join(text).rstrip('\n') + '\n')


if __name__ == '__main__':
    main()
