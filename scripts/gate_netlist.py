# Gate netlist reader for the gate simulations

import os
import re
import subprocess
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|/\*.*?\*/"
    r"|//[^\n]*"
    r"|\(\*.*?\*\)"
    r"|[()\[\]{}.,;:=]",
    re.S,
)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins, start, end):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.start = start
        self.end = end


def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "scan_flop"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def is_output_pin(cell, pin):
    if pin in OUTPUT_PINS:
        return True
    return cell.startswith("fake") and pin.endswith("_out")


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.alias = {}
        self._parse()
        self._connect()

    # Split the text into tokens with their offsets
    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("/*") or token.startswith("//") or token.startswith("(*"):
                continue
            yield token, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def peek():
            return tokens[position][0] if position < len(tokens) else None

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: unexpected end of file")
            token = tokens[position]
            if expected is not None and token[0] != expected:
                raise NetlistError(f"{self.path}: expected '{expected}' at offset {token[1]}, found '{token[0]}'")
            position += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def reference():
            token = take()[0]
            if token == "{":
                parts = []
                while peek() != "}":
                    parts.append(reference())
                    if peek() == ",":
                        take(",")
                take("}")
                return parts
            if "'" in token:
                return token
            net = name(token)
            if peek() == "[":
                take("[")
                bit = take()[0]
                take("]")
                net = f"{net}[{bit}]"
            return net

        modules = 0
        while position < len(tokens):
            token = take()[0]
            if token != "module":
                raise NetlistError(f"{self.path}: expected a module, found '{token}'")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module; write the netlist flat from a database")
            self.top = name(take()[0])
            while take()[0] != ";":
                pass
            while True:
                token, start, _ = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take("[")
                        high = int(take()[0])
                        take(":")
                        low = int(take()[0])
                        take("]")
                        width = (high, low)
                    while True:
                        signal = name(take()[0])
                        if token != "wire":
                            self.ports[signal] = token
                            if width:
                                step = -1 if width[0] >= width[1] else 1
                                self.port_bits[signal] = [f"{signal}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                            else:
                                self.port_bits[signal] = [signal]
                        if take()[0] == ";":
                            break
                    continue
                if token == "assign":
                    left = reference()
                    take("=")
                    right = reference()
                    take(";")
                    if isinstance(left, list) or isinstance(right, list):
                        raise NetlistError(f"{self.path}: concatenation in an assign at offset {start}")
                    self.alias[left] = right
                    continue
                cell = name(token)
                instance = name(take()[0])
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[0]
                    take("(")
                    pins[pin] = None if peek() == ")" else reference()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                end = take(";")[2]
                self.instances[instance] = Instance(instance, cell, pins, start, end)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    # Index every net's driver and loads
    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.port_of_net = {}
        for port, direction in self.ports.items():
            for bit in self.port_bits[port]:
                net = self.resolve(bit)
                self.port_of_net.setdefault(net, []).append((bit, direction))
                if direction == "input":
                    self.driver[net] = ("port", bit)
        for instance in self.instances.values():
            for pin, net in list(instance.pins.items()):
                if net is None or isinstance(net, list):
                    continue
                net = self.resolve(net)
                instance.pins[pin] = net
                if is_output_pin(instance.cell, pin):
                    if net in self.driver and self.driver[net][0] != "const":
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_net(self, bit):
        return self.resolve(bit)

    # Trace a clock pin back to its port through buffers and clock gates
    def clock_source(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            instance = driver[0]
            kind = cell_kind(instance.cell)
            if kind == "clock_gate":
                net = instance.pins.get("CLK")
            elif kind in ("buffer", "inverter"):
                net = instance.pins.get("A")
            else:
                return None
        return None

    # Trace a net back through buffers to a port
    def buffered_source(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            instance = driver[0]
            if cell_kind(instance.cell) != "buffer":
                return f"{instance.name} ({instance.cell})"
            net = instance.pins.get("A")
        return None

    # Find the scan inputs and scan output ports that a net reaches
    # The walk passes buffers and inverters, which repair and hold fixing
    # may have put on a scan path, and counts the inverters.
    def scan_loads(self, net, scan_out):
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit, direction in self.port_of_net.get(net, []):
                if direction == "output" and bit.startswith(scan_out + "["):
                    found.append(("port", bit, parity))
            for instance, pin in self.loads.get(net, []):
                kind = cell_kind(instance.cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = instance.pins.get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, parity))
        return found


# Derive the scan chains from the connectivity
# Each chain is followed forward from its scan input. Every scan flop that
# the input reaches counts towards the chain's length, so a chain that skips
# flops keeps its full count and the shift shows the difference.
def scan_chains(netlist, count, scan_in="scan_in", scan_out="scan_out"):
    chains = []
    owner = {}
    faults = []
    for index in range(count):
        start_bit = f"{scan_in}[{index}]"
        end_bit = f"{scan_out}[{index}]"
        if start_bit not in netlist.port_bits.get(scan_in, []) or end_bit not in netlist.port_bits.get(scan_out, []):
            raise NetlistError(f"scan port pair {index} missing in {netlist.path}")
        reached = []
        path = None
        frontier = [(netlist.port_net(start_bit), 0, [])]
        seen = set()
        while frontier:
            net, parity, route = frontier.pop(0)
            loads = netlist.scan_loads(net, scan_out)
            if len(loads) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in loads)
                source = route[-1].name if route else start_bit
                faults.append(f"chain {index}: {source} feeds {len(loads)} scan inputs ({names})")
            for kind, item, hop_parity in loads:
                if kind == "port":
                    if item != end_bit:
                        faults.append(f"chain {index}: reaches {item}")
                    elif path is None:
                        path = (route, parity ^ hop_parity)
                    continue
                if item.name in seen:
                    faults.append(f"chain {index}: loop at {item.name}")
                    continue
                seen.add(item.name)
                reached.append(item)
                if item.name in owner:
                    faults.append(f"chain {index}: {item.name} is also on chain {owner[item.name]}")
                owner[item.name] = index
                output = item.pins.get("QN")
                if output is None:
                    faults.append(f"chain {index}: {item.name} has no QN net")
                    continue
                frontier.append((output, parity ^ hop_parity ^ 1, route + [item]))
        if path is None:
            last = reached[-1].name if reached else start_bit
            faults.append(f"chain {index}: no path from {start_bit} to {end_bit}, trace ends after {last}")
            inverted = len(reached) % 2
        else:
            # Count the inverters on the path, and the flops that the input reaches
            inverters = path[1] ^ (len(path[0]) % 2)
            inverted = (len(reached) + inverters) % 2
            if len(path[0]) != len(reached):
                faults.append(f"chain {index}: {len(reached)} flops reached but {len(path[0])} on the path to {end_bit}")
        clocks = sorted({str(netlist.clock_source(flop.pins.get("CLK"))) for flop in reached})
        if len(clocks) > 1:
            faults.append(f"chain {index}: flops on clocks {', '.join(clocks)}")
        if "None" in clocks:
            faults.append(f"chain {index}: a flop has no clock from a port")
        chains.append({
            "index": index,
            "flops": reached,
            "length": len(reached),
            "inverted": inverted,
            "clock": clocks[0] if len(clocks) == 1 else "/".join(clocks),
            "path": path[0] if path else None,
        })
    return chains, owner, faults


# Check what lies outside the chains
def scan_coverage(netlist, owner, scan_enable="scan_en"):
    faults = []
    notes = []
    scan_flops = [instance for instance in netlist.instances.values() if cell_kind(instance.cell) == "scan_flop"]
    plain_flops = [instance for instance in netlist.instances.values() if cell_kind(instance.cell) == "flop"]
    orphans = [instance.name for instance in scan_flops if instance.name not in owner]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    unsynchronized = [instance.name for instance in plain_flops if not re.search(r"_sync/", instance.name)]
    if unsynchronized:
        faults.append(f"{len(unsynchronized)} plain flops outside a synchronizer, first {unsynchronized[0]}")
    in_sync = [instance.name for instance in scan_flops if re.search(r"_sync/", instance.name)]
    if in_sync:
        faults.append(f"{len(in_sync)} scan flops inside a synchronizer, first {in_sync[0]}")
    for instance in scan_flops + [item for item in netlist.instances.values() if cell_kind(item.cell) == "clock_gate"]:
        source = netlist.buffered_source(instance.pins.get("SE"))
        if source != scan_enable:
            faults.append(f"{instance.name}: SE comes from {source}, not {scan_enable}")
            break
    notes.append(f"{len(scan_flops)} scan flops, {len(plain_flops)} plain synchronizer flops")
    return faults, notes


# Write the platform's combinational models under each flavour's names
# The platform ships its cell models for RVT only, so the other flavours are
# renamed copies. Its sequential models are replaced by tb/gate_cells.v.
def cell_library(netlist, platform_verilog, folder):
    flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", instance.cell) for instance in netlist.instances.values()) if match})
    sources = sorted(
        os.path.join(platform_verilog, "stdcell", name)
        for name in os.listdir(os.path.join(platform_verilog, "stdcell"))
        if re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_RVT_.*\.v$", name)
    )
    sources.append(os.path.join(platform_verilog, "stdcell", "empty.v"))
    if len(sources) != 5:
        raise NetlistError(f"expected four combinational model files and empty.v in {platform_verilog}/stdcell")
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavour in flavours:
        target = os.path.join(folder, f"asap7_{flavour}.v")
        with open(target, "w") as out:
            for source in sources:
                with open(source) as file:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", file.read()))
                out.write("\n")
        files.append(target)
    return flavours, files


# Compile a testbench with the netlist and run it
# Returns the simulation's lines, or None when it could not run to its end.
def simulate(name, testbench, top, netlist, libraries, root, folder, plusargs, timeout, echo):
    binary = os.path.join(folder, f"{top}.vvp")
    sources = [
        os.path.join(root, testbench),
        os.path.join(root, "tb/gate_cells.v"),
        *libraries,
        os.path.join(root, "models/fakeram7_64x256.sv"),
        os.path.join(root, "models/fakeregfile_128x64.sv"),
        netlist.path,
    ]
    lanes = len(netlist.port_bits.get("iss_mask", []))
    command = ["iverilog", "-g2012", "-s", top, f"-P{top}.LANES={lanes}", "-o", binary] + sources
    print(f"{name}: compiling {testbench} with iverilog")
    try:
        with open(os.path.join(folder, "compile.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL, iverilog did not finish: {error}")
        return None
    if result.returncode != 0:
        print(f"{name}: FAIL, iverilog exits {result.returncode}, see {folder}/compile.log")
        return None

    print(f"{name}: simulating, log in {folder}/sim.log")
    lines = []
    started = time.time()
    try:
        with open(os.path.join(folder, "sim.log"), "w") as log:
            process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if any(line.startswith(prefix) for prefix in echo):
                    print(f"  {line.rstrip()}")
                if time.time() - started > timeout:
                    process.kill()
                    print(f"{name}: FAIL, simulation passed its {timeout} s limit")
                    return None
            process.wait()
    except OSError as error:
        print(f"{name}: FAIL, cannot run vvp: {error}")
        return None
    if process.returncode != 0:
        print(f"{name}: FAIL, vvp exits {process.returncode}")
        return None
    return lines
