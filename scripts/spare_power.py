#!/usr/bin/env python3
"""The power of a level's spare cells and of the clock buffers that drive only spares, from a sign-off run."""
import argparse
import sys
from pathlib import Path

from check_floorplan import Layout
from power_breakdown import BreakdownError, read_instances

CLOCK_BUFFERS = ("BUF", "CKBUF", "INV", "CKINV")


def spare_power(folder, def_path):
    rows = read_instances(Path(folder) / "power" / "instances.tsv")
    spares = {name for name in rows if name.startswith("spare_")}
    if not spares:
        raise BreakdownError(f"{folder}: no spare cell in the power report")
    layout = Layout(def_path)
    missing = sorted(name for name in spares if name not in layout.components)
    if missing:
        raise BreakdownError(f"{def_path}: no spare {missing[0]}, so the report and the layout differ")
    loads, driver_of = {}, {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                driver_of[net] = inst
        loads[net] = [(inst, pin) for inst, pin in pins if pin not in ("Y", "GCLK")]
    only_spares = set(spares)
    grown = True
    while grown:
        grown = False
        for net, inst in driver_of.items():
            if inst in only_spares or not layout.components.get(inst, ("",))[0].startswith(CLOCK_BUFFERS):
                continue
            if loads[net] and all(load in only_spares for load, _ in loads[net]):
                only_spares.add(inst)
                grown = True
    buffers = sorted(only_spares - spares)
    total = sum(rows[name][4] for name in only_spares if name in rows)
    leakage = sum(rows[name][3] for name in only_spares if name in rows)
    flops = [name for name in spares if rows[name][0].startswith("DFF")]
    return {"spares": len(spares), "flops": len(flops), "buffers": buffers, "mw": total, "leakage_mw": leakage,
            "flop_mw": sum(rows[name][4] for name in flops)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off run folder of one level")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the run judged")
    args = parser.parse_args()
    try:
        result = spare_power(args.folder, args.def_path)
    except (BreakdownError, OSError) as error:
        print(f"spare_power: {error}")
        return 1
    print(f"spare cells: {result['spares']} ({result['flops']} flops, {result['flop_mw'] * 1e3:.1f} uW)")
    print(f"clock buffers that drive only spares: {len(result['buffers'])}"
          + (f" ({', '.join(result['buffers'][:4])})" if result["buffers"] else ""))
    print(f"spares' power: {result['mw'] * 1e3:.1f} uW, of which leakage {result['leakage_mw'] * 1e3:.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
