#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist, count their flops and inversions, and fail on unchained flops."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")

SCAN_FLOP = re.compile(r"^SDFH")
SHOWN = 5
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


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
        for cell, instance, pins in instances:
            if SCAN_FLOP.match(cell):
                self.gates[instance] = ("flop", pins["QN"][0] if pins.get("QN") else None)
                self.add_load(pins["SI"], instance, "SI")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "buffer" if BUFFER.match(cell) else "inverter"
                self.gates[instance] = (kind, pins["Y"][0] if pins.get("Y") else None)
                self.add_load(pins["A"], instance, "A")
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

    def unchained(self):
        """The scan flops, in netlist order, that no traced chain passed through."""
        return [instance for instance, (kind, _) in self.gates.items()
                if kind == "flop" and instance not in self.passed]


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
