#!/usr/bin/env python3
"""Hold the routed partition and top to the layout targets that sign-off does not measure."""
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UM = 10.0
ASPECT = (2.8, 3.2)
SLVT_SHARE = 25.0
IR_DROP_LEVEL_PCT = 1.5
IR_DROP_SUM_PCT = 3.0
PART_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
OVER_PARTITION_LAYER = "M7"
KIT_LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
            "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/asap7sc7p5t_28_SRAM_1x_220121a.lef", "lef/fakeram7_64x256.lef"]
NOT_CELLS = ("CORE WELLTAP", "CORE SPACER")
SIGNOFF_CONFIGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


class Library:
    def __init__(self, paths):
        self.sites, self.layers, self.vias, self.macros = {}, {}, {}, {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = pin = via = layer = site = current = None
        port = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "END":
                if len(words) == 1 or words[1] == ";":
                    port = False
                elif macro and words[1] == macro["name"]:
                    macro = pin = None
                elif pin and words[1] == pin:
                    pin = None
                elif via and words[1] == via:
                    via = None
                elif layer and words[1] == layer:
                    layer = None
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                self.macros[words[1]] = macro
            elif key == "SITE" and not macro:
                site = words[1]
            elif key == "VIA" and not macro:
                via = words[1]
                self.vias[via] = []
            elif key == "LAYER" and not macro and not via and words[-1] != ";":
                layer = words[1]
                self.layers[layer] = {"type": None, "width": 0.0}
            elif key == "LAYER":
                current = words[1]
            elif key == "TYPE" and layer:
                self.layers[layer]["type"] = words[1]
            elif key == "WIDTH" and layer and not self.layers[layer]["width"]:
                self.layers[layer]["width"] = float(words[1])
            elif key == "CLASS" and macro:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro:
                    macro["size"] = size
                else:
                    self.sites[site] = size
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "PORT":
                port = True
            elif key == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if via:
                    self.vias[via].append((current, rect))
                elif macro and pin and port:
                    macro["pins"].setdefault(current, []).append(rect)

    def metals(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]

    def master(self, name):
        if name not in self.macros or self.macros[name]["size"] is None:
            raise Unreadable(f"no LEF size for {name}")
        return self.macros[name]

    def is_cell(self, name):
        found = self.master(name)["class"]
        return found.startswith("CORE") and found not in NOT_CELLS


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if "".join(text).strip():
        raise Unreadable("statement without its closing semicolon: " + " ".join(text)[:80])


class Layout:
    SECTIONS = ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "NONDEFAULTRULES",
                "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS")

    def __init__(self, path, library, routes=False):
        self.path, self.library = path, library
        self.rows, self.components, self.vias, self.shapes = [], {}, {}, []
        self.die = self.dbu = self.design = None
        section, body = None, []
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and words[1:2] == [section]:
                        self._section(section, body, routes)
                        section = None
                    else:
                        body.append(line)
                elif words[0] in self.SECTIONS:
                    section, body = words[0], []
                elif words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}:{number}: a die that is not a rectangle")
                    self.die = numbers
                elif words[0] == "ROW":
                    if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
                        raise Unreadable(f"{path}:{number}: {line.strip()}")
                    self.rows.append((words[2], int(words[7]) * int(words[9])))
        if section or self.dbu is None or self.die is None:
            raise Unreadable(f"{path}: incomplete (no units, die or end of {section})")
        self.die = [value / self.dbu for value in self.die]

    def _section(self, section, body, routes):
        if section == "COMPONENTS":
            for entry in statements(body):
                words = tokens(entry)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"{self.path}: component {entry[:80]}")
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
                self.components[words[1]] = (words[2], location)
        elif section == "VIAS":
            for entry in statements(body):
                self._via(entry)
        elif section in ("NETS", "SPECIALNETS") and routes:
            for entry in statements(body):
                self._net(entry, section == "SPECIALNETS")

    def _via(self, entry):
        words = tokens(entry)
        name, shapes = words[1], []
        if "VIARULE" in words:
            fields = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                if key in words:
                    at = words.index(key)
                    fields[key] = words[at + 1:at + 1 + count]
            try:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                bottom, _, top = fields["LAYERS"]
            except (KeyError, ValueError):
                raise Unreadable(f"{self.path}: via {entry[:80]}")
            if "ORIGIN" in fields or "OFFSET" in fields:
                raise Unreadable(f"{self.path}: via {name} has an origin or offset")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, margin_x, margin_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x, half_y = width / 2 + margin_x, height / 2 + margin_y
                shapes.append((layer, (-half_x / self.dbu, -half_y / self.dbu, half_x / self.dbu, half_y / self.dbu)))
        else:
            for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                x0, y0, x1, y1 = (int(value) / self.dbu for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            if not shapes:
                raise Unreadable(f"{self.path}: via {entry[:80]}")
        self.vias[name] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            return self.library.vias[name]
        raise Unreadable(f"{self.path}: unknown via {name}")

    def _net(self, entry, special):
        words = tokens(entry)
        net, at, routed = words[1], 2, False
        element = []
        while at < len(words):
            word = words[at]
            if word == "+" and at + 1 < len(words):
                key = words[at + 1]
                if key in ("ROUTED", "FIXED", "COVER"):
                    self._element(net, element, special)
                    element, routed = [], True
                    at += 2
                    continue
                if routed and key in ("SHAPE", "MASK", "STYLE"):
                    at += 3
                    continue
                self._element(net, element, special)
                element, routed = [], False
            elif word == "NEW" and routed:
                self._element(net, element, special)
                element = []
            elif word == ";":
                break
            elif routed:
                element.append(word)
            at += 1
        self._element(net, element, special)

    def _element(self, net, words, special):
        if not words:
            return
        layer, at = words[0], 1
        if layer not in self.library.layers:
            raise Unreadable(f"{self.path}: net {net}: unknown layer in {' '.join(words[:8])}")
        half = self.library.layers[layer]["width"] / 2
        if special and at < len(words) and re.fullmatch(r"\d+", words[at]):
            width = int(words[at]) / self.dbu
            half = width / 2 if width else half
            at += 1
        point = None
        while at < len(words):
            word = words[at]
            if word in ("(", "VIRTUAL"):
                start = at + 2 if word == "VIRTUAL" else at + 1
                end = words.index(")", start)
                values = words[start:end]
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    raise Unreadable(f"{self.path}: net {net}: point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = point[1] if values[1] == "*" else int(values[1]) / self.dbu
                if point is not None and word == "(":
                    self.shapes.append((net, layer, self._segment(point, (x, y), half, special), None))
                point = (x, y)
                at = end + 1
            elif word == "RECT":
                values = words[at + 2:at + 6]
                if point is None or words[at + 1] != "(" or words[at + 6:at + 7] != [")"]:
                    raise Unreadable(f"{self.path}: net {net}: patch {' '.join(words[at:at + 7])}")
                x0, y0, x1, y1 = (int(value) / self.dbu for value in values)
                self.shapes.append((net, layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1), None))
                at += 7
            elif word in ("MASK", "TAPERRULE"):
                at += 2
            elif word == "TAPER":
                at += 1
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", word) and word not in ORIENTS:
                if point is None:
                    raise Unreadable(f"{self.path}: net {net}: via {word} without a point")
                shapes = self.via_shapes(word)
                at += 1
                if at < len(words) and words[at] in ORIENTS:
                    if words[at] != "N":
                        raise Unreadable(f"{self.path}: net {net}: via {word} turned {words[at]}")
                    at += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if words[at:at + 1] == ["DO"]:
                    columns, rows = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = int(words[at + 5]) / self.dbu, int(words[at + 6]) / self.dbu
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        x, y = point[0] + column * step_x, point[1] + row * step_y
                        for via_layer, (x0, y0, x1, y1) in shapes:
                            self.shapes.append((net, via_layer, (x + x0, y + y0, x + x1, y + y1), word))
                metals = [via_layer for via_layer, _ in shapes if via_layer in self.library.layers
                          and self.library.layers[via_layer]["type"] == "ROUTING"]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                    half = self.library.layers[layer]["width"] / 2
            else:
                raise Unreadable(f"{self.path}: net {net}: unexpected {word} in {' '.join(words[:10])}")

    @staticmethod
    def _segment(start, end, half, special):
        # special wires stop at their end points, other wires run on by half their width
        along = 0.0 if special else half
        if start[1] == end[1]:
            grow_x, grow_y = along, half
        elif start[0] == end[0]:
            grow_x, grow_y = half, along
        else:
            grow_x = grow_y = half
        return (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
                max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)

    def core_area(self):
        area = 0.0
        for site, count in self.rows:
            if site not in self.library.sites:
                raise Unreadable(f"{self.path}: no LEF site {site}")
            width, height = self.library.sites[site]
            area += count * width * height
        if not area:
            raise Unreadable(f"{self.path}: no rows")
        return area

    def cells(self):
        return [master for master, _ in self.components.values() if self.library.is_cell(master)]


def placed_box(library, master, location):
    if location is None:
        raise Unreadable(f"{master} is not placed")
    width, height = library.master(master)["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_rect(library, master, location, rect):
    width, height = library.master(master)["size"]
    x, y, orient = location
    x0, y0, x1, y1 = rect
    if orient == "N":
        moved = (x0, y0, x1, y1)
    elif orient == "S":
        moved = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        moved = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        moved = (x0, height - y1, x1, height - y0)
    else:
        raise Unreadable(f"{master} turned {orient}")
    return (x + moved[0], y + moved[1], x + moved[2], y + moved[3])


def netlist_area(path, library):
    area, cells = 0.0, 0
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter",
                "localparam", "supply0", "supply1", "tri", "defparam"}
    for line in open(path):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if not found or found.group(1) in keywords:
            continue
        master = found.group(1)
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        width, height = library.master(master)["size"]
        area += width * height
        cells += 1
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return area, cells


# a sign-off report lists its input files by path with their hashes, the layout among others (a level that starts
# from a frozen layout lists that one too), so only the layout's own entry tells which layout the report judged
def layout_input(report, path, layout_path):
    """The path under which a report records its layout and the hash recorded there, None without the entry: the
    DEF in the [files] of the sign-off configuration of the report's level, or for a level without a configuration,
    the layout's own path, from the working directory or from the report's directory."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise Unreadable(f"{path} has no inputs by path")
    level = report.get("name")
    config = os.path.join(SIGNOFF_CONFIGS, f"{level}.toml")
    if isinstance(level, str) and os.path.isfile(config):
        with open(config, "rb") as handle:
            entry = tomllib.load(handle).get("files", {}).get("def")
        if not isinstance(entry, str):
            raise Unreadable(f"{config} names no [files] def")
        names = {os.path.normpath(entry)}
    else:
        entry = layout_path
        names = {os.path.normpath(layout_path), os.path.relpath(layout_path, os.path.dirname(path) or ".")}
    for recorded, digest in inputs.items():
        if os.path.normpath(recorded) in names:
            return recorded, digest
    return entry, None


def read_report(path, layout_path):
    report = json.load(open(path))
    digest = hashlib.sha256(open(layout_path, "rb").read()).hexdigest()
    entry, recorded = layout_input(report, path, layout_path)
    current = recorded == digest
    another = f", but {path} was made from another {os.path.basename(layout_path)}"
    if recorded is None:
        note = f"{another}: it has no input {entry}"
    elif not current:
        note = f"{another}: its input {entry} has another hash"
    else:
        note = ""
    return report.get("figures", {}), current, note


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {name}")
    return float(value)


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good

    def run(self, name, check, *arguments):
        try:
            check(self, *arguments)
        except (OSError, ValueError, KeyError, IndexError, Unreadable) as problem:
            self.item(name, False, f"cannot run ({problem})")


# the floorplan's utilization counts the synthesized cells and the spare cells that placement adds (spare_*)
def check_utilization(results, part, netlist, library):
    core = part.core_area()
    area, count = netlist_area(netlist, library)
    spares = [master for name, (master, _) in part.components.items()
              if name.startswith("spare_") and library.is_cell(master)]
    spare_area = sum(width * height for width, height in (library.master(master)["size"] for master in spares))
    floorplan = 100 * (area + spare_area) / core
    placed = sum(width * height for width, height in (library.master(master)["size"] for master in part.cells()))
    final = 100 * placed / core
    results.item("partition utilization", abs(floorplan - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan {floorplan:.2f}% ({count} synthesized cells, flops as scan flops, {area:.1f} um2, and "
                 f"{len(spares)} spare cells, {spare_area:.1f} um2, over a core of {core:.1f} um2), limit "
                 f"{UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point; "
                 f"final {final:.2f}% ({placed:.1f} um2 of routed cells, taps, fillers and decaps left out, not held)")


def check_channels(results, top, library, part_name):
    if part_name not in library.macros:
        raise Unreadable(f"no LEF for {part_name}")
    parts = sorted(placed_box(library, master, location) for master, location in top.components.values()
                   if master == part_name)
    rams = [placed_box(library, master, location) for master, location in top.components.values()
            if master != part_name and library.master(master)["class"].startswith("BLOCK")]
    if not parts or not rams:
        raise Unreadable(f"{top.path}: {len(parts)} partitions and {len(rams)} SRAMs")
    if len({round(box[1], 3) for box in parts}) != 1:
        raise Unreadable(f"{top.path}: the partitions are not in one row")
    gaps = [right[0] - left[2] for left, right in zip(parts, parts[1:])]
    band = max(box[3] for box in rams)
    under = parts[0][1] - band
    widest = max(gaps + [under])
    results.item("top channels", widest <= CHANNEL_UM + 1e-6,
                 f"widest {widest:.3f} um, limit {CHANNEL_UM:.0f} um; between partitions "
                 f"{', '.join(f'{gap:.3f}' for gap in gaps) or 'none'} um, partition row to SRAM band {under:.3f} um")


def check_part_size(results, part, library):
    width, height = library.master(part.design)["size"]
    die = (part.die[2] - part.die[0], part.die[3] - part.die[1])
    good = abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3
    results.item("partition abstract", good, f"abstract {width:.3f} x {height:.3f} um, layout {die[0]:.3f} x {die[1]:.3f} um, "
                 "limit equal")


def check_aspect(results, top):
    width, height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    ratio = width / height
    results.item("top outline", ASPECT[0] <= ratio <= ASPECT[1],
                 f"{width:.3f} x {height:.3f} um, width over height {ratio:.3f}, limit {ASPECT[0]} to {ASPECT[1]}")


def check_slvt(results, layout, name):
    cells = layout.cells()
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100 * slvt / len(cells) if cells else 100.0
    results.item(f"{name} slvt share", bool(cells) and share <= SLVT_SHARE,
                 f"{share:.2f}% ({slvt} of {len(cells)} standard cells; taps, fillers, decaps and macros left out), "
                 f"limit {SLVT_SHARE:.0f}%")


def check_ir(results, part_report, part_def, top_report, top_def):
    figures, part_current, part_note = read_report(part_report, part_def)
    part = figure(figures, "ir_drop_pct", part_report)
    figures, top_current, top_note = read_report(top_report, top_def)
    top = figure(figures, "ir_drop_pct", top_report)
    results.item("partition ir drop", part <= IR_DROP_LEVEL_PCT and part_current,
                 f"{part:.3f}%, limit {IR_DROP_LEVEL_PCT}%{part_note}")
    results.item("top ir drop", top <= IR_DROP_LEVEL_PCT and top_current, f"{top:.3f}%, limit {IR_DROP_LEVEL_PCT}%{top_note}")
    results.item("ir drop sum", part + top <= IR_DROP_SUM_PCT and part_current and top_current,
                 f"{part + top:.3f}%, limit {IR_DROP_SUM_PCT}%{part_note}{top_note}")


def check_top_layer(results, report, layout_path, library, limit, name):
    figures, current, note = read_report(report, layout_path)
    metals = library.metals()
    above = metals[metals.index(limit) + 1:]
    total = sum(figure(figures, f"wire_length_{layer}_um", report) for layer in above)
    results.item(f"{name} signal layers", total == 0 and current,
                 f"{total:.3f} um of signal wire on {', '.join(above)} (sign-off wire lengths), limit none above {limit}{note}")


def check_over_partitions(results, top, library, part_name):
    macro = library.master(part_name)
    parts = [(placed_box(library, master, location),
              {layer: [placed_rect(library, master, location, rect) for rect in rects]
               for layer, rects in macro["pins"].items()})
             for master, location in top.components.values() if master == part_name]
    metals = set(library.metals())
    found, landings, tolerance = {}, 0, 1e-4
    for net, layer, rect, via in top.shapes:
        if layer == OVER_PARTITION_LAYER or layer not in metals:
            continue
        for box, pins in parts:
            clip = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
            if clip[0] >= clip[2] - tolerance or clip[1] >= clip[3] - tolerance:
                continue
            if any(pin[0] - tolerance <= clip[0] and clip[2] <= pin[2] + tolerance
                   and pin[1] - tolerance <= clip[1] and clip[3] <= pin[3] + tolerance for pin in pins.get(layer, [])):
                landings += 1
                continue
            found.setdefault(layer, []).append((net, rect))
    detail = "; ".join(f"{layer} {len(shapes)} (net {shapes[0][0]} at {shapes[0][1][0]:.3f}, {shapes[0][1][1]:.3f})"
                       for layer, shapes in sorted(found.items()))
    results.item("top over partitions", not found,
                 f"{sum(len(shapes) for shapes in found.values())} wires and vias of other layers "
                 f"({landings} landings on partition pins aside), limit only {OVER_PARTITION_LAYER}"
                 + (f": {detail}" if detail else ""))


STREAM_LINE = re.compile(r"^stream2: slice (\d+) ([0-9.]+) GB/s, slice (\d+) ([0-9.]+) GB/s, link ([0-9.]+) GB/s$")
PERIOD_LINE = re.compile(r"^SIGNOFF clock clk_link ([0-9.]+) \d+$")


def limits_goal(path, name):
    """The min of a goal in the specification's limits."""
    with open(path, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == name]
    if len(goals) != 1 or "min" not in goals[0]:
        raise Unreadable(f"{path} has no one goal {name} with a min")
    return float(goals[0]["min"])


def check_stream(results, log_path, limits_path):
    """The bench's two-slice streaming run has pass marks of its own below the limits' rates, so its printed
    rates are held here to the limits' goals, in the sign-off bench log, at the limits' period."""
    slice_min = limits_goal(limits_path, "bench_slice_gbps")
    link_min = limits_goal(limits_path, "bench_link_gbps")
    with open(limits_path, "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    period = [clock["period_ns"] for clock in clocks if clock["name"] == "clk_link" and "func" in clock["modes"]]
    lines = open(log_path).read().splitlines()
    rates = [STREAM_LINE.match(line) for line in lines]
    rates = [found for found in rates if found]
    periods = [float(found.group(1)) for found in map(PERIOD_LINE.match, lines) if found]
    if len(rates) != 1:
        raise Unreadable(f"{log_path} has {len(rates)} streaming rate lines")
    if not periods or len(period) != 1:
        raise Unreadable(f"{log_path} gives no clk_link period, or the limits give not one")
    ends_pass = [line for line in lines if line.startswith("BENCH ")] == ["BENCH PASS"]
    found = rates[0]
    slices = {int(found.group(1)): float(found.group(2)), int(found.group(3)): float(found.group(4))}
    link = float(found.group(5))
    good_period = abs(periods[0] - period[0]) <= 0.01 * period[0]
    results.item("streaming rates", ends_pass and good_period and min(slices.values()) >= slice_min and link >= link_min,
                 ", ".join(f"slice {index} {rate:.2f}" for index, rate in sorted(slices.items())) +
                 f", link {link:.2f} GB/s at clk_link {periods[0]:g} ns, against at least {slice_min:g} a slice and "
                 f"{link_min:g} at the link at {period[0]:g} ns; the run {'passed' if ends_pass else 'did not pass'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", default="build/wbo_part/final/wbo_part.def")
    parser.add_argument("--top-def", default="build/wbo_top/final/wbo_top.def")
    parser.add_argument("--part-netlist", default="build/wbo_part/synth/wbo_part.v")
    parser.add_argument("--part-lef", default="build/wbo_part/views/wbo_part.lef")
    parser.add_argument("--part-report", default="build/signoff/wbo_part/report.json")
    parser.add_argument("--top-report", default="build/signoff/wbo_top/report.json")
    parser.add_argument("--stream-log", default="build/signoff/wbo_top/bench/run.test=stream2.log",
                        help="the sign-off bench log of the two-slice streaming run")
    parser.add_argument("--limits", default=os.path.join(SIGNOFF_CONFIGS, "wbo_top.limits.toml"),
                        help="the specification's limits of the top, which give the rates and the period")
    parser.add_argument("--lef", action="append", help="technology, cell and SRAM LEF (default: the kit's)")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    results = Results()

    try:
        library = Library((args.lef or [os.path.join(kit, path) for path in KIT_LEFS]) + [args.part_lef])
        part = Layout(args.part_def, library)
        top = Layout(args.top_def, library, routes=True)
    except (OSError, ValueError, IndexError, Unreadable) as problem:
        results.item("inputs", False, f"cannot read ({problem})")
        print("FAIL layout targets: the inputs could not be read")
        return 1

    results.run("partition utilization", check_utilization, part, args.part_netlist, library)
    results.run("partition abstract", check_part_size, part, library)
    results.run("top channels", check_channels, top, library, part.design)
    results.run("top outline", check_aspect, top)
    results.run("partition slvt share", check_slvt, part, "partition")
    results.run("top slvt share", check_slvt, top, "top")
    results.run("ir drop", check_ir, args.part_report, args.part_def, args.top_report, args.top_def)
    results.run("partition signal layers", check_top_layer, args.part_report, args.part_def, library,
                PART_TOP_LAYER, "partition")
    results.run("top signal layers", check_top_layer, args.top_report, args.top_def, library, TOP_TOP_LAYER, "top")
    results.run("top over partitions", check_over_partitions, top, library, part.design)
    results.run("streaming rates", check_stream, args.stream_log, args.limits)
    print(f"{'FAIL' if results.failed else 'PASS'} layout targets: {results.failed} of the checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
