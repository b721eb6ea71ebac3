#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


# sign-off's own export and extraction serve only if its last run judged the layout in the build now, so that a
# stale partition never meets a top that holds a newer one
def judged(build, signoff, layout):
    report = signoff / 'report.json'
    if not report.exists():
        return False
    inputs = json.loads(report.read_text()).get('inputs', {})
    return inputs.get(layout.as_posix()) == digest(layout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build')
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', default='4')
    parser.add_argument('--part-name', default='wbo_part', help='sign-off name of the partition')
    parser.add_argument('--top-name', default='wbo_top', help='sign-off name of the top')
    parser.add_argument('--top-def', help='default: BUILD/wbo_top/final/wbo_top.def')
    parser.add_argument('--top-config', help='default: signoff/TOP_NAME.toml')
    parser.add_argument('--top-signoff', help='default: BUILD/signoff/TOP_NAME')
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = {'wbo_part': (build / 'wbo_part' / 'final' / 'wbo_part.def', f'signoff/{args.part_name}.toml',
                           build / 'signoff' / args.part_name),
              'wbo_top': (pathlib.Path(args.top_def) if args.top_def else build / 'wbo_top' / 'final' / 'wbo_top.def',
                          args.top_config or f'signoff/{args.top_name}.toml',
                          pathlib.Path(args.top_signoff) if args.top_signoff else build / 'signoff' / args.top_name)}
    earlier = json.loads((out / 'inputs.json').read_text()) if (out / 'inputs.json').exists() else {}
    picked = {}
    for level, (layout, config, signoff) in levels.items():
        if not layout.exists():
            sys.exit(f'{layout} is missing')
        before = earlier.get(level, {})
        if judged(build, signoff, layout):
            source = signoff
            origin = 'sign-off run'
        elif before.get('origin') == 'extracted for flat timing' and before.get('layout_sha256') == digest(layout):
            source = out / 'signoff' / level
            origin = before['origin']
        else:
            source = out / 'signoff' / level
            origin = 'extracted for flat timing'
            log = out / f'{level}.extract.log'
            with open(log, 'w') as stream:
                status = subprocess.run(['signoff', 'run', config, '--only', 'parasitics',
                                         '-j', args.threads, '--out', str(source)], stdout=stream,
                                        stderr=subprocess.STDOUT).returncode
            if status:
                sys.exit(f'extraction of {level} failed, see {log}')
        files = {'netlist': source / 'layout' / 'final.v',
                 'slow': source / 'parasitics' / 'SS.spef',
                 'fast': source / 'parasitics' / 'FF.spef'}
        for path in files.values():
            if not path.exists():
                sys.exit(f'{path} is missing')
        picked[level] = {'origin': origin, 'layout': str(layout), 'layout_sha256': digest(layout),
                         **{key: str(path) for key, path in files.items()}}
        print(f'{level}: {origin}, {source}')

    (out / 'inputs.json').write_text(json.dumps(picked, indent=1) + '\n')
    words = [f'{level} {{{" ".join(f"{key} {{{value}}}" for key, value in files.items())}}}'
             for level, files in picked.items()]
    (out / 'inputs.tcl').write_text(f'set flat_inputs {{{" ".join(words)}}}\n')


if __name__ == '__main__':
    main()
