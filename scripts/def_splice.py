#!/usr/bin/env python3
"""Splice the changed nets' wiring of a metal-only change into the patched DEF, and compare layouts net by net."""
import argparse
import os
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TAPER = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+) TAPER(?= )")


class DefError(Exception):
    pass


class Block:
    def __init__(self, lines, wired=False):
        self.lines = lines
        self.name = lines[0].split()[1]
        self.text = "".join(lines)
        self.wiring_at = len(lines)
        if wired:
            self.find_wiring()

    def find_wiring(self):
        lines = self.lines
        wiring = [i for i, line in enumerate(lines) if line.lstrip().startswith(WIRING)]
        self.wiring_at = wiring[0] if wiring else len(lines)
        for line in lines[:self.wiring_at]:
            if any(f" {word} " in line for word in WIRING):
                raise DefError(f"{self.name}: wiring on a connection line: {line.strip()}")
        for line in lines[self.wiring_at + 1:]:
            if not line.lstrip().startswith(("NEW ",) + WIRING):
                raise DefError(f"{self.name}: unparsed wiring line: {line.strip()}")

    @property
    def header(self):
        return self.lines[:self.wiring_at]

    @property
    def wiring(self):
        return self.lines[self.wiring_at:]

    def connections(self):
        return sorted(CONNECTION.findall("".join(self.header)))

    def tokens(self):
        return set("".join(self.wiring).split())


class Section:
    def __init__(self, name, first, blocks, last):
        self.name, self.first, self.blocks, self.last = name, first, blocks, last
        self.by_name = {}
        for block in blocks:
            if block.name in self.by_name:
                raise DefError(f"{name}: {block.name} appears twice")
            self.by_name[block.name] = block

    def text(self):
        return self.first + "".join(block.text for block in self.blocks) + self.last


class Def:
    """A DEF file as free lines and counted sections of blocks, kept byte for byte."""

    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as file:
            lines = file.readlines()
        self.parts, self.sections = [], {}
        i = 0
        while i < len(lines):
            match = re.match(r"([A-Z]+) \d+ ;", lines[i])
            if not match:
                self.parts.append(lines[i])
                i += 1
                continue
            name, first, blocks, body = match.group(1), lines[i], [], []
            i += 1
            end, wired = f"END {name}", name in ("NETS", "SPECIALNETS")
            while i < len(lines) and not lines[i].startswith(end):
                line = lines[i]
                if not body and not line.lstrip().startswith("- "):
                    raise DefError(f"{path}:{i + 1}: unparsed line in {name}: {line.strip()}")
                body.append(line)
                tail = line.rstrip()
                if tail.endswith(" ;") or tail == ";":
                    blocks.append(Block(body, wired))
                    body = []
                i += 1
            if i == len(lines) or body:
                raise DefError(f"{path}: section {name} does not end")
            section = Section(name, first, blocks, lines[i])
            if name in self.sections:
                raise DefError(f"{path}: two {name} sections")
            self.sections[name] = section
            self.parts.append(section)
            i += 1
        for required in ("COMPONENTS", "NETS"):
            if required not in self.sections:
                raise DefError(f"{path}: no {required} section")

    def section(self, name):
        return self.sections.get(name, Section(name, "", [], ""))

    def nets(self):
        return self.sections["NETS"].by_name

    def write(self, path):
        with open(path, "w", encoding="latin-1", newline="") as file:
            for part in self.parts:
                file.write(part.text() if isinstance(part, Section) else part)


def read_changed(path):
    with open(path) as file:
        names = file.read().split()
    if not names:
        raise DefError(f"{path} names no net")
    return set(names)


def other_parts(layout):
    """Everything but the nets and vias, in order, as text."""
    return [part.text() if isinstance(part, Section) else part for part in layout.parts
            if not (isinstance(part, Section) and part.name in ("NETS", "SPECIALNETS", "VIAS"))]


def compare_nets(before, after, skip, problems):
    """Every net but those in skip has the same text in both, in the same section; gives the count of such nets."""
    same, differ = set(), set()
    for section in ("NETS", "SPECIALNETS"):
        old, new = before.section(section).by_name, after.section(section).by_name
        for name in sorted(set(old) | set(new)):
            if name in skip:
                continue
            if name not in new:
                problems.append(f"{section} {name} is missing from {after.path}")
            elif name not in old:
                problems.append(f"{section} {name} is new in {after.path}")
            elif old[name].text != new[name].text:
                problems.append(f"{section} {name} differs between {before.path} and {after.path}")
            else:
                same.add(name)
                continue
            differ.add(name)
    return len(same - differ)


def new_vias(base, routed, used, problems):
    """Vias that routed defines for the changed wiring and base lacks; a via in both must read the same."""
    have, added = base.section("VIAS").by_name, []
    for name, block in routed.section("VIAS").by_name.items():
        if name in have:
            if have[name].text != block.text:
                problems.append(f"via {name} differs between {base.path} and {routed.path}")
        elif name in used:
            added.append(block)
    return added


def splice(patched_path, held_path, routed_path, changed_path, out_path):
    patched, held, routed = Def(patched_path), Def(held_path), Def(routed_path)
    changed = read_changed(changed_path)
    problems = []

    # the router's session changed nothing but the changed nets
    if other_parts(held) != other_parts(routed):
        problems.append(f"{routed_path} differs from {held_path} outside the nets and vias")
    untouched = compare_nets(held, routed, changed, problems)

    # the changed nets: the same pins, and wiring wherever there are two pins to join
    wiring, used = {}, set()
    for name in sorted(changed):
        base = patched.nets().get(name)
        if base is None:
            problems.append(f"changed net {name} is not in {patched_path}")
            continue
        if base.wiring:
            problems.append(f"changed net {name} still has wiring in {patched_path}")
        done = routed.nets().get(name)
        if done is None:
            problems.append(f"changed net {name} is missing from {routed_path}")
            continue
        if done.connections() != base.connections():
            problems.append(f"changed net {name} has other pins in {routed_path}")
        if not done.wiring and len(base.connections()) > 1:
            problems.append(f"changed net {name} is not routed in {routed_path}")
        if done.wiring:
            wiring[name] = done.wiring
            used |= done.tokens()
            # the router's session may give a changed net a rule of its own; where the patched net has none,
            # a taper back to the default rule means nothing and is dropped
            if "+ NONDEFAULTRULE" not in "".join(base.header):
                wiring[name] = [TAPER.sub(r"\1", line) for line in done.wiring]
    vias = new_vias(patched, routed, used, problems)
    if problems:
        raise DefError("\n".join(problems))

    # splice
    nets = patched.sections["NETS"]
    for i, block in enumerate(nets.blocks):
        if block.name in wiring:
            header = list(block.header)
            header[-1] = re.sub(r"\s*;\s*$", "", header[-1]) + "\n"
            nets.blocks[i] = Block(header + wiring[block.name], True)
    if vias:
        section = patched.sections["VIAS"]
        section.blocks += vias
        count = len(section.blocks)
        section.first = re.sub(r"\d+", str(count), section.first, count=1)
    # the result is read back and takes its name only when it passes, so that make never takes a bad one as done
    work = f"{out_path}.new"
    patched.write(work)
    patched, spliced, problems = Def(patched_path), Def(work), []
    if other_parts(spliced) != other_parts(patched):
        problems.append(f"{out_path} differs from {patched_path} outside the nets and vias")
    compare_nets(patched, spliced, changed, problems)
    for name, lines in wiring.items():
        if spliced.nets()[name].wiring != lines:
            problems.append(f"{name} lost its wiring in {out_path}")
    if problems:
        os.remove(work)
        raise DefError("\n".join(problems))
    os.replace(work, out_path)
    print(f"spliced {len(wiring)} routed nets of {len(changed)} changed into {out_path}, "
          f"{len(vias)} vias added, {untouched} untouched nets held exactly")


def compare(start_path, final_path, changed_path):
    start, final = Def(start_path), Def(final_path)
    changed = read_changed(changed_path)
    problems = []
    names = [part.name for part in start.parts if isinstance(part, Section)]
    if other_parts(start) != other_parts(final):
        for name in names:
            if name not in ("NETS", "SPECIALNETS", "VIAS") and start.section(name).text() != final.section(name).text():
                problems.append(f"section {name} differs")
        if not problems:
            problems.append("the header or the free lines differ")
    compare_nets(start, final, changed, problems)
    used = set()
    for name in changed:
        if name in final.nets():
            used |= final.nets()[name].tokens()
    for name, block in start.section("VIAS").by_name.items():
        if final.section("VIAS").by_name.get(name, block).text != block.text:
            problems.append(f"via {name} differs")
    for name in final.section("VIAS").by_name:
        if name not in start.section("VIAS").by_name and name not in used:
            problems.append(f"via {name} is new and no changed net uses it")
    untouched = [name for name in start.nets() if name not in changed]
    clock = sum(1 for name in untouched if "+ USE CLOCK" in "".join(start.nets()[name].header))
    for name in sorted(changed):
        old, new = start.nets().get(name), final.nets().get(name)
        if new is None:
            problems.append(f"changed net {name} is missing from {final_path}")
            continue
        before = set(old.connections()) if old else set()
        after = set(new.connections())
        moves = [f"-{inst}/{pin}" for inst, pin in sorted(before - after)]
        moves += [f"+{inst}/{pin}" for inst, pin in sorted(after - before)]
        print(f"changed {name}: {' '.join(moves) or 'same pins'}, {len(new.wiring)} wiring lines "
              f"(was {len(old.wiring) if old else 0})")
    if problems:
        raise DefError("\n".join(problems))
    print(f"{len(start.sections['COMPONENTS'].blocks)} components, {len(start.section('PINS').blocks)} pins and "
          f"{len(start.section('SPECIALNETS').blocks)} supply nets unchanged; {len(untouched)} untouched nets unchanged "
          f"({clock} clock nets); {len(changed)} nets changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args.patched, args.held, args.routed, args.changed, args.out)
        else:
            compare(args.start, args.final, args.changed)
    except (DefError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
