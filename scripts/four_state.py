# Four-state reset simulation of a gate netlist

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Reset a gate netlist from an unknown start and look for unknown control outputs.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/sabah_lsu/base/6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/gate/four_state"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlist and write its cell models
    if not os.path.isfile(arguments.netlist):
        print(f"four_state: FAIL, cannot read {arguments.netlist}")
        return 1
    print(f"four_state: reading {arguments.netlist}")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog")
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        flavours, libraries = gate_netlist.cell_library(netlist, platform, os.path.join(arguments.out, "cells"))
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"four_state: FAIL, {error}")
        return 1
    print(f"four_state: {len(netlist.instances)} instances, cell flavours {', '.join(flavours)}")

    # Run the reset sequence
    lines = gate_netlist.simulate(
        "four_state", "tb/gate_reset_tb.sv", "gate_reset_tb", netlist, libraries, ROOT, arguments.out,
        [], arguments.timeout, ("four_state:", "FOUR-STATE"))
    if lines is None:
        return 1

    # Judge the verdict
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    seconds = time.time() - started
    with open(os.path.join(arguments.out, "report.txt"), "w") as file:
        file.write(f"netlist {arguments.netlist}\n")
        for line in lines:
            if line.startswith("four_state:") or line.startswith("FOUR-STATE"):
                file.write(line + "\n")
        file.write(f"seconds {seconds:.0f}\n")
    if len(verdicts) != 1 or not verdicts[0].startswith("FOUR-STATE PASS"):
        unknown = [line.split()[2] for line in lines if line.startswith("four_state: control ")]
        if unknown:
            print(f"four_state: unknown control outputs: {', '.join(unknown)}")
        print(f"four_state: FAIL after {seconds:.0f} s: {verdicts[-1] if verdicts else 'the testbench gave no verdict'}")
        return 1
    print(f"four_state: PASS, {seconds:.0f} s, report {arguments.out}/report.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
