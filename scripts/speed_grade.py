#!/usr/bin/env python3
"""Group the near-failing setup endpoints of timing sessions by path class, for the speed-grade record.

Reads near.tsv and windows.tsv of each functional session (scripts/near_paths.tcl, NEAR_SLACK_PS set) and the
placed DEF of each level, and prints reStructuredText tables: one row per class (session, capture clock, start
unit, end unit) with its endpoints, worst slack, logic depth, wire span, cells and threshold voltages of its worst
path; then each port interface's register clock arrivals against the window. Wire span is the sum of the
Manhattan distances between consecutive cells of the path, from their placed origins: it is a lower bound of the
routed wire. A session whose files are missing or whose lines do not parse fails the script.
"""
import argparse
import json
import pathlib
import re
import sys

SESSIONS = ["func_slow", "func_fast", "wbo_top_func_slow", "wbo_top_func_fast", "wbo_part_func_slow",
            "wbo_part_func_fast"]
BUFFERS = re.compile(r"^(BUF|INV|HB\d|hold)", re.I)


def read_def(path):
    """Instance origins, pin positions (um), die size and orientation of each placed component."""
    text = pathlib.Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    comps = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        comps[name.replace("\\", "")] = (master, float(x) / dbu, float(y) / dbu, orient)
    pins = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for name, x, y in re.findall(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section):
            pins[name.replace("\\", "")] = (float(x) / dbu, float(y) / dbu)
    return {"comps": comps, "pins": pins, "die": die}


class Places:
    def __init__(self, top, part):
        self.top, self.part = top, part
        self.part_w = part["die"][2] - part["die"][0]
        self.part_h = part["die"][3] - part["die"][1]

    def where(self, name, level):
        if name.startswith("port:"):
            port = name[5:]
            pins = (self.part if level == "wbo_part" else self.top)["pins"]
            return pins.get(port)
        if level == "wbo_part":
            comp = self.part["comps"].get(name)
            return comp[1:3] if comp else None
        if level == "wbo_top" or "/" not in name:
            comp = self.top["comps"].get(name)
            return comp[1:3] if comp else None
        inst, rest = name.split("/", 1)
        block, comp = self.top["comps"].get(inst), self.part["comps"].get(rest)
        if not block or not comp:
            return None
        _, bx, by, orient = block
        x, y = comp[1], comp[2]
        if orient in ("FN", "S"):
            x = self.part_w - x
        if orient in ("FS", "S"):
            y = self.part_h - y
        return bx + x, by + y


def unit(name, level):
    """The unit of an instance or port name: part/UNIT, top/UNIT, or port/NAME."""
    if name.startswith("port:"):
        return "port/" + re.sub(r"\[.*", "", name[5:])
    if level == "wbo_top" and re.fullmatch(r"u_part\d+", name):
        return "part/pin of the view"
    if level != "wbo_part" and re.fullmatch(r"u_ram\d+", name):
        return "top/sram"
    side = "part" if level == "wbo_part" else "top"
    if level == "flat" and "/" in name:
        side, name = "part", name.split("/", 1)[1]
    head = name.split(".", 1)[0] if "." in name else "-"
    return f"{side}/{head.removeprefix('u_') if head != '-' else '-'}"


def vt(master):
    for tag, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(tag) or f"75t{tag}" in master:
            return name
    return "macro" if master != "port" else "port"


def read_paths(folder, session, places):
    level = "flat" if not session.startswith("wbo_") else session.rsplit("_", 2)[0]
    path = folder / session / "near.tsv"
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"{path}:{number}: unparsed line")
        group, slack, start, end, cells = fields
        cells = [cell.rsplit(":", 1) for cell in cells.split(" ")]
        inner = cells[1:-1]
        depth = len(inner)
        logic = sum(1 for name, master in inner if not BUFFERS.match(master) and not name.startswith("hold"))
        span, last = 0.0, None
        missing = 0
        for name, _ in cells:
            here = places.where(name, level)
            if here is None:
                missing += 1
                continue
            if last is not None:
                span += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
        vts = {}
        for name, master in cells:
            vts[vt(master)] = vts.get(vt(master), 0) + 1
        rows.append({"session": session, "group": group, "slack": float(slack), "start": start, "end": end,
                     "from": unit(cells[0][0], level), "to": unit(cells[-1][0], level), "depth": depth,
                     "logic": logic, "span": span, "missing": missing, "cells": cells, "vts": vts})
    return rows


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    return out + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder of the timing sessions")
    parser.add_argument("--inputs", required=True, help="inputs.json of the sessions (layouts of both levels)")
    parser.add_argument("--window-ps", type=float, required=True, help="the port-register window")
    parser.add_argument("--json", help="write the classes here too")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, help="functional sessions to read")
    args = parser.parse_args()
    folder = pathlib.Path(args.runs)
    inputs = json.loads(pathlib.Path(args.inputs).read_text())
    places = Places(read_def(inputs["wbo_top"]["layout"]), read_def(inputs["wbo_part"]["layout"]))

    classes = {}
    for session in args.sessions:
        for row in read_paths(folder, session, places):
            key = (session, row["group"], row["from"], row["to"])
            classes.setdefault(key, []).append(row)
    lines = ["Near-failing setup endpoints by class (slack under the session's limit)", ""]
    body = []
    for key, rows in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(rows, key=lambda r: r["slack"])
        vts = ", ".join(f"{k} {v}" for k, v in sorted(worst["vts"].items()))
        body.append([key[0], key[1], key[2], key[3], len(rows), f"{worst['slack']:.1f}",
                     f"{worst['depth']} ({worst['logic']})", f"{worst['span']:.0f}", vts])
    if body:
        lines += table(["session", "group", "start unit", "end unit", "ends", "worst ps", "cells (logic)",
                        "span um", "Vt of worst path"], body)
    else:
        lines += ["none"]
    lines += ["", "Worst path of each class", ""]
    for key, rows in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(rows, key=lambda r: r["slack"])
        lines += [f"- {key[0]} {key[1]} {key[2]} -> {key[3]}: {worst['slack']:.1f} ps, {worst['start']} -> "
                  f"{worst['end']}; cells: " + " ".join(m for _, m in worst["cells"][1:-1])]
    lines += ["", f"Port-register clock arrivals against their mean (window {args.window_ps:g} ps)", ""]
    body = []
    for session in args.sessions:
        path = folder / session / "windows.tsv"
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) == 3:
                body.append([session] + fields + ["-", "-", "-", "no registers"])
                continue
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: unparsed line")
            name, clock, count, mean, worst, reg = fields
            verdict = "within" if float(worst) <= args.window_ps else "OUTSIDE"
            body.append([session, name, clock, count, mean, worst, reg, verdict])
    lines += table(["session", "interface", "clock", "registers", "mean ps", "worst off ps", "worst register",
                    "window"], body)
    print("\n".join(lines))
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(
            {" ".join(k): [{x: r[x] for x in ("slack", "start", "end", "depth", "logic", "span")} for r in v]
             for k, v in classes.items()}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
