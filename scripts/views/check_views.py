#!/usr/bin/env python3
# Hand-off views against the routed design

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter

from liberty_supply import read_leakage_report

HERE = os.path.dirname(os.path.abspath(__file__))

# Ports timed through the view and on the routed netlist
PORTS = [
    ("iss_valid", "input", "clk"),
    ("iss_base[0]", "input", "clk"),
    ("wb_ready", "input", "clk"),
    ("l1_req_ready", "input", "clk"),
    ("l1_rsp_data[0]", "input", "clk"),
    ("iss_ready", "output", "clk"),
    ("wb_valid", "output", "clk"),
    ("wb_data[0]", "output", "clk"),
    ("l1_req_valid", "output", "clk"),
    ("l1_req_addr[0]", "output", "clk"),
    ("ahb_hsel", "input", "hclk"),
    ("ahb_haddr[2]", "input", "hclk"),
    ("ahb_hwdata[0]", "input", "hclk"),
    ("ahb_hreadyout", "output", "hclk"),
    ("ahb_hrdata[0]", "output", "hclk"),
]
CLOCKS = [("clk", 1000), ("hclk", 2500)]
LOAD_FF = 5.0

# Corners of the kit's Liberty
CORNERS = {
    "SS": {"voltage": 0.63, "temperature": 100.0, "liberty": "sabah_lsu_ss_0p63v_100c.lib", "spef": "sabah_lsu_ss.spef"},
    "FF": {"voltage": 0.77, "temperature": 0.0, "liberty": "sabah_lsu_ff_0p77v_0c.lib", "spef": "sabah_lsu_ff.spef"},
}

# Pin sides and layers of the floorplan
SIDES = [("iss_", "west"), ("wb_", "east"), ("l1_", "south"), ("ahb_", "north"), ("scan_", "north"),
         ("clk", "north"), ("hclk", "north"), ("rst_n", "north")]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}, "north": {"M5", "M7"}}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
SUPPLY_LAYER = "M9"
EPSILON = 1e-4


class Report:
    def __init__(self, path):
        self.passed = 0
        self.failed = 0
        self.channel = open(path, "w")

    def line(self, text):
        print(text, flush=True)
        self.channel.write(text + "\n")

    def item(self, ok, name, figure):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        self.line(f"{'PASS' if ok else 'FAIL'}  {name:<28} {figure}")


def fingerprint(paths, extra=""):
    digest = hashlib.sha1(extra.encode())
    for path in paths:
        status = os.stat(path)
        if status.st_size < 10_000_000:
            digest.update(open(path, "rb").read())
        else:
            digest.update(f"{os.path.realpath(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def run_session(report, name, tool, script, settings, log, threads):
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in settings.items()})
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", os.path.join(HERE, script)]
    start = time.time()
    with open(log, "w") as channel:
        try:
            status = subprocess.run(command, env=environment, stdout=channel, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    if status != 0:
        tail = ""
        with open(log) as channel:
            failures = [line.strip() for line in channel if "FAIL" in line or "Error" in line]
        if failures:
            tail = f": {failures[-1]}"
        report.item(False, name, f"{script} ended with {status} after {seconds:.0f} s, see {log}{tail}")
        return False
    report.line(f"      {name}: {script} took {seconds:.0f} s")
    return True


# Run a session unless a reused folder holds its result for the same inputs
def cached_session(report, options, name, script, settings, inputs, result, threads):
    # Key on what the session reads, with linked files resolved, not on where it writes
    read = {name: fingerprint([str(value)]) if os.path.isfile(str(value)) else str(value)
            for name, value in settings.items() if name not in ("VIEWS_OUT", "VIEWS_REPORT")}
    key = fingerprint(inputs, extra=open(os.path.join(HERE, script)).read() + open(os.path.join(HERE, "views_lib.tcl")).read() + repr(sorted(read.items())))
    key_file = result + ".key"
    if options.reuse:
        old = os.path.join(options.reuse, os.path.basename(result))
        if os.path.isfile(old) and os.path.isfile(old + ".key") and open(old + ".key").read() == key:
            if os.path.abspath(old) != os.path.abspath(result):
                shutil.copy(old, result)
                shutil.copy(old + ".key", key_file)
            report.line(f"      {name}: reused {old}")
            return True
    log = os.path.splitext(result)[0] + ".log"
    if os.path.isfile(key_file):
        os.remove(key_file)
    if not run_session(report, name, "openroad", script, settings, log, threads):
        return False
    with open(key_file, "w") as channel:
        channel.write(key)
    return True


def read_measures(path):
    values = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            label, kind, name, edge, clock, value, other = words
            values[(label, kind, name, edge)] = (float(value), other)
    return values


def read_liberty(path):
    text = open(path).read()
    facts = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE]+)\s*;", text, re.M)
        facts[key] = float(match.group(1)) if match else None
    facts["tree"] = {}
    for clock, _ in CLOCKS:
        match = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not match:
            continue
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-0-9.eE]+)\"\)", match.group(1))
            if found:
                facts["tree"][(clock, kind)] = float(found.group(1))
    match = re.search(r"^\s*leakage_power_unit\s*:\s*1([pnu])W\s*;", text, re.M)
    facts["leakage_scale"] = {"p": 1e-6, "n": 1e-3, "u": 1.0}[match.group(1)] if match else None
    cell = text[text.find('cell ("sabah_lsu")'):]
    match = re.search(r"^\s*area\s*:\s*([0-9.eE]+)\s*;", cell, re.M)
    facts["area"] = float(match.group(1)) if match else None
    found = re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE]+)\s*;", cell, re.M)
    facts["leakage"] = float(found[0]) if len(found) == 1 else None
    facts["supply"] = dict(re.findall(r'pg_pin\("(\w+)"\) \{\s*voltage_name : \w+;\s*pg_type : (\w+);', text))
    facts["ports"] = set()
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)', cell, re.M):
        facts["ports"].add(match.group(1))
    return facts


# Write a top that holds the view, for the timer
def write_wrapper(liberty, path):
    text = open(liberty).read()
    ranges = {match.group(1): (int(match.group(2)), int(match.group(3)))
              for match in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    cell = text[text.find('cell ("sabah_lsu")'):]
    ports = []
    for match in re.finditer(r'^    (bus|pin)\("([^"]+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);', cell, re.M):
        _, name, bus_type, direction = match.groups()
        if "[" not in name:
            ports.append((name, direction, ranges.get(bus_type)))
    if not ports:
        raise ValueError(f"{liberty} has no cell sabah_lsu with ports")
    lines = ["module views_top (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, bits in ports:
        lines.append(f"  {direction}{f' [{bits[0]}:{bits[1]}]' if bits else ''} {name};")
    lines.append("  sabah_lsu u_lsu (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None}
    text = open(path).read()
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if match:
        lef["size"] = (float(match.group(1)), float(match.group(2)))
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(float(word) for word in words[1:5])))
        lef["pins"][name] = {"use": use.group(1) if use else None, "rects": rects}
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                lef["obs"].setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                lef["obs"][layer].append(tuple(float(word) for word in words[1:5]))
    return lef


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def union_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# Find the parts of the outline that no obstruction covers and no pin explains
def uncovered(size, obstructions, allowed):
    xs = sorted({0.0, size[0]} | {x for rect in obstructions + allowed for x in (rect[0], rect[2]) if 0.0 <= x <= size[0]})
    free_area = 0.0
    stray = []
    for left, right in zip(xs, xs[1:]):
        if right - left < EPSILON:
            continue
        middle = (left + right) / 2
        covered = sorted((rect[1], rect[3]) for rect in obstructions if rect[0] <= middle <= rect[2])
        explained = [(rect[1], rect[3]) for rect in allowed if rect[0] <= middle <= rect[2]]
        at = 0.0
        gaps = []
        for low, high in covered + [(size[1], size[1])]:
            if low > at + EPSILON:
                gaps.append((at, low))
            at = max(at, high)
        for low, high in gaps:
            free_area += (right - left) * (high - low)
            inside = union_length([(max(low, a), min(high, b)) for a, b in explained if b > low and a < high])
            if inside < (high - low) - EPSILON:
                stray.append((left, low, right, high))
    return free_area, stray


def side_of(rect, size):
    if abs(rect[0]) < EPSILON:
        return "west"
    if abs(rect[2] - size[0]) < EPSILON:
        return "east"
    if abs(rect[1]) < EPSILON:
        return "south"
    if abs(rect[3] - size[1]) < EPSILON:
        return "north"
    return None


def expected_side(name):
    for prefix, side in SIDES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return side
    return None


def check_lef(report, lef_path, pins_path, liberty_ports):
    lef = read_lef(lef_path)
    die = None
    database = {}
    with open(pins_path) as channel:
        for line in channel:
            words = line.split()
            if words[0] == "die":
                die = tuple(float(word) for word in words[1:5])
            elif words[0] == "pin":
                database.setdefault(words[1], []).append((words[2], words[3], tuple(float(word) for word in words[4:8])))
    size = lef["size"]
    report.item(size is not None and die is not None and abs(size[0] - (die[2] - die[0])) < EPSILON and abs(size[1] - (die[3] - die[1])) < EPSILON,
                "lef_outline", f"SIZE {size} against the database die {die}")

    # Compare the pins with the database
    missing = sorted(set(database) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(database))
    moved = []
    for name, shapes in database.items():
        if name not in lef["pins"]:
            continue
        ours = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef["pins"][name]["rects"])
        theirs = sorted((layer, tuple(round(value, 3) for value in rect)) for _, layer, rect in shapes)
        if ours != theirs:
            moved.append(name)
    report.item(not missing and not extra and not moved, "lef_pins_match_database",
                f"{len(lef['pins'])} pins, {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}, {len(moved)} with other shapes {moved[:3]}")

    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.item(signals == liberty_ports, "lef_pins_match_liberty",
                f"{len(signals)} signal pins in the LEF, {len(liberty_ports)} in the SS Liberty, {len(signals ^ liberty_ports)} differ")

    # Judge sides and layers
    wrong_side = []
    wrong_layer = []
    counts = {}
    for name in sorted(signals):
        want = expected_side(name)
        for layer, rect in lef["pins"][name]["rects"]:
            side = side_of(rect, size)
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
            if side != want:
                wrong_side.append(f"{name} on {side}, not {want}")
            if side in SIDE_LAYERS and layer not in SIDE_LAYERS[side]:
                wrong_layer.append(f"{name} on {layer}")
    summary = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counts.items(), key=lambda item: str(item[0])))
    report.item(not wrong_side, "lef_pin_sides", f"{summary}; {len(wrong_side)} off their side {wrong_side[:3]}")
    report.item(not wrong_layer, "lef_pin_layers", f"M4/M6 west and east, M5/M7 north and south; {len(wrong_layer)} on another layer {wrong_layer[:3]}")
    clock = [rect for layer, rect in lef["pins"].get("clk", {"rects": []})["rects"]]
    middle = size[0] / 2
    offset = min((abs((rect[0] + rect[2]) / 2 - middle) for rect in clock), default=None)
    report.item(offset is not None and offset <= 2.0, "lef_clock_pin_middle", f"clk {offset if offset is None else round(offset, 3)} um from the middle of the north edge (at most 2)")

    # Judge the supply pins
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {layer for pin in supply.values() for layer, _ in pin["rects"]}
    straps = ", ".join(f"{name} {len(pin['rects'])} straps" for name, pin in sorted(supply.items()))
    report.item(set(supply) == {"VDD", "VSS"} and layers == {SUPPLY_LAYER}, "lef_supply_pins", f"{straps} on {sorted(layers)}")

    # Judge the obstructions
    obstructed = sorted(layer for layer in lef["obs"] if layer.startswith("M"))
    blocked = []
    strays = []
    free = []
    for layer in SIGNAL_LAYERS:
        rects = lef["obs"].get(layer, [])
        allowed = []
        for name in signals:
            for pin_layer, rect in lef["pins"][name]["rects"]:
                if pin_layer != layer:
                    continue
                if any(overlaps(rect, obstruction) for obstruction in rects):
                    blocked.append(f"{name} on {layer}")
                reach = 2 * PITCH[layer]
                allowed.append((rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach))
        area, stray = uncovered(size, rects, allowed)
        free.append(f"{layer} {area:.2f}")
        strays.extend(f"{layer} {tuple(round(value, 3) for value in rect)}" for rect in stray)
    report.item(all(layer in lef["obs"] for layer in SIGNAL_LAYERS), "lef_obstruction_layers", f"metal obstructions on {obstructed}")
    report.item(not blocked, "lef_pin_access", f"{len(blocked)} signal pins overlap an obstruction on their layer {blocked[:3]}")
    report.item(not strays, "lef_no_false_access",
                f"open area by layer (um2): {', '.join(free)}; {len(strays)} openings more than two pitches from a pin {strays[:3]}")
    over_supply = [rect for rect in lef["obs"].get(SUPPLY_LAYER, []) for name in supply for layer, pin in supply[name]["rects"] if overlaps(rect, pin)]
    report.item(not over_supply, "lef_supply_access", f"{len(over_supply)} {SUPPLY_LAYER} obstructions over a supply pin")
    return lef


def read_clock_report(path):
    facts = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"clock_report: (\S+)", line)
            if match and "database" not in facts:
                facts["database"] = match.group(1)
            match = re.match(r"\s*parasitics: (.*)", line)
            if match:
                facts["parasitics"] = match.group(1).strip()
            match = re.match(r"\s*(\w+) latency: min ([0-9.]+) ps, mean ([0-9.]+) ps, max ([0-9.]+) ps", line)
            if match:
                facts[match.group(1)] = tuple(float(match.group(index)) for index in (2, 3, 4))
    return facts


def sdc_lines(path):
    return [line.rstrip() for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--gds", required=True, help="the streamed GDS of the routed design")
    parser.add_argument("--func-sdc", required=True, help="the functional mode's SDC in the constraints folder")
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--signoff-timing", required=True, help="the timing folder of the sign-off run of the same database")
    parser.add_argument("--leakage-reports", required=True, help="the folder of the leakage reports that the views took, leakage_SS.rpt and leakage_FF.rpt")
    parser.add_argument("--signoff-leakage", required=True, help="the leakage report at SS of make signoff on the same database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", help="a folder of an earlier check whose measurements may serve")
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    report = Report(os.path.join(options.out, "views_check.rpt"))
    report.line(f"views_check: {options.views} against {options.odb}")
    report.line(f"      tolerance {options.tolerance} ps on every timing figure, ports timed from the clock edge at the block's pins, outputs loaded with {LOAD_FF} fF")
    views = options.views

    # Require every view
    files = {
        "gds": os.path.join(views, "gds", "sabah_lsu.gds"),
        "lef": os.path.join(views, "lef", "sabah_lsu.lef"),
        "netlist": os.path.join(views, "netlist", "sabah_lsu.v"),
        "sdc_func": os.path.join(views, "sdc", "sabah_lsu_func.sdc"),
        "sdc_shift": os.path.join(views, "sdc", "sabah_lsu_shift.sdc"),
    }
    for corner, facts in CORNERS.items():
        files[f"lib_{corner}"] = os.path.join(views, "lib", facts["liberty"])
        files[f"spef_{corner}"] = os.path.join(views, "spef", facts["spef"])
    absent = [name for name, path in files.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.item(not absent, "views_present", f"{len(files) - len(absent)} of {len(files)} views, missing {absent}")
    if absent:
        report.line(f"views_check: {report.passed} passed, {report.failed} failed")
        sys.exit(1)

    ports_file = os.path.join(options.out, "ports.txt")
    with open(ports_file, "w") as channel:
        channel.write("".join(f"{name} {direction} {clock}\n" for name, direction, clock in PORTS))
    common = {"VIEWS_FLOW_CONFIG": options.flow_config, "VIEWS_PORTS": ports_file, "VIEWS_LOAD_FF": LOAD_FF}

    # List the database's pins
    pins_file = os.path.join(options.out, "database_pins.txt")
    database_ok = run_session(report, "database_pins", "openroad", "check_pins.tcl",
                              {"VIEWS_ODB": options.odb, "VIEWS_OUT": pins_file}, os.path.join(options.out, "database_pins.log"), options.threads)

    # The abstract's outline, for the Liberty views' area
    size = read_lef(files["lef"])["size"]
    outline = size[0] * size[1] if size else None

    liberty_ports = set()
    for corner, facts in CORNERS.items():
        liberty = read_liberty(files[f"lib_{corner}"])
        if corner == "SS":
            liberty_ports = liberty["ports"]

        # Judge the corner of the view
        voltage, temperature = liberty["nom_voltage"], liberty["nom_temperature"]
        report.item(voltage is not None and temperature is not None and abs(voltage - facts["voltage"]) < 1e-6 and abs(temperature - facts["temperature"]) < 1e-6,
                    f"liberty_corner_{corner}", f"{voltage} V, {temperature} C (want {facts['voltage']} V, {facts['temperature']} C)")
        report.item(liberty["supply"] == {"VDD": "primary_power", "VSS": "primary_ground"}, f"liberty_supply_{corner}",
                    f"supply pins {liberty['supply']}")

        # The macro's outline and leakage
        report.item(outline is not None and liberty["area"] is not None and abs(liberty["area"] - outline) < 0.01,
                    f"liberty_area_{corner}", f"area {liberty['area']} um2, the abstract's outline {outline if outline is None else round(outline, 3)} um2")
        reference, problem = read_leakage_report(os.path.join(options.leakage_reports, f"leakage_{corner}.rpt"))
        view = None if liberty["leakage"] is None or liberty["leakage_scale"] is None else liberty["leakage"] * liberty["leakage_scale"]
        ok = reference is not None and reference["corner"] == corner and view is not None and \
            abs(view - reference["cells"] - reference["macros"]) <= 0.01
        report.item(ok, f"liberty_leakage_{corner}",
                    f"view {view if view is None else round(view, 2)} uW; leakage report at {corner} "
                    f"{problem if reference is None else '%.2f uW of standard cells and %.2f uW of macros' % (reference['cells'], reference['macros'])}")
        if corner == "SS":
            signoff, signoff_problem = read_leakage_report(options.signoff_leakage)
            report.item(reference is not None and signoff is not None and signoff["corner"] == "SS" and reference["cells"] == signoff["cells"],
                        "leakage_report_SS", f"views' report {problem if reference is None else reference['cells']} uW of standard cells, "
                        f"{options.signoff_leakage} {signoff_problem if signoff is None else signoff['cells']} uW")

        # Time the ports on the routed netlist and through the view
        routed = os.path.join(options.out, f"routed_{corner}.tsv")
        clocks = os.path.join(options.out, "func_clocks.sdc")
        routed_ok = prepare_clocks(report, options) and cached_session(report, options, f"routed_{corner}", "check_routed.tcl", dict(common, **{
            "VIEWS_CORNER": corner, "VIEWS_NETLIST": files["netlist"], "VIEWS_SPEF_FILE": files[f"spef_{corner}"],
            "VIEWS_SDC": clocks, "VIEWS_OUT": routed, "VIEWS_REPORT": os.path.join(options.out, f"routed_{corner}.rpt")}),
            [files["netlist"], files[f"spef_{corner}"], clocks], routed, options.threads)
        wrapper = os.path.join(options.out, f"wrapper_{corner}.v")
        view = os.path.join(options.out, f"view_{corner}.tsv")
        try:
            write_wrapper(files[f"lib_{corner}"], wrapper)
            view_ok = run_session(report, f"view_{corner}", "openroad", "check_liberty.tcl", dict(common, **{
                "VIEWS_LEF": files["lef"], "VIEWS_LIBERTY": files[f"lib_{corner}"], "VIEWS_WRAPPER": wrapper,
                "VIEWS_CLOCKS": " ".join(f"{name} {period}" for name, period in CLOCKS), "VIEWS_OUT": view}),
                os.path.join(options.out, f"view_{corner}.log"), options.threads)
        except ValueError as error:
            report.item(False, f"view_{corner}", str(error))
            view_ok = False
        if not (routed_ok and view_ok):
            report.item(False, f"port_timing_{corner}", "the sessions above did not finish")
            continue
        measured = read_measures(routed)
        seen = read_measures(view)

        # Compare setup, hold and clock to output
        report.line(f"      {corner}: port, figure, edge, routed (ps), view (ps), difference, routed with 5% OCV")
        worst = 0.0
        compared = 0
        for name, direction, _ in PORTS:
            for kind in (("setup", "hold") if direction == "input" else ("output",)):
                for edge in ("rise", "fall"):
                    value = measured.get(("routed", kind, name, edge))
                    mine = seen.get(("view", kind, name, edge))
                    if value is None or mine is None:
                        report.item(False, f"port_timing_{corner}", f"no {kind} for {name} ({edge}) on the routed netlist or through the view")
                        continue
                    difference = mine[0] - value[0]
                    derated = measured.get(("derated", kind, name, edge), (float("nan"), ""))[0]
                    worst = max(worst, abs(difference))
                    compared += 1
                    report.line(f"      {name:<16} {kind:<6} {edge:<4} {value[0]:9.2f} {mine[0]:9.2f} {difference:7.2f} {derated:9.2f}")
        expected = sum(4 if direction == "input" else 2 for _, direction, _ in PORTS)
        report.item(compared == expected and worst <= options.tolerance, f"port_timing_{corner}",
                    f"{compared} of {expected} figures, worst difference {worst:.2f} ps (at most {options.tolerance})")

        # Compare the clock tree paths with the routed latencies
        for clock, _ in CLOCKS:
            for kind, key in (("min", "early_min"), ("max", "late_max")):
                tree = liberty["tree"].get((clock, kind))
                latency = measured.get(("routed", "latency", clock, key), (None, ""))[0]
                ok = tree is not None and latency is not None and abs(tree - latency) <= options.tolerance
                report.item(ok, f"insertion_{corner}_{clock}_{kind}",
                            f"view {kind}_clock_tree_path {tree} ps, routed {key.replace('_', ' ')} {latency} ps without derates or port driver")

        # Reproduce the clock report at SS
        if corner == "SS":
            if not os.path.isfile(options.clock_report):
                report.item(False, "clock_report_SS", f"cannot read {options.clock_report}")
                continue
            clock_report = read_clock_report(options.clock_report)
            same = os.path.realpath(clock_report.get("database", "")) == os.path.realpath(options.odb)
            report.item(same, "clock_report_database", f"{options.clock_report} reports {clock_report.get('database')}, parasitics {clock_report.get('parasitics')}")
            for clock, _ in CLOCKS:
                figures = clock_report.get(clock)
                ours = tuple(measured.get(("driven", "latency", clock, key), (None, ""))[0] for key in ("late_min", "late_mean", "late_max"))
                ok = same and figures is not None and None not in ours and all(abs(a - b) <= options.tolerance for a, b in zip(figures, ours))
                report.item(ok, f"clock_report_{clock}",
                            f"report min/mean/max {figures} ps, measured here with 5% OCV and the clock port driven {tuple(round(value, 1) for value in ours if value is not None)} ps; "
                            f"the view's figures {liberty['tree'].get((clock, 'min'))} to {liberty['tree'].get((clock, 'max'))} ps leave both out")

    # Judge the abstract against the database
    if database_ok:
        check_lef(report, files["lef"], pins_file, liberty_ports)

    # Compare the netlist's ports with the LEF
    header = open(files["netlist"]).read(2_000_000)
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", header, re.M):
        _, bits, high, low, name = match.groups()
        if bits:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                declared.add(f"{name}[{index}]")
        else:
            declared.add(name)
    report.item(declared == liberty_ports, "netlist_ports", f"{len(declared)} port bits in the netlist, {len(liberty_ports)} in the Liberty, {len(declared ^ liberty_ports)} differ")

    # Read each SDC view and the mode's own SDC, each in a session of its own
    for mode in ("func", "shift"):
        texts = {}
        for origin, sdc in (("view", files[f"sdc_{mode}"]), ("constraints", os.path.join(os.path.dirname(os.path.abspath(options.func_sdc)), f"sabah_lsu_{mode}.sdc"))):
            written = os.path.join(options.out, f"sdc_{mode}_{origin}.sdc")
            inputs = [options.odb, files["spef_SS"], sdc] + ([os.path.join(os.path.dirname(sdc), name) for name in ("sabah_lsu_clocks.tcl", "sabah_lsu_ports.tcl")] if origin == "constraints" else [])
            if cached_session(report, options, f"sdc_{mode}_{origin}", "check_sdc.tcl", {
                    "VIEWS_CORNER": "SS", "VIEWS_FLOW_CONFIG": options.flow_config, "VIEWS_ODB": options.odb,
                    "VIEWS_SPEF_FILE": files["spef_SS"], "VIEWS_SDC": sdc, "VIEWS_OUT": written}, inputs, written, options.threads):
                texts[origin] = sdc_lines(written)
        if len(texts) != 2:
            report.item(False, f"sdc_{mode}", "a session above did not finish")
            continue
        differing = sum(((Counter(texts["view"]) - Counter(texts["constraints"])) + (Counter(texts["constraints"]) - Counter(texts["view"]))).values())
        report.item(differing == 0, f"sdc_{mode}", f"{len(texts['view'])} constraint lines as the timer holds them at SS, {differing} differ from the mode's own SDC read alike")

        # Compare with what sign-off read, as information
        effective = os.path.join(options.signoff_timing, mode, "SS", "effective.sdc")
        if os.path.isfile(effective):
            theirs = sdc_lines(effective)
            apart = sum(((Counter(texts["view"]) - Counter(theirs)) + (Counter(theirs) - Counter(texts["view"]))).values())
            report.line(f"      sdc_{mode}: {apart} lines differ from sign-off's {effective} (not judged)")

    # Compare the GDS with the streamed one
    digests = []
    for path in (files["gds"], options.gds):
        digest = hashlib.sha256()
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                digest.update(block)
        digests.append(digest.hexdigest())
    report.item(digests[0] == digests[1], "gds_copy", f"{files['gds']} and {options.gds} {'are the same' if digests[0] == digests[1] else 'differ'}")

    report.line(f"views_check: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


# Write the clocks of the functional mode without its port budgets
def prepare_clocks(report, options):
    target = os.path.join(options.out, "func_clocks.sdc")
    command = [sys.executable, os.path.join(HERE, "flatten_sdc.py"), "--sdc", options.func_sdc, "--out", target, "--without", "sabah_lsu_ports.tcl"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        report.item(False, "func_clocks", (result.stdout + result.stderr).strip())
        return False
    return True


if __name__ == "__main__":
    main()
