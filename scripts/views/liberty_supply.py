#!/usr/bin/env python3
# Supply pins, area and leakage of the Liberty view
#
# write_timing_model gives the supplies as plain inputs, the cells' area
# without a closing semicolon instead of the macro's outline, and no leakage.
# This script names the rails, sets the area to the abstract's outline and
# writes the block's leakage at the view's corner from the project's leakage
# report of the same layout (scripts/leakage_report.tcl).

import argparse
import os
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
CELL = 'cell ("sabah_lsu") {'


def fail(text):
    print(f"liberty_supply: FAIL, {text}")
    sys.exit(1)


# The standard-cell and macro leakage of a leakage report, in uW
# Returns the figures and an empty text, or None and what is wrong. The view
# check reads the report through this too.
def read_leakage_report(path):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    text = open(path).read()
    failed = re.findall(r"^FAIL .*$", text, re.M)
    if failed:
        return None, f"{path} holds a failed item: {failed[0]}"
    cells = re.findall(r"^PASS  leakage_cells +([0-9.]+) uW of standard-cell leakage at (\w+)", text, re.M)
    macros = re.findall(r"^ +macros \(SRAMs and register file\): ([0-9.]+) uW at (\w+)", text, re.M)
    if len(cells) != 1 or len(macros) != 1:
        return None, f"{path} gives {len(cells)} standard-cell and {len(macros)} macro leakage lines, expected one each"
    if cells[0][1] != macros[0][1]:
        return None, f"{path} gives standard cells at {cells[0][1]} and macros at {macros[0][1]}"
    return {"corner": cells[0][1], "cells": float(cells[0][0]), "macros": float(macros[0][0])}, ""


# The abstract's outline, in um2
def read_outline(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(path).read(), re.M)
    if not match:
        fail(f"{path} gives no SIZE")
    return float(match.group(1)) * float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--leakage-report", required=True, help="the leakage report of the same layout at this corner")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    options = parser.parse_args()
    text = open(options.raw).read()

    # Name the rails at the library's voltage
    match = re.search(r"^(\s*)nom_voltage\s*:\s*([-0-9.eE]+)\s*;\n", text, re.M)
    if not match:
        fail(f"{options.raw} gives no nom_voltage")
    indent, voltage = match.group(1), match.group(2)
    rails = f"{indent}voltage_map (VDD, {voltage});\n{indent}voltage_map (VSS, 0);\n"
    text = text[:match.end()] + rails + text[match.end():]

    # Turn the supply ports into supply pins
    # write_timing_model lists VDD and VSS as plain inputs without timing,
    # which a top would take for signals left unconstrained.
    for name, kind in SUPPLIES.items():
        pattern = re.compile(rf'^(\s*)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}}\n', re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"expected one timing-free pin {name} in {options.raw}, found {len(found)}")
        text = pattern.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};\n{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}\n', text)

    # Give the macro its outline's area and its leakage
    unit = re.findall(r"^\s*leakage_power_unit\s*:\s*1pW\s*;", text, re.M)
    if len(unit) != 1:
        fail(f"{options.raw} does not give its leakage in pW")
    if text.count(CELL) != 1:
        fail(f"expected one {CELL} in {options.raw}, found {text.count(CELL)}")
    area = re.compile(r"^(\s*)area : ([0-9.]+) *;?\n", re.M)
    start = text.index(CELL)
    match = area.search(text, start)
    if not match or text.rfind("\n", start, match.start()) != start + len(CELL):
        fail(f"{options.raw} gives no area on the line after {CELL}")
    outline = read_outline(options.lef)
    leakage, problem = read_leakage_report(options.leakage_report)
    if leakage is None:
        fail(problem)
    if leakage["corner"] != options.corner:
        fail(f"{options.leakage_report} is of corner {leakage['corner']}, the view of {options.corner}")
    cells, macros = leakage["cells"], leakage["macros"]
    total = (cells + macros) * 1e6
    text = (text[:match.start()] + f"{match.group(1)}area : {outline:.3f};\n" +
            f"{match.group(1)}cell_leakage_power : {total:.1f};\n" + text[match.end():])

    # Say where the leakage comes from in the library's comment
    comment = re.compile(r'^(\s*)comment\s*:\s*"";\n', re.M)
    if len(comment.findall(text)) != 1:
        fail(f"expected one empty library comment in {options.raw}")
    words = (f"cell_leakage_power at {options.corner}: standard cells {cells:.2f} uW and SRAMs and register file "
             f"{macros:.2f} uW, each cell at its Liberty mean over its states")
    text = comment.sub(lambda match: f'{match.group(1)}comment : "{words}";\n', text, count=1)

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"liberty_supply: {options.out}, VDD at {voltage} V and VSS as supply pins, area {outline:.3f} um2, "
          f"leakage {cells + macros:.2f} uW at {options.corner}")


if __name__ == "__main__":
    main()
