# Gate simulations against broken netlists

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist

SHORT_CHAIN = 5
CUT_CHAIN = 9
ENABLE_CHAIN = 12


# Set one pin of an instance to new text
def set_pin(edits, netlist, instance, pin, text):
    statement = netlist.text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\(([^()]*)\)" % pin)
    if not pattern.search(statement):
        raise SystemExit(f"gate_bad: {instance.name} has no pin {pin}")
    edits.append((instance.start, instance.end, pattern.sub(lambda match: f".{pin}({text})", statement, count=1)))


def pin_text(netlist, instance, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, netlist.text[instance.start:instance.end])
    if not match:
        raise SystemExit(f"gate_bad: {instance.name} has no pin {pin}")
    return match.group(1)


# Write a copy of the netlist with the edits applied
def write_copy(netlist, edits, path):
    text = netlist.text
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(path, "w") as file:
        file.write(text)


# Run one script and keep its output
def run(script, netlist, folder):
    command = [sys.executable, os.path.join(ROOT, "scripts", script), "--netlist", netlist, "--out", folder]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder + ".log"), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Show the gate simulations failing on broken netlists.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/sabah_lsu/base/6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/gate/bad"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        print(f"gate_bad: FAIL, cannot read {arguments.netlist}")
        return 1
    print(f"gate_bad: reading {arguments.netlist}")
    netlist = gate_netlist.Netlist(arguments.netlist)
    chains, _, faults = gate_netlist.scan_chains(netlist, 16)
    if faults:
        print(f"gate_bad: FAIL, the original netlist already has chain faults: {faults[0]}")
        return 1
    failed = 0

    # Break three chains in one copy
    # Chain 5 skips one flop, chain 9 is cut in the middle, and one flop of
    # chain 12 loses its scan enable.
    edits = []
    path = chains[SHORT_CHAIN]["path"]
    middle = len(path) // 2
    set_pin(edits, netlist, path[middle + 1], "SI", pin_text(netlist, path[middle], "SI"))
    print(f"gate_bad: chain {SHORT_CHAIN} skips {path[middle].name}")
    path = chains[CUT_CHAIN]["path"]
    middle = len(path) // 2
    set_pin(edits, netlist, path[middle], "SI", "")
    print(f"gate_bad: chain {CUT_CHAIN} is cut at the scan input of {path[middle].name}")
    path = chains[ENABLE_CHAIN]["path"]
    middle = len(path) // 2
    set_pin(edits, netlist, path[middle], "SE", "")
    print(f"gate_bad: chain {ENABLE_CHAIN} flop {path[middle].name} loses its scan enable")
    broken = os.path.join(arguments.out, "scan_broken.v")
    write_copy(netlist, edits, broken)

    # Expect exactly the broken chains to fail the shift
    print(f"gate_bad: running scan_shift on {broken}")
    code, lines = run("scan_shift.py", broken, os.path.join(arguments.out, "scan_shift"))
    verdicts = {}
    for line in lines:
        match = re.match(r"\s*chain (\d+): expected .*, (pass|FAIL)$", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
    failing = sorted(index for index, verdict in verdicts.items() if verdict == "FAIL")
    for line in lines:
        if re.match(r"\s*chain (%d|%d|%d):" % (SHORT_CHAIN, CUT_CHAIN, ENABLE_CHAIN), line) or "SCAN" in line:
            print(f"  {line.strip()}")
    if code == 1 and len(verdicts) == 16 and failing == [SHORT_CHAIN, CUT_CHAIN, ENABLE_CHAIN]:
        print(f"gate_bad: scan_shift fails the broken chains {failing} and passes the other 13, as expected")
    else:
        print(f"gate_bad: FAIL, scan_shift exits {code} with failing chains {failing} of {len(verdicts)} judged")
        failed += 1

    # Leave the flop behind iss_ready without data
    net = netlist.port_net("iss_ready")
    flop = None
    for _ in range(16):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        instance = driver[0]
        if gate_netlist.cell_kind(instance.cell) in ("scan_flop", "flop"):
            flop = instance
            break
        net = instance.pins.get("A")
    if flop is None:
        print("gate_bad: FAIL, no flop found behind iss_ready")
        return 1
    edits = []
    set_pin(edits, netlist, flop, "D", "")
    broken = os.path.join(arguments.out, "reset_broken.v")
    write_copy(netlist, edits, broken)
    print(f"gate_bad: {flop.name} behind iss_ready has its D pin left open")

    # Expect iss_ready known on the original and unknown on the copy
    # The original is run too, so that the case shows the copy's fault and
    # not one that both netlists share.
    counts = {}
    for name, netlist_path in (("original", arguments.netlist), ("broken", broken)):
        print(f"gate_bad: running four_state on the {name} netlist")
        code, lines = run("four_state.py", netlist_path, os.path.join(arguments.out, f"four_state_{name}"))
        counts[name] = (code, [line.strip() for line in lines if "iss_ready is" in line])
        for line in counts[name][1][:2] + [line.strip() for line in lines if "control iss_ready" in line or "FOUR-STATE" in line]:
            print(f"  {line}")
    if counts["original"][1]:
        print("gate_bad: FAIL, iss_ready is already unknown on the original netlist")
        failed += 1
    elif counts["broken"][0] == 1 and counts["broken"][1]:
        print("gate_bad: four_state fails the copy on the unknown iss_ready, which the original never shows, as expected")
    else:
        print(f"gate_bad: FAIL, four_state exits {counts['broken'][0]} on the copy and reports iss_ready {len(counts['broken'][1])} times")
        failed += 1

    if failed:
        print(f"gate_bad: FAIL, {failed} of 2 broken netlists not caught")
        return 1
    print("gate_bad: PASS, both broken netlists caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
