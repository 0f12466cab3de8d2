#!/usr/bin/env python3
# Supply pins of the Liberty view

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(text):
    print(f"liberty_supply: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--out", required=True)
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

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"liberty_supply: {options.out}, VDD at {voltage} V and VSS as supply pins")


if __name__ == "__main__":
    main()
