#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist, count their flops and inversions, and fail on unchained flops.
With --hops, also count each chain's hops between clock branches."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")

SCAN_FLOP = re.compile(r"^SDFH")
SHOWN = 5
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
HOP_KINDS = ("same", "free_to_gated", "gated_to_free", "gate_to_gate", "across_roots")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif word is not None:
            yield "id", word
        elif number is not None:
            yield "num", number
        else:
            yield "mark", mark


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise NetlistError(f"expected {value!r} at token {self.at}, found {text!r}")
        self.at += 1
        return text

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bit(self):
        """One net bit: a name with an optional index, or a constant."""
        kind, text = self.peek()
        self.take()
        if kind == "num":
            return "const:" + text
        if self.peek() == ("mark", "["):
            self.take("[")
            index = self.take()
            if self.peek() == ("mark", ":"):
                raise NetlistError(f"part select of {text} in a connection")
            self.take("]")
            return f"{text}[{index}]"
        return text

    def expression(self):
        """A connection, as a list of bits, most significant first."""
        if self.peek() == ("mark", ")"):
            return []
        if self.peek() == ("mark", "{"):
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        return [self.bit()]

    def module(self):
        """The first module: its ports with their widths, and its instances."""
        while self.take() != "module":
            pass
        name = self.take()
        self.skip_statement()
        ports = {}
        instances = []
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return name, ports, instances
            if keyword in ("input", "output", "inout", "wire"):
                low = high = None
                if self.peek() == ("mark", "["):
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                if keyword != "wire":
                    for port in names:
                        ports[port] = (keyword, high, low)
                continue
            if keyword == "assign":
                raise NetlistError("assign statements are not traced")
            cell = keyword
            if self.peek() == ("mark", "#"):
                raise NetlistError(f"parameters on {cell} are not traced")
            instance = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ("mark", ")"):
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
                if self.peek() == ("mark", ","):
                    self.take(",")
            self.take(")")
            self.take(";")
            instances.append((cell, instance, pins))


def pin_bits(pins, pin):
    """Map the bits of a bus pin to nets, index 0 being the last bit of the connection."""
    bits = pins.get(pin, [])
    return {len(bits) - 1 - i: net for i, net in enumerate(bits)}


# a chain runs from a flop's QN through buffers and inverters to the next SI, and a partition instance at the
# top adds its own chain as traced in its netlist
class Design:
    def __init__(self, path, part_chains=None, part_module="wbo_part"):
        with open(path) as handle:
            self.name, self.ports, instances = Parser(handle.read()).module()
        self.part_chains = part_chains or {}
        self.loads = {}
        self.gates = {}
        self.passed = set()
        self.sequences = {}
        self.clocks = {}
        self.drivers = {}
        self.branches = {}
        for cell, instance, pins in instances:
            if SCAN_FLOP.match(cell):
                self.gates[instance] = ("flop", pins["QN"][0] if pins.get("QN") else None)
                self.add_load(pins["SI"], instance, "SI")
                self.clocks[instance] = pins.get("CLK", [None])[0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "buffer" if BUFFER.match(cell) else "inverter"
                self.gates[instance] = (kind, pins["Y"][0] if pins.get("Y") else None)
                self.add_load(pins["A"], instance, "A")
                if pins.get("Y"):
                    self.drivers[pins["Y"][0]] = ("buffer", instance, pins["A"][0])
            elif CLOCK_GATE.match(cell):
                if pins.get("GCLK"):
                    self.drivers[pins["GCLK"][0]] = ("gate", instance, pins.get("CLK", [None])[0])
            elif cell == part_module:
                outputs = pin_bits(pins, "scan_out")
                for index, net in pin_bits(pins, "scan_in").items():
                    self.gates[(instance, index)] = ("part", outputs.get(index))
                    self.add_load([net], (instance, index), "scan_in")
        self.outputs = {}
        direction, high, low = self.ports["scan_out"]
        for index in range(low, high + 1):
            self.outputs[f"scan_out[{index}]"] = index

    def add_load(self, bits, instance, pin):
        if len(bits) != 1:
            raise NetlistError(f"{instance} pin {pin} is not one bit")
        self.loads.setdefault(bits[0], []).append((instance, pin))

    def next_stage(self, net):
        """The one scan element or output that a net reaches through buffers and inverters, and the number of
        inverters on the way."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop(0)
            if current in self.outputs:
                found.append((("port", self.outputs[current]), inversions))
            for instance, pin in self.loads.get(current, []):
                kind, output = self.gates[instance]
                if kind in ("flop", "part"):
                    found.append((instance, inversions))
                elif output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (kind == "inverter")))
        if len(found) != 1:
            names = ", ".join(str(target) for target, _ in found) or "nothing"
            raise NetlistError(f"net {net} reaches {names}")
        return found[0]

    def trace(self, index):
        """Flops and inversions from scan_in[index] to scan_out[index]."""
        net = f"scan_in[{index}]"
        flops = inversions = 0
        visited = set()
        sequence = self.sequences[index] = []
        while True:
            target, path_inversions = self.next_stage(net)
            inversions += path_inversions
            if target[0] == "port":
                if target[1] != index:
                    raise NetlistError(f"scan_in[{index}] ends at scan_out[{target[1]}]")
                return flops, inversions
            if target in visited:
                raise NetlistError(f"scan_in[{index}] loops at {target}")
            visited.add(target)
            sequence.append(target)
            self.passed.add(target)
            kind, output = self.gates[target]
            if kind == "flop":
                flops += 1
                inversions += 1
            else:
                length, part_inversions = self.part_chains[target[1]]
                flops += length
                inversions += part_inversions
            if output is None:
                raise NetlistError(f"scan_in[{index}] stops at {target}")
            net = output

    def chains(self):
        direction, high, low = self.ports["scan_in"]
        return {index: self.trace(index) for index in range(low, high + 1)}

    def branch(self, flop):
        return self.clock_branch(self.clocks[flop], flop)

    def clock_branch(self, net, user):
        """The clock branch of a clock net, as (root input, clock gate or None): the nearest gate that the net
        comes through, else the free branch of the input that it comes from."""
        passed = []
        while net not in self.branches:
            if net is None or net in passed:
                raise NetlistError(f"the clock of {user} comes from no input or clock gate ({net})")
            passed.append(net)
            if net not in self.drivers:
                if self.ports.get(net, ("",))[0] != "input":
                    raise NetlistError(f"the clock of {user} comes from no input or clock gate ({net})")
                branch = (net, None)
                break
            kind, instance, source = self.drivers[net]
            if kind == "gate":
                branch = (self.clock_branch(source, instance)[0], instance)
                break
            net = source
        else:
            branch = self.branches[net]
        for each in passed:
            self.branches[each] = branch
        return branch

    def hops(self, index):
        """The hops of a chain between its own flops, by kind, and its clock branches with the number of runs of
        consecutive flops that each forms."""
        counts = dict.fromkeys(HOP_KINDS, 0)
        counts["flops"] = 0
        runs = {}
        previous = None
        for target in self.sequences[index]:
            if self.gates[target][0] != "flop":
                previous = None
                continue
            counts["flops"] += 1
            branch = self.branch(target)
            if previous is None or branch != previous:
                runs[branch] = runs.get(branch, 0) + 1
            if previous is not None:
                counts[hop_kind(previous, branch)] += 1
            previous = branch
        return counts, runs

    def unchained(self):
        """The scan flops, in netlist order, that no traced chain passed through."""
        return [instance for instance, (kind, _) in self.gates.items()
                if kind == "flop" and instance not in self.passed]


def hop_kind(launch, capture):
    if launch == capture:
        return "same"
    if launch[0] != capture[0]:
        return "across_roots"
    if launch[1] is None:
        return "free_to_gated"
    if capture[1] is None:
        return "gated_to_free"
    return "gate_to_gate"


def branch_name(branch):
    root, gate = branch
    return gate if gate is not None else f"free {root}"


def hop_table(design, chains):
    """One line per chain with flops of its own: flops, branches, runs and the hops of each kind, then the total."""
    header = ["chain", "flops", "branches", "runs"] + list(HOP_KINDS)
    rows = []
    total = [0] * (len(header) - 1)
    for index in sorted(chains):
        counts, runs = design.hops(index)
        if not runs:
            continue
        row = [counts["flops"], len(runs), sum(runs.values())] + [counts[kind] for kind in HOP_KINDS]
        total = [a + b for a, b in zip(total, row)]
        rows.append([str(index)] + [str(value) for value in row])
    rows.append(["total"] + [str(value) for value in total])
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    return "\n".join(" ".join(text.rjust(width) for text, width in zip(line, widths)) for line in [header] + rows)


def split_branches(design, chains):
    """A message for each chain in which a clock branch's flops are not consecutive."""
    messages = []
    for index in sorted(chains):
        _, runs = design.hops(index)
        split = sorted((branch_name(branch), count) for branch, count in runs.items() if count > 1)
        if split:
            shown = ", ".join(f"{name} in {count} runs" for name, count in split[:SHOWN])
            messages.append(f"scan_in[{index}]: {len(split)} clock branches split: {shown}"
                            + (", ..." if len(split) > SHOWN else ""))
    return messages


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                index, flops, inversions = map(int, line.split())
                chains[index] = (flops, inversions)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--part", help="chains of the partition netlist, as this script writes them")
    parser.add_argument("-o", "--output", help="chain file (default: standard output)")
    parser.add_argument("--hops", metavar="FILE", help="write each chain's hops between clock branches to FILE")
    parser.add_argument("--grouped", action="store_true",
                        help="fail unless the flops of each clock branch are consecutive in every chain")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, read_chains(args.part) if args.part else None)
        chains = design.chains()
    except (NetlistError, KeyError) as error:
        print(f"scan_chains: {args.netlist}: {error}", file=sys.stderr)
        return 1
    stray = design.unchained()
    if stray:
        shown = ", ".join(stray[:SHOWN]) + (", ..." if len(stray) > SHOWN else "")
        plural = "s" if len(stray) > 1 else ""
        print(f"scan_chains: {args.netlist}: {len(stray)} scan flop{plural} on no chain: {shown}", file=sys.stderr)
        return 1
    if args.hops or args.grouped:
        try:
            table = hop_table(design, chains)
            split = split_branches(design, chains) if args.grouped else []
        except NetlistError as error:
            print(f"scan_chains: {args.netlist}: {error}", file=sys.stderr)
            return 1
        if args.hops:
            with open(args.hops, "w") as handle:
                handle.write(table + "\n")
        if split:
            for message in split:
                print(f"scan_chains: {args.netlist}: {message}", file=sys.stderr)
            return 1

    lines = [f"{index} {flops} {inversions}" for index, (flops, inversions) in sorted(chains.items())]
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    longest = max(flops for flops, _ in chains.values())
    print(f"scan_chains: {design.name}: {len(chains)} chains, {sum(f for f, _ in chains.values())} flops, "
          f"longest {longest}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
