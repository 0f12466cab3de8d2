#!/usr/bin/env python3
# Flops and cells by unit

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

# Units in the order of the plan's table, with their main registers
UNITS = [
    ("lsu_issue", "intake and skid entries"),
    ("lsu_quad_agu", "stage 1 register"),
    ("lsu_sort", "stage 1 header"),
    ("lsu_alloc", "stage 3 register with matches and bucket slots, window, ring"),
    ("lsu_lane_map", "input queue, FIFO pointers, write data, prefetch buffer"),
    ("lsu_req_queue", "write flops, prefetch, request register"),
    ("lsu_line_buffer", "response, fill data, read and skid registers, slot bits"),
    ("lsu_return", "candidate, read pipeline, queue of read fields"),
    ("lsu_rotate", "none"),
    ("lsu_staging", "data and placement flops of the four entries"),
    ("lsu_store", "L1 write data register"),
    ("lsu_writeback", "order queue, writeback register"),
    ("lsu_config", "registers and crossings"),
]
LIBRARY_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
FLAVOURS = ["LVT", "SLVT"]
MACROS = ["fakeram7_64x256", "fakeregfile_128x64"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]


def fail(message):
    print(f"flops_by_unit: FAIL, {message}")
    sys.exit(1)


# Find the kit's libraries at the typical corner
def find_libraries(flow_home, out):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(folder):
        fail(f"no Liberty folder {folder}")
    libraries = {}
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            names = sorted(name for name in os.listdir(folder)
                           if re.fullmatch(rf"asap7sc7p5t_{group}_{flavour}_TT_nldm_\d+\.lib(\.gz)?", name))
            if len(names) != 1:
                fail(f"expected one {group} {flavour} TT library in {folder}, found {names}")
            source = os.path.join(folder, names[0])
            target = os.path.join(out, names[0].removesuffix(".gz"))
            if source.endswith(".gz"):
                with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            else:
                shutil.copyfile(source, target)
            libraries[(flavour, group)] = target
    macros = []
    for name in MACROS:
        path = os.path.join(folder, f"{name}.lib")
        if not os.path.isfile(path):
            fail(f"no Liberty view {path}")
        macros.append(path)
    return libraries, macros


# Run one Yosys script in the work folder
def run_yosys(name, script, out):
    with open(os.path.join(out, f"{name}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    print(f"flops_by_unit: running Yosys, log in {out}/{name}.log")
    command = ["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"]
    try:
        result = subprocess.run(command, cwd=out, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"Yosys did not start: {error}")
    if result.returncode != 0:
        fail(f"Yosys exits {result.returncode}, see {out}/{name}.log")
    try:
        return json.load(open(os.path.join(out, f"{name}.json")))["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {out}/{name}.json: {error}")


# Synthesize the RTL with the LVT cells
def synthesize(files, libraries, macros, lanes, out):
    sequential = libraries[("LVT", "SEQ")]
    cells = [path for (flavour, _), path in libraries.items() if flavour == "LVT"]
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    parameter = f" -G LANES={lanes}" if lanes else ""
    return run_yosys("rtl", [
        f"read_liberty -lib {sequential} {' '.join(macros)}",
        f"read_slang --top sabah_lsu{parameter} --keep-hierarchy --ignore-assertions {' '.join(files)}",
        "hierarchy -top sabah_lsu",
        "synth -top sabah_lsu",
        f"dfflibmap -liberty {sequential} {dont_use}",
        f"abc {' '.join('-liberty ' + cell for cell in cells)} {dont_use}",
        "opt_clean",
        "write_json rtl.json",
    ], out)


# Read a mapped netlist, such as the flow's synthesis
def read_netlist(netlist, libraries, macros, out):
    return run_yosys("netlist", [
        f"read_liberty -lib {' '.join(libraries.values())} {' '.join(macros)}",
        f"read_verilog {netlist}",
        "hierarchy -top sabah_lsu",
        "write_json netlist.json",
    ], out)


# Sort the cells of one module into flops, clock gates, macros and logic
def is_blackbox(module):
    return int(str(module.get("attributes", {}).get("blackbox", "0")), 2) != 0


def classify(module_cells, modules):
    counts = {"flops": 0, "gates": 0, "macros": 0, "cells": 0, "children": []}
    for name, cell in module_cells.items():
        kind = cell["type"]
        if kind in modules and not is_blackbox(modules[kind]):
            counts["children"].append((name, kind))
        elif kind.startswith("$"):
            fail(f"unmapped cell {kind} ({name}) left in the netlist")
        elif kind.startswith("ICG"):
            counts["gates"] += 1
        elif kind in MACROS:
            counts["macros"] += 1
        elif re.match(r"(DFF|ASYNC_DFF|DHL|DLL|SDF)", kind):
            counts["flops"] += 1
            counts["cells"] += 1
        else:
            counts["cells"] += 1
    return counts


# Sum a module and everything below it
def totals(kind, modules, cache):
    if kind in cache:
        return cache[kind]
    own = classify(modules[kind]["cells"], modules)
    result = {key: own[key] for key in ("flops", "gates", "macros", "cells")}
    for _, child in own["children"]:
        below = totals(child, modules, cache)
        for key in result:
            result[key] += below[key]
    cache[kind] = result
    return result


# Strip the parameter decoration that the front end gives a module name
def base_name(kind):
    kind = kind.lstrip("\\")
    kind = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", kind)
    kind = re.sub(r"^\$paramod\\", "", kind)
    return re.split(r"[$\\]", kind)[0]


# Count the flops and cells of each unit instance of the top
def count_units(modules, what):
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        fail(f"{what}: expected one top module, found {tops}")
    top = tops[0]
    cache = {}
    top_counts = classify(modules[top]["cells"], modules)
    rows = {}
    for instance, kind in sorted(top_counts["children"]):
        unit = base_name(kind)
        counts = totals(kind, modules, cache)
        print(f"flops_by_unit: {what}: {instance} ({unit}): {counts['flops']} flops, {counts['cells']} cells, "
              f"{counts['gates']} clock gates, {counts['macros']} macros")
        row = rows.setdefault(unit, {"instances": 0, "flops": 0, "cells": 0, "gates": 0, "macros": 0})
        row["instances"] += 1
        for key in ("flops", "cells", "gates", "macros"):
            row[key] += counts[key]
    unknown = sorted(set(rows) - {unit for unit, _ in UNITS} - {"lsu_sync"})
    if unknown:
        fail(f"{what}: units missing from the table: {unknown}")
    missing = sorted({unit for unit, _ in UNITS} - set(rows))
    if missing:
        fail(f"{what}: units of the table not found: {missing}")
    everything = totals(top, modules, cache)
    print(f"flops_by_unit: {what}: top level and reset synchronizer: "
          f"{top_counts['flops'] + rows.get('lsu_sync', {}).get('flops', 0)} flops")
    print(f"flops_by_unit: {what}: total {everything['flops']} flops, {everything['cells']} cells, "
          f"{everything['gates']} clock gates, {everything['macros']} macros")
    return rows, everything


def main():
    parser = argparse.ArgumentParser(description="Count flops and cells of each unit of sabah_lsu with Yosys")
    parser.add_argument("--out", default="build/flops_by_unit", help="work folder")
    parser.add_argument("--lanes", type=int, default=0, help="LANES override, default the RTL's own")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="mapped netlist, such as the flow's 1_2_yosys.v, for its cell counts")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    if not os.path.isfile(arguments.design):
        fail(f"no {arguments.design}")
    files = [os.path.abspath(name) for name in json.load(open(arguments.design))["files"]]
    for name in files:
        if not os.path.isfile(name):
            fail(f"no source {name}")
    if arguments.netlist and not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Count the RTL, and the netlist if given
    libraries, macros = find_libraries(flow_home, out)
    rows, everything = count_units(synthesize(files, libraries, macros, arguments.lanes, out), "RTL")
    netlist_rows = None
    if arguments.netlist:
        netlist_rows, netlist_everything = count_units(
            read_netlist(os.path.abspath(arguments.netlist), libraries, macros, out), "netlist")

    # Print the table for the plan
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - flops")
    print("     - clock gates")
    if netlist_rows:
        print("     - cells at synthesis")
    print("     - main registers")
    for unit, registers in UNITS:
        row = rows[unit]
        name = f"``{unit}``" + (f" x {row['instances']}" if row["instances"] > 1 else "")
        print(f"   * - {name}")
        print(f"     - {row['flops']:,}")
        print(f"     - {row['gates']:,}")
        if netlist_rows:
            print(f"     - {netlist_rows[unit]['cells']:,}")
        print(f"     - {registers}")
    print("   * - total, with the synchronizers and the top level")
    print(f"     - {everything['flops']:,}")
    print(f"     - {everything['gates']:,}")
    if netlist_rows:
        print(f"     - {netlist_everything['cells']:,}")
    print("     -")


if __name__ == "__main__":
    main()
