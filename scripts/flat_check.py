#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

SESSIONS = ('func_slow', 'func_fast', 'shift_slow', 'shift_fast')
INSERTION_PS = {'clk_link': 595.0, 'clk_trk': 715.0, 'clk_slc': 715.0}
SKEW_PS = 100.0
# clk_trk and clk_slc are gated from clk_link, so skew is held between any two of the three; pclk only within itself
LINK_CLOCKS = ('clk_link', 'clk_trk', 'clk_slc')
REQUIRED_PAIRS = ('clk_link>clk_link', 'clk_trk>clk_trk', 'clk_slc>clk_slc', 'clk_link>clk_trk', 'clk_trk>clk_link',
                  'clk_link>clk_slc', 'clk_slc>clk_link')
# the timer's paths give each figure again at three digits, rounded to one
AGREEMENT_PS = 0.2


def value(number):
    return '-' if number is None else f'{number:.1f}'


def held(launch, capture):
    return launch == capture or (launch in LINK_CLOCKS and capture in LINK_CLOCKS)


def slack_lines(session, result, misses):
    lines = [f'  {"group":<12} {"setup wns":>10} {"setup tns":>10} {"ends":>7} {"hold wns":>10} {"hold tns":>10} '
             f'{"ends":>7}']
    for group, checks in result['groups'].items():
        setup, hold = checks['setup'], checks['hold']
        if not setup['endpoints'] and not hold['endpoints']:
            continue
        lines.append(f'  {group:<12} {value(setup["wns"]):>10} {setup["tns"]:>10.1f} {setup["endpoints"]:>7} '
                     f'{value(hold["wns"]):>10} {hold["tns"]:>10.1f} {hold["endpoints"]:>7}')
        for check in (setup, hold):
            if check['wns'] is not None and check['wns'] < 0:
                misses.append(f'{session}: group {group} has {check["failing"]} failing endpoints, '
                              f'worst {check["wns"]:.1f} ps')
    lines.append(f'  {"pair":<22} {"setup wns":>10} {"ends":>7} {"hold wns":>10} {"ends":>7}')
    for pair, checks in result['pairs'].items():
        setup, hold = checks['setup'], checks['hold']
        if setup['endpoints'] or hold['endpoints']:
            lines.append(f'  {pair:<22} {value(setup["wns"]):>10} {setup["endpoints"]:>7} {value(hold["wns"]):>10} '
                         f'{hold["endpoints"]:>7}')
    return lines


def insertion_lines(session, result, misses, functional):
    lines = [f'  {"clock":<12} {"early":>8} {"late":>8} {"registers":>10}']
    for clock, insertion in result['insertion'].items():
        lines.append(f'  {clock:<12} {insertion["min"]:>8.1f} {insertion["max"]:>8.1f} {insertion["registers"]:>10}')
        if functional and insertion['max'] > INSERTION_PS[clock]:
            misses.append(f'{session}: {clock} insertion {insertion["max"]:.1f} ps is over {INSERTION_PS[clock]:.0f} ps')
    return lines


# capture less launch clock arrival over every register pair with a timed path; the worst of each domain pair must
# also agree with the figure read off the timer's own paths between the same two registers
def skew_lines(session, skew, misses, functional):
    if skew['order_errors']:
        misses.append(f'{session}: {skew["order_errors"]} arcs ran against the level order in the skew search')

    clocks = {}
    for domain, figures in skew['domains'].items():
        entry = clocks.setdefault(figures['clock'], {'registers': 0, 'min': None, 'max': None, 'early': None,
                                                     'late': None, 'spread': 0.0, 'where': ''})
        entry['registers'] += figures['registers']
        for key, pick in (('min', min), ('early', min), ('max', max), ('late', max)):
            entry[key] = figures[key] if entry[key] is None else pick(entry[key], figures[key])
        if figures['spread'] >= entry['spread']:
            entry['spread'], entry['where'] = figures['spread'], domain
    lines = [f'  {"domain":<12} {"registers":>9} {"early":>8} {"late":>8} {"min":>8} {"max":>8} {"spread":>7} '
             f'{"widest block spread":>20}']
    for clock, entry in sorted(clocks.items()):
        block = f'{entry["spread"]:.1f} {entry["where"].partition(" ")[2]}'.strip()
        lines.append(f'  {clock:<12} {entry["registers"]:>9} {entry["early"]:>8.1f} {entry["late"]:>8.1f} '
                     f'{entry["min"]:>8.1f} {entry["max"]:>8.1f} {entry["max"] - entry["min"]:>7.1f} {block:>20}')
    if functional:
        for clock in LINK_CLOCKS:
            if not clocks.get(clock, {}).get('registers'):
                misses.append(f'{session}: no registers on {clock} in the skew search')

    pairs = {}
    for pair, figures in skew['pairs'].items():
        launch, capture = pair.split('>')
        launch_clock = skew['domains'][launch]['clock']
        capture_clock = skew['domains'][capture]['clock']
        if not held(launch_clock, capture_clock):
            continue
        entry = pairs.setdefault(f'{launch_clock}>{capture_clock}', {'domains': 0, 'endpoints': 0, 'most': None,
                                                                     'least': None, 'worst': None})
        entry['domains'] += 1
        entry['endpoints'] += figures['endpoints']
        entry['most'] = figures['most'] if entry['most'] is None else max(entry['most'], figures['most'])
        entry['least'] = figures['least'] if entry['least'] is None else min(entry['least'], figures['least'])
        if entry['worst'] is None or abs(figures['skew']) > abs(entry['worst'][1]['skew']):
            entry['worst'] = (pair, figures)
        timer = figures['path_skew']
        if timer is None or abs(timer['skew'] - figures['skew']) > AGREEMENT_PS:
            misses.append(f'{session}: skew {figures["skew"]:.1f} ps between {pair} is not what the timer\'s paths '
                          f'give ({timer and timer["skew"]}), {figures["launch"]} to {figures["capture"]}')
        if functional and abs(figures['skew']) > SKEW_PS:
            misses.append(f'{session}: skew {figures["skew"]:.1f} ps between {pair} is over {SKEW_PS:.0f} ps, '
                          f'{figures["launch"]} to {figures["capture"]}')
    lines.append(f'  {"pair":<20} {"domains":>7} {"endpoints":>9} {"least":>7} {"most":>7} {"skew":>7}  worst at')
    order = LINK_CLOCKS + ('pclk',)
    for name, entry in sorted(pairs.items(), key=lambda item: [order.index(clock) for clock in item[0].split('>')]):
        pair, figures = entry['worst']
        lines.append(f'  {name:<20} {entry["domains"]:>7} {entry["endpoints"]:>9} {entry["least"]:>7.1f} '
                     f'{entry["most"]:>7.1f} {figures["skew"]:>7.1f}  {pair}')
    if functional:
        for pair in REQUIRED_PAIRS:
            if pair not in pairs:
                misses.append(f'{session}: no register pair from {pair.replace(">", " to ")} in the skew search')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--runs', default='build/flat')
    parser.add_argument('--sessions', nargs='+', default=list(SESSIONS), choices=SESSIONS)
    args = parser.parse_args()
    runs = pathlib.Path(args.runs)

    misses = []
    lines = []
    for session in args.sessions:
        record = runs / session / 'flat.json'
        log = runs / session / 'session.log'
        if not record.exists():
            misses.append(f'{session}: no result, see {log}')
            continue
        try:
            result = json.loads(record.read_text())
        except json.JSONDecodeError as error:
            misses.append(f'{session}: unreadable result ({error})')
            continue
        errors = [line for line in log.read_text().splitlines() if line.startswith('Error')]
        if errors:
            misses.append(f'{session}: {errors[0]}')

        functional = session.startswith('func')
        lines.append(session)
        try:
            lines += slack_lines(session, result, misses)
            lines += insertion_lines(session, result, misses, functional)
        except (KeyError, TypeError, ValueError) as error:
            misses.append(f'{session}: slack or insertion section unparsed ({error!r})')
        if 'skew' not in result:
            misses.append(f'{session}: no skew section')
        else:
            try:
                lines += skew_lines(session, result['skew'], misses, functional)
            except (KeyError, TypeError, ValueError, AttributeError) as error:
                misses.append(f'{session}: skew section unparsed ({error!r})')
        lines.append('')

    lines += [f'MISS {miss}' for miss in misses]
    lines.append('FLAT FAIL' if misses else 'FLAT PASS')
    text = '\n'.join(lines) + '\n'
    (runs / 'summary.txt').write_text(text)
    print(text, end='')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
