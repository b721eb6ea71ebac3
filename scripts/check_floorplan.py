#!/usr/bin/env python3
"""Hold a placed partition and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.04
MARGIN_UM = 1.08
MIDDLE_TOLERANCE_UM = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_LAYER = "M6"
CHAINS = 4
SLVT_SHARE = 0.25
NORTH = ["slc_*", "clk_slc_out"]
SOUTH_MIDDLE = "clk_link"
NORTH_MIDDLE = "clk_slc_out"
SYNC_FIRST = ["*sync*.stage[[]0[]]*"]
LIMITS = "signoff/wbo_part.limits.toml"
KIT_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            "lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


class Layout:
    def __init__(self, path):
        self.components, self.pins, self.nets = {}, {}, {}
        self.rows, self.special_layers = [], set()
        section, body = None, []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = numbers
            elif words[0] == "ROW":
                self.rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section, body = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                getattr(self, "_" + section.lower())(statements(body))
                section = None
            elif section:
                body.append(line)
        self.die = [value / self.dbu for value in self.die]

    def _components(self, entries):
        for entry in entries:
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None
            self.components[words[1].replace("\\", "")] = (words[2], location)

    def _pins(self, entries):
        for entry in entries:
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None
            self.pins[name] = (layer.group(1) if layer else None, location)

    def _nets(self, entries):
        for entry in entries:
            name = entry.split()[1]
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]

    def _specialnets(self, entries):
        for entry in entries:
            self.special_layers |= set(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d+)", entry))


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good


def check_area(layout, sizes, report):
    x0, y0, x1, y1 = layout.die
    rows_x = [float(row[3]) / layout.dbu for row in layout.rows]
    rows_y = [float(row[4]) / layout.dbu for row in layout.rows]
    row_width = max(float(row[7]) * float(row[11]) / layout.dbu for row in layout.rows)
    row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]
    core = (min(rows_x), min(rows_y), min(rows_x) + row_width, max(rows_y) + row_height)
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values() if master in sizes)
    missing = sorted({master for master, _ in layout.components.values() if master not in sizes})
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and not missing,
                f"{utilization:.1%} of the core, target {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}"
                + (f"; no size for {', '.join(missing[:3])}" if missing else ""))

    cells = [master for master, _ in layout.components.values() if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(master.endswith("_SL") for master in cells)
    report.item("slvt share", slvt <= SLVT_SHARE * len(cells), f"{slvt} of {len(cells)} cells, at most {SLVT_SHARE:.0%}")

    margins = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    outside = [name for name, (master, place) in layout.components.items()
               if place and not (core[0] - 1e-6 <= place[0] and place[0] + sizes.get(master, (0, 0))[0] <= core[2] + 1e-6
                                 and core[1] - 1e-6 <= place[1] and place[1] + sizes.get(master, (0, 0))[1] <= core[3] + 1e-6)]
    unplaced = [name for name, (_, place) in layout.components.items() if place is None]
    report.item("keep-out", min(margins) >= MARGIN_UM - 1e-6 and not outside and not unplaced,
                f"core margin {min(margins):.2f} um (at least {MARGIN_UM}), {len(outside)} cells in it, {len(unplaced)} unplaced"
                + (f" ({', '.join(outside[:3])})" if outside else ""))


def bus_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


def check_pins(layout, report):
    x0, y0, x1, y1 = layout.die
    wrong, order = [], []
    for name, (_, place) in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        north = any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH)
        edge = y1 if north else y0
        if place is None or abs(place[1] - edge) > 0.1:
            wrong.append(name)
    report.item("pin sides", not wrong, f"{len(wrong)} pins off their edge (slice port north, the rest south)"
                + (f": {', '.join(wrong[:4])}" if wrong else ""))

    buses = {}
    for name, (_, place) in layout.pins.items():
        if place and any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH):
            bus, bit = bus_key(name)
            buses.setdefault(bus, []).append((bit, place[0]))
    for bus, bits in buses.items():
        xs = [x for _, x in sorted(bits)]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            order.append(bus)
    report.item("pin order", not order, "north buses run west to east in bit order"
                + (f", except {', '.join(sorted(order))}" if order else ""))

    middle = (x0 + x1) / 2
    for name in (SOUTH_MIDDLE, NORTH_MIDDLE):
        place = layout.pins.get(name, (None, None))[1]
        good = place is not None and abs(place[0] - middle) <= MIDDLE_TOLERANCE_UM
        report.item(f"{name} place", good, f"{'x %.2f' % place[0] if place else 'missing'}, middle {middle:.2f} um")


def check_layers(layout, flow_script, report):
    used = {layer for layer, _ in layout.pins.values() if layer} | layout.special_layers
    report.item("layers", used <= set(LAYERS), f"pins and grid on {', '.join(sorted(used))}, allowed M1 to M6")
    supply = {layout.pins[name][0] for name in ("VDD", "VSS") if name in layout.pins}
    report.item("supply pins", supply == {SUPPLY_LAYER}, f"VDD and VSS pins on {', '.join(sorted(supply)) or 'nothing'}")
    text = open(flow_script).read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)(?:\s+-clock\s+(\S+)-(\S+))?", text)
    good = bool(ranges) and all(layer in LAYERS for found in ranges for layer in found if layer)
    report.item("routing layers", good, f"{flow_script} sets {ranges or 'no layers'}")


def expected_period_ps(limits):
    """The functional clk_link period of the specification's limits, in ps."""
    with open(limits, "rb") as handle:
        clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
    found = [clock["period_ns"] for clock in clocks if clock.get("name") == "clk_link" and "func" in clock.get("modes", [])]
    if len(found) != 1:
        raise SystemExit(f"{limits}: expected one functional clk_link period, found {len(found)}")
    return round(found[0] * 1000.0, 3)


def check_clocks(sdc, limits, layout, report):
    text = open(sdc).read()
    variables = dict(re.findall(r"^set (\w+) (\S+)$", text, re.M))
    periods = {}
    for period, name in re.findall(r"create_clock -name \S+ -period (\S+) \[get_ports (\S+)\]", text):
        try:
            periods[name] = float(variables.get(period.lstrip("$"), period) if period.startswith("$") else period)
        except ValueError:
            periods[name] = None
    expected = expected_period_ps(limits)
    report.item("clk_link period", periods.get("clk_link") == expected,
                f"{periods.get('clk_link')} ps, the specification's limits give {expected} ps")
    for name, edges in (("clk_trk", "1 2 5"), ("clk_slc", "1 2 9")):
        found = re.search(rf"create_generated_clock -name {name} .*-edges \{{{edges}\}} \[get_pins (\S+)/GCLK\]", text)
        inst = variables.get(found.group(1).lstrip("$"), found.group(1)) if found else None
        master = layout.components.get(inst, (None,))[0] if inst else None
        report.item(f"{name} source", bool(master and master.startswith("ICG")),
                    f"edges {{{edges}}} on {inst}/GCLK ({master or 'not in the layout'})")
    report.item("clk_slc_out", re.search(r"create_generated_clock -name clk_slc_out .*\[get_ports clk_slc_out\]", text) is not None,
                "forwarded clock on its port")


def check_chains(layout, outputs, report):
    driver, reader = {}, {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            master = layout.components.get(inst, (None,))[0]
            if inst == "PIN" or master is None:
                continue
            (driver if pin in outputs.get(master, ()) else reader)[(inst, pin)] = net
    sources = {}
    for (inst, pin), net in driver.items():
        sources[net] = (inst, pin)
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    # spare flops stay off the chains by design, and are counted apart
    plain = [name for name, (master, _) in layout.components.items()
             if master.startswith(("DFF", "SDFL")) and not name.startswith("spare_")]
    spares = sum(1 for name, (master, _) in layout.components.items() if master.startswith("DFF") and name.startswith("spare_"))

    # repair may have put buffers and inverter pairs between a flop and the next one's scan input
    def reach(net, seen):
        found = []
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, ("",))[0]
            if inst in flops and pin == "SI" or inst == "PIN":
                found.append((inst, pin))
            elif master.startswith(("BUF", "INV")) and pin == "A" and (inst, "Y") in driver and inst not in seen:
                seen.add(inst)
                found += reach(driver[(inst, "Y")], seen)
        return found

    counts, problems, stitched = [], [], set()
    for c in range(CHAINS):
        net = f"scan_in[{c}]"
        chain = []
        while True:
            following = [inst for inst, pin in reach(net, set()) if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in stitched:
                problems.append(f"chain {c} loops at {flop}")
                break
            chain.append(flop)
            stitched.add(flop)
            net = driver.get((flop, "QN"))
            if net is None:
                break
        if not net or ("PIN", f"scan_out[{c}]") not in reach(net, set()):
            problems.append(f"chain {c} does not reach scan_out[{c}]")
        if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in SYNC_FIRST):
            problems.append(f"chain {c} ends on a synchroniser's first stage {chain[-1]}")
        counts.append(len(chain))
    loose = len(flops - stitched)
    balanced = max(counts) - min(counts) <= 1 if counts else False
    report.item("scan chains", not problems and not loose and not plain and balanced,
                f"{CHAINS} chains of {', '.join(map(str, counts))} flops, {loose} scan flops and {len(plain)} plain flops outside"
                + (f", {spares} spare flops off the chains" if spares else "")
                + (f"; {'; '.join(problems)}" if problems else ""))

    def root(net, depth=0):
        if depth > 64 or net not in sources:
            return net
        inst, _ = sources[net]
        master = layout.components[inst][0]
        for pin in ("A", "CLK"):
            if (inst, pin) in reader and (master.startswith(("BUF", "INV", "ICG"))):
                return root(reader[(inst, pin)], depth + 1)
        return f"{inst} ({master})"

    roots = {}
    for flop in flops:
        net = reader.get((flop, "CLK"))
        roots.setdefault(root(net) if net else "none", []).append(flop)
    report.item("scan clocks", set(roots) == {"clk_link"},
                "every scan flop is clocked from " + ", ".join(f"{name} ({len(members)})" for name, members in sorted(roots.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout")
    parser.add_argument("--sdc", default="constraints/wbo_part.func.sdc")
    parser.add_argument("--flow", default="flow/wbo_part/floorplan.tcl")
    parser.add_argument("--limits", default=LIMITS, help="the specification's limits, which give the clk_link period")
    parser.add_argument("--lef", action="append", help="cell LEF files (default: the kit's)")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sizes, outputs = read_lef(args.lef or [os.path.join(kit, path) for path in KIT_LEFS])
    layout = Layout(args.def_file)
    report = Report()
    check_area(layout, sizes, report)
    check_pins(layout, report)
    check_layers(layout, args.flow, report)
    check_clocks(args.sdc, args.limits, layout, report)
    check_chains(layout, outputs, report)
    print(f"{'FAIL' if report.failed else 'PASS'} {args.def_file}: {report.failed} of the checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
