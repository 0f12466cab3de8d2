#!/usr/bin/env python3
# Integration figures from the hand-off views

import argparse
import os
import re
import sys
import textwrap

CELL = "sabah_lsu"
LEF = "lef/sabah_lsu.lef"
CORNERS = [("SS", "lib/sabah_lsu_ss_0p63v_100c.lib"), ("FF", "lib/sabah_lsu_ff_0p77v_0c.lib")]
CLOCKS = ["clk", "hclk"]
LOAD_FF = 5.0
SUPPLIES = ["VSS", "VDD"]
SUPPLY_LAYER = "M9"
CLOCK_MIDDLE_UM = 2.0
EPSILON = 1e-4

# Port groups of the pin table, in the guide's order
PIN_GROUPS = [
    ["iss_*"],
    ["wb_*"],
    ["l1_req_valid", "l1_req_ready", "l1_req_write", "l1_req_id", "l1_req_addr"],
    ["l1_rsp_*"],
    ["l1_req_be", "l1_req_data"],
    ["scan_en", "scan_in", "scan_out"],
    ["rst_n"],
    ["clk"],
    ["hclk", "ahb_*"],
]
ARC_GROUPS = [["iss_*"], ["wb_*"], ["l1_req_*"], ["l1_rsp_*"], ["ahb_*"]]

TIME_SCALE_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_SCALE_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
TOKEN = re.compile(r'(?P<space>(?:[ \t\r]|\\\r?\n)+)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<newline>\n)'
                   r'|(?P<mark>[{}();:,])|(?P<word>[^\s{}();:,"\\]+)')


def fail(text):
    print(f"summarize_views: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def note(text):
    print(f"summarize_views: {text}", file=sys.stderr, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read {what} from '{text}'")


def plain(value, places=3):
    return f"{value:.{places}f}".rstrip("0").rstrip(".")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(name, patterns):
    base = base_name(name)
    return any(base.startswith(pattern[:-1]) if pattern.endswith("*") else base == pattern for pattern in patterns)


def label(patterns):
    return ", ".join(f"``{pattern}``" for pattern in patterns)


def span(values, unit=""):
    low, high = min(values), max(values)
    if round(low) == round(high):
        return f"{round(low)}{unit}"
    return f"{round(low)} to {round(high)}{unit}"


def list_table(caption, headers, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            lines.append(textwrap.fill(cell, width=79, initial_indent=lead, subsequent_indent="       ",
                                       break_long_words=False, break_on_hyphens=False))
    return "\n".join(lines)


# LEF

def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{CELL}\s*$(.*?)^\s*END\s+{CELL}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no MACRO {CELL}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path} gives no SIZE for {CELL}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (number(origin.group(1), "ORIGIN") != 0 or number(origin.group(2), "ORIGIN") != 0):
        fail(f"{path} has ORIGIN {origin.group(1)} {origin.group(2)}, and pins are read from 0 0")
    outline = (number(size.group(1), "SIZE width"), number(size.group(2), "SIZE height"))

    # Collect each pin's rectangles by layer
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.S | re.M):
        name, pin_body, end = match.groups()
        if end != name:
            fail(f"{path}: PIN {name} ends with END {end}")
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"{path}: PIN {name} has a {words[0]}, which is not read")
            elif words[:1] == ["RECT"]:
                if words[1:2] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 5:
                    fail(f"{path}: PIN {name} has an unreadable RECT '{line.strip()}'")
                shapes.append((layer, tuple(number(word, f"RECT of {name}") for word in words[1:5])))
        if not shapes:
            fail(f"{path}: PIN {name} has no RECT")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    declared = len(re.findall(r"^\s*PIN\s", body, re.M))
    if declared != len(pins):
        fail(f"{path} declares {declared} pins, and {len(pins)} were read")
    return outline, pins


def side_of(rect, outline):
    sides = set()
    if rect[0] <= EPSILON:
        sides.add("west")
    if rect[2] >= outline[0] - EPSILON:
        sides.add("east")
    if rect[1] <= EPSILON:
        sides.add("south")
    if rect[3] >= outline[1] - EPSILON:
        sides.add("north")
    return sides


def outline_table(outline, run):
    width, height = outline
    area = width * height
    row = [plain(width), plain(height), f"{area:,.0f}", f"{10 * area / 1e6:.3f}"]
    return list_table(f"Outline ({run})", ["width (um)", "height (um)", "area (um2)", "ten instances (mm2)"], [row])


def pin_table(outline, pins, run):
    found = {index: [] for index in range(len(PIN_GROUPS))}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((index for index, patterns in enumerate(PIN_GROUPS) if matches(name, patterns)), None)
        if group is None:
            fail(f"signal pin {name} fits no port group")
        for layer, rect in pin["shapes"]:
            sides = side_of(rect, outline)
            if len(sides) != 1:
                fail(f"signal pin {name} {rect} on {layer} " + ("does not touch the outline" if not sides else f"touches {len(sides)} sides"))
            found[group].append((name, layer, sides.pop(), rect))

    rows = []
    for index, patterns in enumerate(PIN_GROUPS):
        shapes = found[index]
        if not shapes:
            fail(f"no pin of {label(patterns)} in the LEF")
        sides = sorted({side for _, _, side, _ in shapes})
        if len(sides) != 1:
            fail(f"{label(patterns)} lie on several sides ({', '.join(sides)})")
        side = sides[0]

        # Measure along the edge from the pin centres
        axis = "x" if side in ("north", "south") else "y"
        centres = [(rect[0] + rect[2]) / 2 if axis == "x" else (rect[1] + rect[3]) / 2 for _, _, _, rect in shapes]
        low, high = min(centres), max(centres)
        where = f"{axis} {low:.1f}" if f"{low:.1f}" == f"{high:.1f}" else f"{axis} {low:.1f} to {high:.1f}"
        if patterns == ["clk"] and abs((low + high) / 2 - outline[0] / 2) <= CLOCK_MIDDLE_UM:
            where += " (the middle of the edge)"
        layers = sorted({layer for _, layer, _, _ in shapes}, key=lambda layer: (len(layer), layer))
        count = len({name for name, _, _, _ in shapes})
        rows.append([label(patterns), side, ", ".join(layers), f"{count:,}", where])
    note(f"{sum(len(shapes) for shapes in found.values())} signal pin shapes in {len(PIN_GROUPS)} groups, every one on the outline")
    return list_table(f"Pins ({run})", ["ports", "side", "layers", "pins", "span along the edge (um)"], rows)


def strap_table(pins, run):
    others = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES)
    if others:
        fail(f"supply pins {', '.join(others)} are not {' or '.join(SUPPLIES)}")
    rows = []
    for rail in SUPPLIES:
        if rail not in pins:
            fail(f"no supply pin {rail} in the LEF")
        straps = sorted(rect for layer, rect in pins[rail]["shapes"] if layer == SUPPLY_LAYER)
        if len(straps) < 2:
            fail(f"{rail} has {len(straps)} {SUPPLY_LAYER} shapes, and a pitch needs two")
        widths = {round(rect[2] - rect[0], 3) for rect in straps}
        extents = {(round(rect[1], 3), round(rect[3], 3)) for rect in straps}
        if len(widths) != 1 or len(extents) != 1:
            fail(f"{rail} straps differ in width {sorted(widths)} or extent in y {sorted(extents)}")
        pitches = {round(second[0] - first[0], 3) for first, second in zip(straps, straps[1:])}
        if len(pitches) != 1:
            fail(f"{rail} straps are not at a uniform pitch ({', '.join(plain(pitch) for pitch in sorted(pitches))} um)")
        pitch = pitches.pop()
        bottom, top = extents.pop()
        edges = f"{plain(straps[0][0])} + {plain(pitch)} k, k = 0 to {len(straps) - 1}"
        rows.append([f"``{rail}``", str(len(straps)), edges, plain(widths.pop()), f"{plain(bottom)} to {plain(top)}"])
    return list_table(f"Supply straps on {SUPPLY_LAYER} ({run})",
                      ["rail", "straps", "left edges of the straps (um from the origin)", "width (um)", "extent in y (um)"], rows)


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        word = match.group()
        if match.lastgroup != "space":
            tokens.append((word, line))
        line += word.count("\n")
    if position != len(text):
        fail(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
    return tokens


def parse_body(path, tokens, index, group):
    while index < len(tokens):
        word, line = tokens[index]
        if word in ("\n", ";"):
            index += 1
            continue
        if word == "}":
            if group.kind == "file":
                fail(f"{path}:{line}: unmatched '}}'")
            return index + 1
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if not re.match(r"[\w.]", word) or following not in (":", "("):
            fail(f"{path}:{line}: cannot read the statement at '{word}'")

        # Read a simple attribute up to ';' or the line's end
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", "\n", "}"):
                end += 1
            group.attributes[word] = " ".join(token for token, _ in tokens[index + 2:end]).strip('"')
            index = end
            continue

        # Read the arguments, then a group body or a complex attribute
        end = index + 2
        args = []
        while end < len(tokens) and tokens[end][0] != ")":
            if tokens[end][0] not in (",", "\n"):
                args.append(tokens[end][0].strip('"'))
            end += 1
        if end >= len(tokens):
            fail(f"{path}:{line}: '{word}(' is not closed")
        index = end + 1
        while index < len(tokens) and tokens[index][0] == "\n":
            index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            child = Group(word, args, line)
            group.groups.append(child)
            index = parse_body(path, tokens, index + 1, child)
        else:
            group.complex[word] = args
    if group.kind != "file":
        fail(f"{path}: {group.kind}({', '.join(group.args)}) from line {group.line} is not closed")
    return index


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    top = Group("file", [], 1)
    parse_body(path, tokenize(path, text), 0, top)
    libraries = top.find("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def unit_scale(library, path):
    time_unit = library.attributes.get("time_unit")
    if time_unit is None:
        fail(f"{path} gives no time_unit")
    match = re.fullmatch(r"([0-9.]+)\s*([a-z]+)", time_unit)
    if not match or match.group(2) not in TIME_SCALE_PS:
        fail(f"{path}: cannot read time_unit '{time_unit}'")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_SCALE_FF:
        fail(f"{path} gives no readable capacitive_load_unit")
    time_ps = number(match.group(1), "time_unit") * TIME_SCALE_PS[match.group(2)]
    load_ff = number(load_unit[0], "capacitive_load_unit") * LOAD_SCALE_FF[load_unit[1].lower()]
    return time_ps, load_ff


def collect_pins(group, direction=None):
    pins = []
    for child in group.groups:
        own = child.attributes.get("direction", direction)
        if child.kind == "pin":
            pins.extend((name, own, child) for name in child.args)
        elif child.kind == "bus":
            members = collect_pins(child, own)
            pins.extend(members if members else [(name, own, child) for name in child.args])
    return pins


def table_values(table, what):
    rows = table.complex.get("values")
    if not rows:
        fail(f"{what} has no values")
    return [number(value, what) for row in rows for value in row.split(",") if value.strip()]


# Read a load table between the two nearest index points; a point outside
# the index fails.
def value_at_load(table, templates, load_units, what):
    template = templates.get(table.args[0] if table.args else "")
    if template is None:
        fail(f"{what} uses the unknown template '{table.args[0] if table.args else ''}'")
    if template.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template.attributes:
        fail(f"{what} is not a table of output load alone")
    index = table.complex.get("index_1") or template.complex.get("index_1")
    if not index:
        fail(f"{what} has no index_1")
    points = [number(value, f"index_1 of {what}") for value in index[0].split(",")]
    values = table_values(table, what)
    if len(points) != len(values) or len(points) < 2:
        fail(f"{what} has {len(points)} index points and {len(values)} values")
    if not points[0] <= load_units <= points[-1]:
        fail(f"{what}: the load point {plain(load_units)} lies outside its index {points[0]} to {points[-1]}")
    for left in range(len(points) - 1):
        if points[left] <= load_units <= points[left + 1]:
            share = (load_units - points[left]) / (points[left + 1] - points[left])
            return values[left] + share * (values[left + 1] - values[left])


def read_corner(corner, path):
    library = read_liberty(path)
    time_ps, load_ff = unit_scale(library, path)
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    templates["scalar"] = Group("lu_table_template", ["scalar"], 0)
    cells = [group for group in library.find("cell") if group.args == [CELL]]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells {CELL}, not one")
    pins = collect_pins(cells[0])
    note(f"{corner}: {path}, time unit {plain(time_ps)} ps, load unit {plain(load_ff)} fF, {len(pins)} pins")

    # Read the clock tree paths
    tree = {}
    for clock in CLOCKS:
        groups = [group for name, _, group in pins if name == clock]
        if len(groups) != 1:
            fail(f"{path}: {len(groups)} pins {clock}, not one")
        for kind in ("min", "max"):
            arcs = [arc for arc in groups[0].find("timing") if arc.attributes.get("timing_type") == f"{kind}_clock_tree_path"]
            if len(arcs) != 1:
                fail(f"{path}: {clock} has {len(arcs)} {kind}_clock_tree_path arcs, not one")
            for edge in ("rise", "fall"):
                tables = arcs[0].find(f"cell_{edge}")
                what = f"{path}: {kind}_clock_tree_path cell_{edge} of {clock}"
                if len(tables) != 1 or len(table_values(tables[0], what)) != 1:
                    fail(f"{what} is missing or not one value")
                tree[(clock, kind, edge)] = table_values(tables[0], what)[0] * time_ps

    # Take the worst of each constraint table and read clock to output at 5 fF.
    # The table's index is the total net capacitance, which a timer takes as
    # the outside load plus the output pin's own capacitance. Read it there,
    # because that is what a chip's timing of the view will show.
    arcs = {}
    for name, direction, group in pins:
        for arc in group.find("timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(arc.attributes.get("timing_type"))
            if kind is None:
                continue
            values = []
            for edge in ("rise", "fall"):
                tables = arc.find(f"{edge}_constraint" if kind != "output" else f"cell_{edge}")
                what = f"{path}: {kind} {edge} of {name}"
                if len(tables) != 1:
                    fail(f"{what} has {len(tables)} tables, not one")
                if kind == "output":
                    own = number(group.attributes.get("capacitance", "none"), f"{path}: capacitance of {name}")
                    values.append(value_at_load(tables[0], templates, LOAD_FF / load_ff + own, what) * time_ps)
                else:
                    values.append(max(table_values(tables[0], what)) * time_ps)
            arcs.setdefault((name, kind), []).extend(values)
    return {"tree": tree, "arcs": arcs, "pins": [(name, direction) for name, direction, _ in pins]}


def clock_table(corners, run):
    row = ["view, earliest to latest sink"]
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            tree = corners[corner]["tree"]
            values = list(tree[(clock, kind, edge)] for kind in ("min", "max") for edge in ("rise", "fall"))
            larger = {kind: "fall" if tree[(clock, kind, "fall")] > tree[(clock, kind, "rise")] else "rise" for kind in ("min", "max")}
            if larger["min"] == larger["max"]:
                which = f"{larger['max']} larger"
            else:
                which = f"{larger['max']} larger at the latest sink, {larger['min']} at the earliest"
            row.append(f"{min(values):.1f} to {max(values):.1f} ps ({which})")
    headers = ["figure"] + [f"``{clock}`` {corner}" for clock in CLOCKS for corner, _ in CORNERS]
    return list_table(f"Insertion delay from the clock pin ({run})", headers, [row])


def arc_table(corners, run):
    rows = []
    for patterns in ARC_GROUPS:
        row = [label(patterns)]
        for corner, _ in CORNERS:
            facts = corners[corner]
            for kind, direction in (("setup", "input"), ("hold", "input"), ("output", "output")):
                members = [name for name, own in facts["pins"] if own == direction and matches(name, patterns)]
                values = [value for name in members for value in facts["arcs"].get((name, kind), [])]
                if not values:
                    fail(f"{corner}: no {kind} arc on any {direction} of {label(patterns)}")
                timed = sum(1 for name in members if (name, kind) in facts["arcs"])
                note(f"{corner}: {patterns[0]} {kind}, {timed} of {len(members)} {direction}s have the arc")
                row.append(span(values, " ps"))
        rows.append(row)
    headers = ["ports"] + [f"{figure} {corner}" for corner, _ in CORNERS for figure in ("setup", "hold", "clock to output")]
    return list_table(f"Liberty arcs by interface ({run})", headers, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True, help="the run named in each caption, such as route3")
    options = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", options.run):
        fail(f"run name '{options.run}' is not a plain word")

    # Read the abstract
    lef_path = os.path.join(options.views, LEF)
    outline, pins = read_lef(lef_path)
    note(f"{lef_path}, outline {plain(outline[0])} x {plain(outline[1])} um, {len(pins)} pins")
    tables = [outline_table(outline, options.run), pin_table(outline, pins, options.run), strap_table(pins, options.run)]

    # Read both corners
    corners = {corner: read_corner(corner, os.path.join(options.views, path)) for corner, path in CORNERS}
    tables += [clock_table(corners, options.run), arc_table(corners, options.run)]

    print("\n\n".join(tables))
    note(f"{len(tables)} tables for {options.run}")


if __name__ == "__main__":
    main()
