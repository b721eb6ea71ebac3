#!/usr/bin/env python3
import argparse
import sys

STEPS = [
    ('rsp_valid', 'pull at the partition (rsp_valid)'),
    ('dsend_valid', 'data send request (dsend_valid)'),
    ('dgnt', 'grant (dgnt)'),
    ('mem_ce', 'SRAM read command (mem_ce, mem_we low)'),
    ('d2h_data_valid', 'first data beat (d2h_data_valid, chunk 0)'),
]
PULL_OPCODES = {0b0001, 0b0101}


def read_dump(path, wanted):
    codes = {}
    scope = []
    values = {}
    samples = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                name = '.'.join(scope[1:] + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == '$enddefinitions':
                break
        clock = 'dut.clk_link'
        for line in stream:
            line = line.strip()
            if not line or line[0] in '#$':
                continue
            if line[0] in 'bB':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name in codes.get(code, []):
                previous = values.get(name)
                values[name] = value
                if name == clock and value == '0' and previous == '1':
                    samples.append(dict(values))
    missing = sorted(set(wanted) - {name for names in codes.values() for name in names})
    if missing:
        sys.exit(f'latency_stages: not in the dump: {", ".join(missing)}')
    return samples


def number(value):
    try:
        return int(value, 2)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    args = parser.parse_args()
    wanted = ['dut.clk_link', 'dut.h2d_rsp_valid', 'dut.h2d_rsp_opcode', 'dut.mem_we', 'dut.d2h_data_chunk']
    wanted += [f'dut.{name}' for name, _ in STEPS]
    # each cycle is sampled at its falling edge, where every register output of the cycle is settled
    samples = read_dump(args.dump, wanted)

    rows = []
    for cycle, sample in enumerate(samples):
        if number(sample['dut.h2d_rsp_valid']) != 1 or number(sample['dut.h2d_rsp_opcode']) not in PULL_OPCODES:
            continue
        found = []
        start = cycle
        for name, _ in STEPS:
            for later in range(start, min(start + 40, len(samples))):
                value = samples[later]
                hit = number(value[f'dut.{name}'])
                if not hit:
                    continue
                if name == 'mem_ce' and (number(value['dut.mem_we']) or 0) & hit:
                    continue
                if name == 'd2h_data_valid' and number(value['dut.d2h_data_chunk']) != 0:
                    continue
                found.append(later - cycle)
                start = later
                break
            else:
                found.append(None)
        rows.append((cycle, found))
    if not rows:
        sys.exit('latency_stages: no pull found in the dump')
    print('pull_cycle ' + ' '.join(name for name, _ in STEPS))
    for cycle, found in rows:
        print(f'{cycle} ' + ' '.join('-' if value is None else str(value) for value in found))


if __name__ == '__main__':
    main()
