# ---------------------------------------------------------------------------
# gate_common.py   Netlist reading and Icarus runs for gate checks
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys

KIT_REF     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT_REF, "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(KIT_REF, "sg13g2_sram", "verilog")
SRAM_FILES  = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER      = re.compile(r"assign$|sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER    = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE  = re.compile(r"sg13g2_s?lgcp_\d+$")
AND2        = re.compile(r"sg13g2_and2_\d+$")
NO_LOGIC    = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")

# Flop output delay in the run-time models, far below any half period
CLOCK_TO_Q_NS = 0.1


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

INSTANCE   = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\);",
                        re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
PORT       = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    def net(self, pin):
        nets = self.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.drivers = {}
        self.driven_twice = []
        self.loads = {}
        self.inputs = set()
        self.outputs = {}

        for direction, msb, lsb, name in PORT.findall(self.text):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs[bit] = bit

        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, nets in CONNECTION.findall(body):
                pins[pin] = [n.strip() for n in nets.strip("{}").split(",") if n.strip()]
            instance = Instance(cell, name.strip(), pins, match.start(), match.end())
            self.instances[instance.name] = instance
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            self.driven_twice.append(net)
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

        # write_verilog joins an output port to its net with an assign; any
        # other assign is taken as a buffer
        for target, source in ASSIGN.findall(self.text):
            if target in self.outputs:
                self.outputs[target] = source
                if target in self.drivers:
                    self.driven_twice.append(target)
                continue
            alias = Instance("assign", f"assign {target}", {"A": [source], "X": [target]}, 0, 0)
            if target in self.drivers:
                self.driven_twice.append(target)
            self.drivers[target] = (alias, "X")
            self.loads.setdefault(source, []).append((alias, "A"))
        self.port_of = {net: port for port, net in self.outputs.items()}

        if "cyanite_sync" not in re.findall(r"^\s*module\s+(\w+)", self.text, re.M):
            raise CheckError(f"{path} holds no module cyanite_sync")
        if not self.instances:
            raise CheckError(f"{path} holds no cell instances")

    def flops(self):
        return [i for i in self.instances.values() if "SCD" in i.pins]

    def clock_source(self, net):
        # Back through buffers, inverters and clock gates to an input port
        seen = set()
        while net not in self.inputs:
            if net in seen or net not in self.drivers:
                return None
            seen.add(net)
            instance, _ = self.drivers[net]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.net("A")
            elif CLOCK_GATE.match(instance.cell):
                net = instance.net("CLK")
            else:
                return None
        return net

    def output_driver(self, port):
        # The flop behind an output port, through buffers
        net = self.outputs.get(port)
        while net in self.drivers:
            instance, pin = self.drivers[net]
            if BUFFER.match(instance.cell):
                net = instance.net("A")
            else:
                return instance
        return None

    def cone(self, nets):
        # Cells whose outputs reach the nets through logic, up to flops and
        # macros, which are included but not entered
        cells = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            instance, _ = self.drivers[net]
            cells.add(instance.name)
            if "SCD" in instance.pins or instance.cell.startswith("RM_"):
                continue
            for pin, inputs in instance.pins.items():
                if pin not in OUTPUT_PINS:
                    pending.extend(inputs)
        return cells

    def without(self, keep):
        # Text of the netlist with every other cell removed
        parts = []
        position = 0
        for instance in sorted(self.instances.values(), key=lambda i: i.start):
            if instance.name not in keep:
                parts.append(self.text[position:instance.start])
                position = instance.end
        parts.append(self.text[position:])
        return "".join(parts)

    def write_logic(self, path, keep=None):
        # Copy for simulation without fill, decap and antenna cells
        if keep is None:
            keep = set(self.instances)
        keep = {name for name in keep
                if name in self.instances and not NO_LOGIC.match(self.instances[name].cell)}
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(self.without(keep))
        return path

    def replace_pin(self, instance, pin, net, bit=None):
        # Text of the netlist with one pin, or one bit of a bus pin, of one
        # instance reconnected
        nets = list(instance.pins.get(pin, []))
        if not nets or (bit is not None and bit >= len(nets)):
            raise CheckError(f"pin {pin} of {instance.name} not found")
        if bit is None:
            nets = [net]
        else:
            nets[len(nets) - 1 - bit] = net
        # An escaped name ends at white space
        names = [n + " " if n.startswith("\\") else n for n in nets]
        joined = names[0] if bit is None else "{" + ", ".join(names) + "}"
        body = self.text[instance.start:instance.end]
        edited, count = re.subn(r"\.%s\s*\((\{[^}]*\}|[^()]*)\)" % pin,
                                lambda match: f".{pin}({joined})", body)
        if count != 1:
            raise CheckError(f"pin {pin} of {instance.name} not found")
        return self.text[:instance.start] + edited + self.text[instance.end:]


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

def write_cell_models(folder):
    # Icarus takes neither the kit's ifnone paths nor the delayed signals of
    # its timing checks, so the copy drops every specify block and wires the
    # pins straight in. With zero delay a flop behind a deeper clock branch
    # takes its neighbour's new Q, so every flop output gets a small delay.
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text, flops = re.subn(r"^(\s*)(ihp_dff\w*) \(", r"\1\2 #%s (" % CLOCK_TO_Q_NS, text, flags=re.M)
    if flops == 0:
        raise CheckError("no flop found in the kit's cell models")
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "sg13g2_stdcell.v")
    with open(cells, "w") as handle:
        handle.write(text)
    return [cells] + models_of_kit()


def models_of_kit():
    return [os.path.join(CELL_MODELS, "sg13g2_udp.v")] + \
        [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(folder, bench, netlist, plusargs, timeout):
    os.makedirs(folder, exist_ok=True)
    for path in [os.path.join(CELL_MODELS, "sg13g2_stdcell.v")] + models_of_kit():
        if not os.path.isfile(path):
            raise CheckError(f"model {path} not found")
    models = write_cell_models(os.path.join(folder, "models"))

    image = os.path.join(folder, "sim.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, bench, netlist] + models
    run_command = ["vvp", "-n", image] + plusargs
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        for command, limit in ((compile_command, 300), (run_command, timeout)):
            handle.write("$ " + " ".join(command) + "\n")
            handle.flush()
            try:
                done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      text=True, timeout=limit)
            except FileNotFoundError:
                raise CheckError(f"{command[0]} not installed")
            except subprocess.TimeoutExpired:
                raise CheckError(f"{command[0]} timed out after {limit} s (log {log})")
            handle.write(done.stdout)
            if done.returncode != 0:
                raise CheckError(f"{command[0]} exited with {done.returncode} (log {log})")
    return done.stdout


def bench_findings(output, labels):
    # FAIL lines and observations of a bench, which must end with a verdict
    lines = [line for line in output.splitlines() if line.split()[:1] and line.split()[0] in labels]
    failures = [line[5:] for line in output.splitlines() if line.startswith("FAIL ")]
    if "GATE PASS" not in output and "GATE FAIL" not in output:
        raise CheckError("bench ended without a verdict")
    if "GATE FAIL" in output and not failures:
        failures.append("bench failed")
    return failures, lines


# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

def finish(folder, check, failures, summary):
    verdict = "FAIL" if failures else "PASS"
    line = f"{check} {verdict}: {'; '.join(failures) if failures else summary}"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "result.txt"), "w") as handle:
        handle.write(line + "\n")
    print(line)
    sys.exit(1 if failures else 0)
