#!/usr/bin/env python3
"""Print the spare cells of a routed level and hold them to the spare-cell targets."""
import argparse
import collections
import fnmatch
import os
import re
import sys

from check_floorplan import KIT_LEFS, Layout, read_lef

SHARE = 0.01
REACH_UM = 30.0
# a full cluster holds at least one of each kind; the multiplexer is the AOI22 form
GATE_SET = ["INV", "BUF", "NAND2", "NAND3", "NOR2", "NOR3", "AOI21", "OAI21", "XOR2", "AOI22", "TIEHI", "TIELO"]
FLAVOUR = "_ASAP7_75t_SRAM"
FLOP = "DFFHQN"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
# the richer clusters at the top: the registers they cover, and what they hold together at least
RICH = {
    "wbo_top": {"registers": ["u_apb.*", "u_status.*", "u_rsp_in.*"], "flops": {"pclk": 3, "clk_link": 2},
                "gate_sets": 2},
}


def kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+\w*|xp\d+)$", "", base)


def clock_roots(layout, sizes):
    """The root of every net that a chain of clock buffers, inverters and gates drives, by its driver's input."""
    driver = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif pin in ("Y", "GCLK", "L", "H"):
                driver[net] = (inst, pin)
    inputs = collections.defaultdict(dict)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            inputs[inst][pin] = net

    def root(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return net
        inst, pin = source
        if inst == "PIN":
            return net
        master = layout.components.get(inst, ("", None))[0]
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            return root(inputs[inst].get("A", net), depth + 1)
        if master.startswith("ICG") and not inst.startswith("u_clocks."):
            return root(inputs[inst].get("CLK", net), depth + 1)
        return net
    return root, inputs


def divider_domain(net, layout, inputs):
    for inst, pin in layout.nets.get(net, []):
        if pin == "GCLK" and inst.startswith("u_clocks."):
            return "clk_trk" if "trk" in inst else "clk_slc"
    return net


def centre(layout, sizes, name):
    master, place = layout.components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return place[0] + width / 2, place[1] + height / 2


def inventory(args):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sizes, _ = read_lef(args.lef or [os.path.join(kit, path) for path in KIT_LEFS])
    layout = Layout(args.def_file)
    design = args.design
    failed = []

    def item(name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            failed.append(name)

    cells = {name: master for name, (master, place) in layout.components.items()
             if place and master in sizes and not master.startswith(PHYSICAL)}
    unsized = sorted({master for master, place in layout.components.values() if master not in sizes})
    macros = {master for master in unsized if master.startswith(("wbo_part", "fakeram"))}
    unknown = [master for master in unsized if master not in macros]
    item("cells known", not unknown, f"{len(cells)} standard cells" + (f"; no size for {', '.join(unknown[:3])}" if unknown else ""))

    clusters = collections.defaultdict(list)
    for name, master in cells.items():
        match = re.match(r"spare_c(\d+)_", name)
        if match:
            clusters[int(match.group(1))].append(name)
    spares = sum(len(members) for members in clusters.values())
    item("spares present", spares > 0, f"{spares} spare cells in {len(clusters)} clusters")
    if not spares:
        return failed

    wrong_flavour = [name for members in clusters.values() for name in members if not cells[name].endswith(FLAVOUR)]
    item("spare flavour", not wrong_flavour, f"every spare in {FLAVOUR[1:]}" if not wrong_flavour else
         f"{len(wrong_flavour)} spares in another flavour, such as {wrong_flavour[0]}")
    logic = len(cells)
    item("spare share", spares >= SHARE * logic, f"{spares} of {logic} standard cells, {100.0 * spares / logic:.2f}%, "
         f"at least {SHARE:.0%}")

    by_kind = collections.Counter(kind(cells[name]) for members in clusters.values() for name in members)
    print("spares by kind: " + ", ".join(f"{k} {n}" for k, n in sorted(by_kind.items())))

    root, inputs = clock_roots(layout, sizes)
    summary = {}
    print(f"{'cluster':>7} {'x um':>7} {'y um':>7} {'cells':>5}  flops by clock   gate set  tie inputs")
    for index in sorted(clusters):
        members = clusters[index]
        points = [centre(layout, sizes, name) for name in members]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        kinds = collections.Counter(kind(cells[name]) for name in members)
        flops = collections.Counter()
        for name in members:
            if kind(cells[name]) == FLOP:
                clock = inputs[name].get("CLK")
                domain = divider_domain(root(clock), layout, inputs) if clock else "none"
                flops[domain] += 1
        sets = min(kinds.get(k, 0) for k in GATE_SET)
        tied = all(net and "spare_c" in net for name in members for pin, net in inputs[name].items()
                   if pin not in ("CLK", "QN", "Y", "L", "H", "CON", "SN"))
        summary[index] = {"x": x, "y": y, "kinds": kinds, "flops": flops, "sets": sets, "full": sets >= 1}
        flop_text = " ".join(f"{d} {n}" for d, n in sorted(flops.items())) or "-"
        print(f"{index:7d} {x:7.1f} {y:7.1f} {len(members):5d}  {flop_text:16s} x{sets:<7d} {'yes' if tied else 'NO'}")
        if not tied:
            failed.append(f"cluster {index} tie")
    partial = [index for index, entry in summary.items() if not entry["full"]]
    item("full clusters", len(partial) < len(summary),
         f"{len(summary) - len(partial)} of {len(summary)} hold the whole gate set"
         + (f"; missing in {', '.join(map(str, partial[:5]))}" if partial else ""))
    spread = [index for index, entry in summary.items() if len(entry["flops"]) > 2]
    item("flop domains", not spread, "at most two clock domains in each cluster"
         + (f"; more in {spread}" if spread else ""))

    full = [(entry["x"], entry["y"]) for entry in summary.values() if entry["full"]]
    worst, worst_name = 0.0, None
    for name in cells:
        if name.startswith("spare_"):
            continue
        cx, cy = centre(layout, sizes, name)
        distance = min(abs(cx - x) + abs(cy - y) for x, y in full) if full else float("inf")
        if distance > worst:
            worst, worst_name = distance, name
    item("reach", worst <= REACH_UM, f"farthest standard cell {worst_name} is {worst:.1f} um from a full cluster, "
         f"at most {REACH_UM:.0f} um")

    rich = RICH.get(design)
    if rich:
        registers = [name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in rich["registers"])
                     and cells[name].startswith(("SDF", "DFF"))]
        covering = set()
        for name in registers:
            rx, ry = centre(layout, sizes, name)
            for index, entry in summary.items():
                if entry["full"] and abs(rx - entry["x"]) + abs(ry - entry["y"]) <= REACH_UM:
                    covering.add(index)
        flops = collections.Counter()
        sets = 0
        for index in covering:
            flops.update(summary[index]["flops"])
            sets += summary[index]["sets"]
        enough = registers and all(flops.get(domain, 0) >= count for domain, count in rich["flops"].items()) \
            and sets >= rich["gate_sets"]
        item("rich clusters", bool(enough),
             f"{len(covering)} clusters cover {len(registers)} registers of {', '.join(rich['registers'])}: flops "
             + ", ".join(f"{d} {flops.get(d, 0)} (at least {n})" for d, n in rich["flops"].items())
             + f", gate sets {sets} (at least {rich['gate_sets']})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--design", required=True, choices=["wbo_part", "wbo_top"])
    parser.add_argument("--lef", action="append", help="cell LEFs in place of the kit's")
    args = parser.parse_args()
    failed = inventory(args)
    print(f"SPARES {'FAIL' if failed else 'PASS'}" + (f": {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
