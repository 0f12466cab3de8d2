# Scan shift simulation of a gate netlist

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/sabah_lsu/base/6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/gate/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    problems = []

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        print(f"scan_shift: FAIL, cannot read {arguments.netlist}")
        return 1
    print(f"scan_shift: reading {arguments.netlist}")
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        chains, owner, faults = gate_netlist.scan_chains(netlist, CHAINS)
        coverage_faults, notes = gate_netlist.scan_coverage(netlist, owner)
    except gate_netlist.NetlistError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    problems += faults + coverage_faults
    print(f"scan_shift: {len(netlist.instances)} instances, {'; '.join(notes)}")

    # List the chains that the connectivity gives
    for chain in chains:
        print(f"scan_shift: chain {chain['index']:2d} on {chain['clock']:5s} {chain['length']:5d} flops, {'inverted' if chain['inverted'] else 'true'}")
    for fault in faults + coverage_faults:
        print(f"scan_shift: netlist fault: {fault}")

    # Write the expected chains for the testbench
    if max(chain["length"] for chain in chains) > 0xFFFF:
        print("scan_shift: FAIL, a chain is longer than the testbench's 16-bit count")
        return 1
    chain_file = os.path.join(arguments.out, "chains.hex")
    with open(chain_file, "w") as file:
        for chain in chains:
            file.write(f"{(chain['inverted'] << 16) | chain['length']:08x}\n")

    # Build the simulation
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog")
    try:
        flavours, libraries = gate_netlist.cell_library(netlist, platform, os.path.join(arguments.out, "cells"))
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"scan_shift: FAIL, no cell models: {error}")
        return 1
    print(f"scan_shift: cell flavours {', '.join(flavours)}")
    lines = gate_netlist.simulate(
        "scan_shift", "tb/gate_scan_tb.sv", "gate_scan_tb", netlist, libraries, ROOT, arguments.out,
        [f"+chains={chain_file}"], arguments.timeout, ("scan:", "chain", "SCAN"))
    if lines is None:
        return 1

    # Judge the simulation
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    judged = {}
    for line in lines:
        match = re.match(r"chain (\d+): expected (\d+) flops \w+, marker after (\d+) shifts.*, (pass|FAIL)$", line)
        if match:
            judged[int(match.group(1))] = (int(match.group(3)), match.group(4))
    if len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
        problems.append(verdicts[-1] if verdicts else "the testbench gave no verdict")
    if sorted(judged) != list(range(CHAINS)):
        problems.append(f"the testbench judged {len(judged)} of {CHAINS} chains")
    for index, (found, verdict) in sorted(judged.items()):
        if verdict != "pass":
            problems.append(f"chain {index}: shift fails, marker after {found} shifts for {chains[index]['length']} flops")

    # Write the report
    report = os.path.join(arguments.out, "report.txt")
    with open(report, "w") as file:
        file.write(f"netlist {arguments.netlist}\n")
        file.write(f"{'chain':>5} {'clock':>5} {'flops':>6} {'output':>9} {'found':>6} {'shift':>6}\n")
        for chain in chains:
            found, verdict = judged.get(chain["index"], (0, "none"))
            file.write(f"{chain['index']:5d} {chain['clock']:>5} {chain['length']:6d} {'inverted' if chain['inverted'] else 'true':>9} {found:6d} {verdict:>6}\n")
        for problem in problems:
            file.write(f"problem: {problem}\n")
        file.write(f"seconds {time.time() - started:.0f}\n")
    total = sum(chain["length"] for chain in chains)
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        print(f"scan_shift: FAIL after {time.time() - started:.0f} s, report {report}")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains with {total} flops shift intact, {time.time() - started:.0f} s, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
