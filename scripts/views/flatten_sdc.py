#!/usr/bin/env python3
# Flattened SDC of one mode

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\[file join \$constraints_dir (\S+)\]\s*$")
FOLDER = re.compile(r"^\s*set constraints_dir\b")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


def fail(text):
    print(f"flatten_sdc: FAIL, {text}")
    sys.exit(1)


def flatten(path, folder, seen, without):
    lines = []
    with open(path) as handle:
        text = handle.read().splitlines()
    for number, line in enumerate(text, 1):
        if FOLDER.match(line):
            if lines and lines[-1].startswith("#") and (number == len(text) or not text[number].strip()):
                lines.pop()
            continue
        match = SOURCE.match(line)
        if match:
            name = match.group(1)
            if name in without:
                if lines and lines[-1].startswith("#"):
                    lines.pop()
                continue
            included = os.path.join(folder, name)
            if not os.path.isfile(included):
                fail(f"{path}:{number} sources {name}, which is missing")
            if included in seen:
                fail(f"{path}:{number} sources {name} a second time")
            lines.append(f"# ---- {name}")
            lines.extend(flatten(included, folder, seen | {included}, without))
            lines.append(f"# ---- end of {name}")
            continue
        stripped = line.strip()
        if stripped.startswith("source ") and SIGNOFF_SDC not in stripped:
            fail(f"{path}:{number} sources a file that this script cannot inline: {stripped}")
        if "constraints_dir" in line:
            fail(f"{path}:{number} uses constraints_dir outside a source line")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-driver", action="store_true")
    parser.add_argument("--without", action="append", default=[], help="a sourced file to leave out")
    options = parser.parse_args()

    # Inline the shared files
    folder = os.path.dirname(os.path.abspath(options.sdc))
    lines = flatten(os.path.abspath(options.sdc), folder, set(), set(options.without))

    # Drop the boundary drivers for the timing views
    # write_timing_model adds the clock port's driver delay to every arc, so
    # the views are written from a copy that drives no port.
    if options.no_driver:
        drivers = [line for line in lines if DRIVER.match(line)]
        if len(drivers) != 1:
            fail(f"expected one set_driving_cell line in {options.sdc}, found {len(drivers)}")
        lines = [line for line in lines if not DRIVER.match(line)]

    mode = os.path.splitext(os.path.basename(options.sdc))[0]
    header = [f"# Sabah-LSU {mode}, flattened from {os.path.relpath(options.sdc)}"]
    if options.no_driver:
        header.append("# Ports are left undriven for write_timing_model.")
    for name in options.without:
        header.append(f"# {name} is left out.")
    body = lines[1:] if lines and lines[0].startswith("#") else lines
    body = [line for index, line in enumerate(body) if line.strip() or (index and body[index - 1].strip())]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(header + [""] + body) + "\n")
    print(f"flatten_sdc: {options.out} from {options.sdc}{' without drivers' if options.no_driver else ''}")


if __name__ == "__main__":
    main()
