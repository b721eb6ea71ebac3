#!/usr/bin/env python3
"""Break the signed-off power of one level down by group, module, register group and clock domain."""
import argparse
import json
import math
import pathlib
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import NetlistError, Parser  # noqa: E402

TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage")
OWN_RUN = re.compile(r"each (\S+) counts with the (\S+) mW of its own run")

TREE_CELL = re.compile(r"^(BUF|CKINV|INV|HB|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
# output pins of the standard cells; a macro's come from its Liberty
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAT_KINDS = [
    (re.compile(r"^clkbuf_"), "clock tree buffers (clkbuf)"),
    (re.compile(r"^hold\d+$"), "hold buffers (hold)"),
    (re.compile(r"^(rebuffer|split|load_slew|max_length)\d+$"),
     "repair buffers (rebuffer, split, load_slew, max_length)"),
    (re.compile(r"^(input|output)\d+$"), "port buffers (input, output)"),
]
LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{|\bdirection\s*:\s*"?(\w+)"?|([{}])')
DUTY_LINE = re.compile(r"^DUTY\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)$")

MIXED = "mixed"
UNCLOCKED = "unclocked"
UNTRACED = "untraced"


class BreakdownError(Exception):
    pass


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror or error}")


def assignments(values, option, numeric):
    found = {}
    for value in values or []:
        name, _, right = value.partition("=")
        if not name or not right:
            raise BreakdownError(f"{option} {value}: expected NAME=VALUE")
        if name in found:
            raise BreakdownError(f"{option} {name} is given twice")
        if numeric:
            try:
                right = float(right)
            except ValueError:
                raise BreakdownError(f"{option} {value}: {right} is not a number")
            if not math.isfinite(right) or right <= 0:
                raise BreakdownError(f"{option} {value}: the power must be above zero")
        found[name] = right
    return found


# inputs

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON ({error})")
    checks = report.get("checks") if isinstance(report, dict) else None
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict):
        raise BreakdownError(f"{path}: no power check")
    figures = {}
    for key in ("power",) + GROUPS + PARTS:
        field = "power_mw" if key == "power" else f"{key}_power_mw"
        entry = (power.get("figures") or {}).get(field)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not is_number(value):
            raise BreakdownError(f"{path}: the power check has no figure {field}")
        figures[key] = float(value)

    texts = [note for note in power.get("notes") or [] if isinstance(note, str)]
    texts += [item["text"] for item in power.get("items") or []
              if isinstance(item, dict) and isinstance(item.get("text"), str)]
    own_run = {}
    for text in texts:
        for cell, milliwatts in OWN_RUN.findall(text):
            try:
                own_run[cell] = float(milliwatts)
            except ValueError:
                raise BreakdownError(f"{path}: no power in the note {text!r}")
    return report.get("top"), figures, own_run


def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path}:1: expected the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise BreakdownError(f"{path}:{number}: expected {len(HEADER)} fields, found {len(fields)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: the power is not a number")
        if not math.isfinite(sum(watts)):
            raise BreakdownError(f"{path}:{number}: the power is not finite")
        internal, switching, leakage, total = watts
        if abs(total - internal - switching - leakage) > 1e-4 * abs(total) + 1e-15:
            raise BreakdownError(f"{path}:{number}: total_w is not internal_w + switching_w + leakage_w")
        name = fields[0].replace("\\", "")
        if name in rows:
            raise BreakdownError(f"{path}:{number}: {name} comes twice")
        rows[name] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_groups(path):
    group_of = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith(("[WARNING", "[INFO")):
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            # a later group wins, as it does in the sign-off: a register that drives a clock is a clock cell
            group_of[fields[2].replace("\\", "")] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4 and re.fullmatch(r"\d+", fields[3]):
            try:
                float(fields[2])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()!r}")
        elif fields == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            raise BreakdownError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not finished:
        raise BreakdownError(f"{path}: the timer did not finish")
    return group_of


def read_macro_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction, brace = match.groups()
            if group:
                stack.append((group, name))
                if group == "cell":
                    pins.setdefault(name, {})
            elif brace == "{":
                stack.append((None, None))
            elif brace == "}":
                if not stack:
                    raise BreakdownError(f"{path}: unbalanced braces")
                stack.pop()
            elif direction and stack and stack[-1][0] in ("pin", "bus"):
                cell = next((name for group, name in reversed(stack) if group == "cell"), None)
                if cell is not None:
                    pins[cell].setdefault(stack[-1][1], direction)
        if stack:
            raise BreakdownError(f"{path}: unbalanced braces")
    return pins


def read_duty(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.split()[:1] != ["DUTY"]:
            continue
        match = DUTY_LINE.match(line.strip())
        if not match:
            raise BreakdownError(f"{path}:{number}: cannot read {line.strip()!r}")
        instance, group, count, edges = match[1], match[2], int(match[3]), int(match[4])
        if count > edges:
            raise BreakdownError(f"{path}:{number}: {count} loading edges of {edges}")
        rows.append({"instance": instance, "group": group, "count": count, "edges": edges,
                     "duty": count / edges if edges else None})
    if not rows:
        raise BreakdownError(f"{path}: no DUTY lines")
    return rows


class Netlist:
    def __init__(self, path, macro_pins):
        try:
            self.name, ports, instances = Parser(read_text(path)).module()
        except NetlistError as error:
            raise BreakdownError(f"{path}: {error}")
        self.cells = {}
        self.pins = {}
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self.input_ports = set()
        self.output_ports = set()
        for port, (direction, high, low) in ports.items():
            nets = [port] if high is None else [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            if direction == "input":
                self.input_ports.update(nets)
                self.driver.update((net, (None, port)) for net in nets)
            elif direction == "output":
                self.output_ports.update(nets)

        for cell, instance, pins in instances:
            instance = instance.replace("\\", "")
            if instance in self.cells:
                raise BreakdownError(f"{path}: instance {instance} comes twice")
            self.cells[instance] = cell
            self.pins[instance] = {pin: bits[0] if len(bits) == 1 else None for pin, bits in pins.items()}
            directions = macro_pins.get(cell)
            for pin, bits in pins.items():
                if directions is not None and pin not in directions:
                    raise BreakdownError(f"{path}: {instance} connects {pin}, which the Liberty of {cell} lacks")
                output = directions[pin] == "output" if directions is not None else pin in CELL_OUTPUTS
                for net in bits:
                    if net.startswith("const:"):
                        continue
                    if not output:
                        self.loads[net].append((instance, pin))
                        continue
                    if net in self.driver:
                        other = self.driver[net][0] or "a port"
                        raise BreakdownError(f"{path}: net {net} has two drivers, {instance} and {other}")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)

    def root_net(self, domain, root):
        if "/" not in root:
            if root not in self.input_ports:
                raise BreakdownError(f"--clock {domain}={root}: {self.name} has no input port {root}")
            return root
        instance, pin = root.rsplit("/", 1)
        if instance not in self.cells:
            raise BreakdownError(f"--clock {domain}={root}: {self.name} has no instance {instance}")
        net = self.pins[instance].get(pin)
        if net is None or self.driver.get(net) != (instance, pin):
            raise BreakdownError(f"--clock {domain}={root}: {pin} of {instance} drives no net")
        return net


# clock network

def through_pins(cell):
    return ("CLK", "GCLK") if CLOCK_GATE.match(cell) else ("A", "Y")


class ClockNetwork:
    def __init__(self, netlist, roots, registers, macros):
        self.root_nets = {}
        for domain, root in roots.items():
            net = netlist.root_net(domain, root)
            if net in self.root_nets:
                raise BreakdownError(f"--clock {domain} and --clock {self.root_nets[net]} start at the same net {net}")
            self.root_nets[net] = domain
        self.tree = {}
        self.depth = {}
        self.children = defaultdict(list)
        self.sinks = defaultdict(lambda: defaultdict(int))
        self.clocked = {}
        self.macro_pins = {}

        # walk each tree, stopping at nested roots
        for start, domain in self.root_nets.items():
            queue = deque([(start, None, 0)])
            while queue:
                net, parent, level = queue.popleft()
                owner = parent or domain
                if net in netlist.output_ports:
                    self.sinks[owner]["output ports"] += 1
                for instance, pin in netlist.loads.get(net, ()):
                    cell = netlist.cells[instance]
                    if instance in registers:
                        if pin == "CLK":
                            self.clocked[instance] = domain
                            self.sinks[owner]["registers"] += 1
                    elif cell in macros:
                        self.macro_pins[(instance, pin)] = domain
                        self.sinks[owner]["macro clock pins"] += 1
                    elif TREE_CELL.match(cell) and pin == through_pins(cell)[0] and instance not in self.tree:
                        self.tree[instance] = domain
                        self.depth[instance] = level + 1
                        if CLOCK_GATE.match(cell):
                            self.sinks[owner]["clock gates"] += 1
                        else:
                            self.children[owner].append(instance)
                        output = netlist.pins[instance].get(through_pins(cell)[1])
                        if output is not None and output not in self.root_nets:
                            queue.append((output, instance, level + 1))

    def levels(self, domain, power, netlist):
        cells = [name for name, owner in self.tree.items() if owner == domain]
        gates = [name for name in cells if CLOCK_GATE.match(netlist.cells[name])]
        buffers = [name for name in cells if name not in gates]
        # the trunk ends at the first buffer that drives more than one other
        trunk = []
        start = self.children[domain]
        while len(start) == 1 and self.children[start[0]]:
            trunk.append(start[0])
            start = self.children[start[0]]
        branches = [name for name in buffers if name not in trunk and self.children[name]]
        leaves = [name for name in buffers if name not in trunk and not self.children[name]]
        sinks = defaultdict(int)
        for owner in [domain] + cells:
            for kind, count in self.sinks.get(owner, {}).items():
                sinks[kind] += count
        rows = []
        for level, members in (("trunk", trunk), ("branches", branches), ("leaves", leaves), ("clock gates", gates)):
            rows.append({"level": level, "cells": len(members), "mw": sum(power[name] for name in members),
                         "names": sorted(members) if level in ("trunk", "clock gates") else None})
        return {"domain": domain, "rows": rows, "depth": max((self.depth[name] for name in buffers), default=0),
                "sinks": dict(sinks)}


def spread_domains(netlist, network, registers, combinational):
    reached = defaultdict(set)
    seeds = defaultdict(list)
    for name in registers:
        seeds[network.clocked.get(name, UNTRACED)].append(name)
    for domain, names in seeds.items():
        stack = [net for name in names for net in netlist.outputs.get(name, ())]
        seen = set()
        while stack:
            for instance, _ in netlist.loads.get(stack.pop(), ()):
                if instance in combinational and instance not in seen:
                    seen.add(instance)
                    reached[instance].add(domain)
                    stack.extend(netlist.outputs.get(instance, ()))
    return {name: (MIXED if len(reached[name]) > 1 else next(iter(reached[name]))) if reached[name] else UNCLOCKED
            for name in combinational}


# breakdown

def module_of(name, cell, group, macros):
    if "." in name:
        return name.split(".", 1)[0]
    if cell in macros:
        return name
    if PHYSICAL_CELL.match(cell):
        return "fillers and taps"
    for pattern, kind in FLAT_KINDS:
        if pattern.match(name):
            return kind
    return "other clock cells" if group == "clock" else "other cells"


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_[A-Za-z0-9_]*$", "", name))


def deviation(value, figure):
    if figure == 0:
        return 0.0 if abs(value) < 1e-9 else math.inf
    return (value - figure) / abs(figure)


def settle(checks):
    for entry in checks:
        if abs(entry["deviation"]) > TOLERANCE:
            raise BreakdownError(f"{entry['what']}: the breakdown gives {entry['breakdown_mw']:.6g} mW and the "
                                 f"sign-off {entry['signoff_mw']:.6g} mW, {100 * entry['deviation']:+.2f} % off")


def breakdown(folder, clocks, macro_mw, duty=None):
    folder = pathlib.Path(folder)
    top, figures, own_run = read_report(folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    group_of = read_groups(folder / "power" / "clocks.log")
    # the power check leaves the macros' Liberty beside its table, and only there do the pins have directions
    macro_pins = read_macro_pins(sorted((folder / "power").glob("macro*.lib")))
    duty_rows = read_duty(duty) if duty else None

    # macros and what counts on top of their liberty
    added = {}
    for cell, milliwatts in own_run.items():
        if cell in macro_mw:
            raise BreakdownError(f"--macro-mw {cell}: report.json already counts {cell} with its own run")
        added[cell] = (milliwatts, "own run")
    added.update((cell, (milliwatts, "macro_mw")) for cell, milliwatts in macro_mw.items())
    macros = set(added) | (set(macro_pins) & {row[0] for row in rows.values()})
    counts = defaultdict(int)
    liberty = defaultdict(float)
    for cell, *_, milliwatts in rows.values():
        if cell in macros:
            counts[cell] += 1
            liberty[cell] += milliwatts
    for cell, (_, source) in added.items():
        if not counts[cell]:
            where = "report.json" if source == "own run" else "--macro-mw"
            raise BreakdownError(f"{where} names {cell}, of which instances.tsv has no instance")
    power = {name: row[4] + (added[row[0]][0] if row[0] in added else 0.0) for name, row in rows.items()}
    group = {name: "macro" if row[0] in macros else group_of.get(name, "combinational") for name, row in rows.items()}
    if stray := sorted(set(group_of) - set(rows)):
        raise BreakdownError(f"clocks.log names {stray[0]}, which instances.tsv does not have")
    if unknown := sorted(macros - set(macro_pins)):
        raise BreakdownError(f"no macro Liberty in {folder / 'power'} has the pins of {unknown[0]}")

    # netlist against the table
    netlist = Netlist(folder / "layout" / "final.v", macro_pins)
    if top and netlist.name != top:
        raise BreakdownError(f"final.v holds {netlist.name}, but report.json is of {top}")
    if missing := sorted(set(netlist.cells) - set(rows)):
        raise BreakdownError(f"instances.tsv has no row for {missing[0]} of final.v")
    if unplaced := sorted(name for name in rows if name not in netlist.cells and power[name] != 0):
        raise BreakdownError(f"{unplaced[0]} of instances.tsv draws power but is not in final.v")

    total = figures["power"]
    checks = []

    def check(what, value, figure):
        checks.append({"what": what, "breakdown_mw": value, "signoff_mw": figure,
                       "deviation": deviation(value, figure)})

    # by group
    sums = {key: sum(power[name] for name in rows if group[name] == key) for key in GROUPS}
    sums.update((key, sum(row[index] for row in rows.values())) for index, key in enumerate(PARTS, 1))
    extras = sum(added[row[0]][0] for row in rows.values() if row[0] in added)
    for key in GROUPS + PARTS:
        check("macro power (Liberty, own runs and --macro-mw)" if key == "macro" else f"{key} power",
              sums[key], figures[key])
    check("clock + sequential + combinational + macro", sum(sums[key] for key in GROUPS), total)
    check("internal + switching + leakage + added to macros", sum(sums[key] for key in PARTS) + extras, total)
    by_group = [{"group": key, "mw": figures[key], "share": figures[key] / total} for key in GROUPS + PARTS]
    if extras:
        by_group.append({"group": "added to macros", "mw": extras, "share": extras / total})
    by_group.append({"group": "total", "mw": total, "share": 1.0})
    settle(checks)

    macro_rows = []
    for cell, count in counts.items():
        each, source = added.get(cell, (0.0, "liberty only"))
        mw = liberty[cell] + count * each
        macro_rows.append({"cell": cell, "count": count, "liberty_mw": liberty[cell], "added_each_mw": each,
                           "source": source, "mw": mw, "share": mw / total})
    macro_rows.sort(key=lambda row: (-row["mw"], row["cell"]))

    # by module and register group
    modules = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        entry = modules[module_of(name, row[0], group[name], macros)]
        entry[0] += 1
        entry[1] += power[name]
    by_module = sorted(({"module": module, "cells": cells, "mw": mw, "share": mw / total}
                        for module, (cells, mw) in modules.items()), key=lambda row: (-row["mw"], row["module"]))
    check("modules", sum(row["mw"] for row in by_module), total)

    registers = {name for name in rows if group[name] == "sequential"}
    flops = defaultdict(lambda: [0, 0.0])
    for name in registers:
        entry = flops[register_group(name)]
        entry[0] += 1
        entry[1] += power[name]
    by_register = sorted(({"register": register, "flops": count, "mw": mw, "uw_per_flop": 1e3 * mw / count,
                           "share": mw / total} for register, (count, mw) in flops.items()),
                         key=lambda row: (-row["mw"], row["register"]))
    check("register groups", sum(row["mw"] for row in by_register), figures["sequential"])

    # by clock domain
    registers &= set(netlist.cells)
    network = ClockNetwork(netlist, clocks, registers, macros)
    stray_clock = {name for name in netlist.cells if group[name] == "clock" and name not in network.tree}
    combinational = {name for name, cell in netlist.cells.items() if cell not in macros and name not in registers
                     and name not in network.tree and name not in stray_clock}
    domain_of = spread_domains(netlist, network, registers, combinational)
    domain_of.update(network.tree)
    domain_of.update(dict.fromkeys(stray_clock, UNTRACED))
    domain_of.update((name, network.clocked.get(name, UNTRACED)) for name in registers)
    columns = ("clock", "sequential", "combinational")
    domains = {domain: dict.fromkeys(columns, 0.0) for domain in list(clocks) + [MIXED, UNCLOCKED, UNTRACED]}
    for name, domain in domain_of.items():
        if group[name] != "macro":
            domains[domain][group[name]] += power[name]
    by_domain = []
    for domain, split in domains.items():
        mw = sum(split.values())
        if domain in clocks or mw:
            by_domain.append({"domain": domain, "clock_mw": split["clock"], "sequential_mw": split["sequential"],
                              "combinational_mw": split["combinational"], "mw": mw, "share": mw / total,
                              "registers": sum(1 for name in registers if domain_of[name] == domain)
                              if domain not in (MIXED, UNCLOCKED) else None})
    for row in macro_rows:
        clocked_by = sorted({domain for (instance, _), domain in network.macro_pins.items()
                             if netlist.cells[instance] == row["cell"]})
        by_domain.append({"domain": f"{row['cell']} x{row['count']}", "macro_mw": row["mw"], "mw": row["mw"],
                          "share": row["share"], "clocked_by": clocked_by})
    for key in columns:
        check(f"{key} power by domain", sum(row.get(f"{key}_mw", 0.0) for row in by_domain), figures[key])
    check("domains", sum(row["mw"] for row in by_domain), total)

    trees = [network.levels(domain, power, netlist) for domain in clocks]
    for tree in trees:
        for row in tree["rows"]:
            row["share"] = row["mw"] / total

    settle(checks)

    return {"level": netlist.name, "folder": str(folder), "clocks": clocks, "macro_mw": macro_mw,
            "by_group": by_group, "macros": macro_rows, "by_module": by_module, "by_register": by_register,
            "by_domain": by_domain, "clock_trees": trees, "duty": duty_rows, "checks": checks}


# tables

def as_mw(value):
    return f"{value:.4f}"


def as_percent(value):
    return f"{100 * value:.2f} %"


def table(title, headers, rows, numeric, literal=(0,)):
    return {"title": title, "headers": headers, "rows": rows, "numeric": set(numeric), "literal": set(literal)}


def tables(result):
    found = [table("By group", ["group", "mW", "share"],
                   [[row["group"], as_mw(row["mw"]), as_percent(row["share"])] for row in result["by_group"]],
                   (1, 2), ())]
    if result["macros"]:
        found.append(table("Macros", ["cell", "count", "Liberty mW", "added mW each", "added by", "mW", "share"],
                           [[row["cell"], str(row["count"]), as_mw(row["liberty_mw"]),
                             as_mw(row["added_each_mw"]), row["source"], as_mw(row["mw"]),
                             as_percent(row["share"])] for row in result["macros"]], (1, 2, 3, 5, 6)))
    found.append(table("By module", ["module", "cells", "mW", "share"],
                       [[row["module"], str(row["cells"]), as_mw(row["mw"]), as_percent(row["share"])]
                        for row in result["by_module"]], (1, 2, 3)))
    found.append(table("By register group", ["register group", "flops", "mW", "uW per flop", "share"],
                       [[row["register"], str(row["flops"]), as_mw(row["mw"]), f"{row['uw_per_flop']:.3f}",
                         as_percent(row["share"])] for row in result["by_register"]], (1, 2, 3, 4)))
    keys = ("clock_mw", "sequential_mw", "combinational_mw", "macro_mw")
    found.append(table("By clock domain", ["domain", "registers", "clock tree mW", "sequential mW",
                                           "combinational mW", "macro mW", "mW", "share", "clocked by"],
                       [[row["domain"], "" if row.get("registers") is None else str(row["registers"]),
                         *(as_mw(row[key]) if key in row else "" for key in keys),
                         as_mw(row["mw"]), as_percent(row["share"]), ", ".join(row.get("clocked_by", []))]
                        for row in result["by_domain"]], range(1, 8), (0, 8)))
    for tree in result["clock_trees"]:
        sinks = ", ".join(f"{kind} {count}" for kind, count in sorted(tree["sinks"].items())) or "none"
        found.append(table(f"Clock tree of {tree['domain']}, buffer depth {tree['depth']}; sinks: {sinks}",
                           ["level", "cells", "mW", "share", "cells by name"],
                           [[row["level"], str(row["cells"]), as_mw(row["mw"]), as_percent(row["share"]),
                             ", ".join(row["names"] or [])] for row in tree["rows"]], (1, 2, 3), (4,)))
    if result["duty"]:
        found.append(table("Duty", ["instance", "group", "count", "edges", "duty"],
                           [[row["instance"], row["group"], str(row["count"]), str(row["edges"]),
                             "-" if row["duty"] is None else f"{row['duty']:.4f}"] for row in result["duty"]],
                           (2, 3, 4), (0, 1)))
    found.append(table("Checks against the sign-off figures", ["sum", "breakdown mW", "sign-off mW", "difference"],
                       [[row["what"], as_mw(row["breakdown_mw"]), as_mw(row["signoff_mw"]),
                         f"{round(100 * row['deviation'], 3) + 0.0:+.3f} %"] for row in result["checks"]],
                       (1, 2, 3), ()))
    return found


def render(result, rst=False):
    def literal(value):
        # names in backquotes, so that a trailing underscore is not taken for a link
        return ", ".join(name if " " in name else f"``{name}``" for name in value.split(", ")) if value else value

    title = f"Power of {result['level']}"
    lines = [title, "=" * len(title), "", f"From {result['folder']}.", ""]
    for found in tables(result):
        rows = [[literal(value) if rst and column in found["literal"] else value for column, value in enumerate(row)]
                for row in found["rows"]]
        used = [column for column in range(len(found["headers"])) if column == 0 or any(row[column] for row in rows)]
        headers = [found["headers"][column] for column in used]
        rows = [[row[column] for column in used] for row in rows]
        right = [column in found["numeric"] for column in used]
        widths = [max(len(value) for value in [header] + [row[index] for row in rows])
                  for index, header in enumerate(headers)]
        rule = "  ".join("=" * width for width in widths)

        def line(values, align):
            return "  ".join(value.rjust(width) if align and right[index] else value.ljust(width)
                             for index, (value, width) in enumerate(zip(values, widths))).rstrip()

        lines += [found["title"], "-" * len(found["title"]), "", rule, line(headers, False), rule]
        lines += [line(row, True) for row in rows]
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off run folder of one level")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=ROOT",
                        help="clock domain and its root: an input port, or INSTANCE/PIN of a clock gate's output")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW",
                        help="power that the limits add to each instance of a macro")
    parser.add_argument("--duty", metavar="LOG", help="simulation log with DUTY lines")
    parser.add_argument("--out", metavar="FILE", help="breakdown as JSON")
    parser.add_argument("--rst", metavar="FILE", help="tables as reStructuredText")
    args = parser.parse_args()

    try:
        clocks = assignments(args.clock, "--clock", False)
        macro_mw = assignments(args.macro_mw, "--macro-mw", True)
        result = breakdown(args.folder, clocks, macro_mw, args.duty)
        report = render(result)
        try:
            if args.out:
                pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
            if args.rst:
                pathlib.Path(args.rst).write_text(render(result, rst=True))
        except OSError as error:
            raise BreakdownError(f"cannot write {error.filename}: {error.strerror}")
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
