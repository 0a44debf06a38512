#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

MAX_CHAIN_LENGTH = 1000

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (\\\S+)                                   # escaped identifier
  | (\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+) # sized constant
  | (\d+)                                     # number
  | ([A-Za-z_][A-Za-z0-9_$]*)                 # identifier
  | ([()\[\]{}:;,.=\#])                       # punctuation
""", re.VERBOSE)

CONSTANT_BITS = {"0": 0, "1": 1, "x": 2, "z": 3}


def fail(message):
    print(f"FAIL: {message}")


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        escaped, constant, number, name, punctuation = match.groups()
        if escaped:
            tokens.append(("id", escaped))
        elif constant:
            tokens.append(("const", constant.replace(" ", "")))
        elif number:
            tokens.append(("num", number))
        elif name:
            tokens.append(("id", name))
        else:
            tokens.append(("p", punctuation))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("?", "z")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("'", bit) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SyntaxError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_group(self):
        depth = 0
        while True:
            kind, value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return
            if kind == "eof":
                raise SyntaxError("unbalanced parentheses")

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id" and value not in ("input", "output", "inout", "wire"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            self.take()
            if self.peek()[1] in ("wire", "reg"):
                self.take()
            declared = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()[1]
                if declared:
                    module.ranges[name] = declared
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if keyword in ("supply0", "supply1"):
                    module.assigns.append(([(name, None)], [("'", keyword[-1])]))
                if self.peek()[1] == "=":
                    self.take()
                    module.assigns.append((module.bits(name), self.expression(module)))
                if self.take()[1] == ";":
                    break
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.take()[1] == ";":
                    break
        elif self.peek()[0] == "id" and self.peek(1)[0] in ("id", "p"):
            self.instance(module)
        else:
            raise SyntaxError(f"unexpected '{keyword}' in module {module.name}")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.take()[1]
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise SyntaxError(f"positional connection on {cell} {name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] != ")":
                connections[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return module.bits(value)


def read_cell_pins(paths):
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for group in re.findall(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", match.group(2), flags=re.S):
                group = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", group)
                names.update(name.strip() for name in group.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# FLAT CONNECTIVITY
class Design:
    def __init__(self, modules, top, cell_outputs):
        self.modules = modules
        self.top = modules[top]
        self.cell_outputs = cell_outputs
        self.parent = [0, 1, 2, 3]          # the four constant levels come first
        self.cells = []                     # (path, type)
        self.pins = []                      # (cell, pin, net, output)
        self.ports = {}
        bound = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                bound[bit] = self.new_net()
                self.ports[bit] = bound[bit]
        self.elaborate(self.top, "", bound)
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second < 4:
            first, second = second, first
        if first < 4 and second < 4:
            return
        self.parent[second] = first

    def elaborate(self, module, path, bound):
        local = {}

        def net(bit):
            if bit[0] == "'":
                return CONSTANT_BITS[bit[1]]
            if bit in bound:
                return bound[bit]
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for left, right in module.assigns:
            for first, second in zip(reversed(left), reversed(right)):
                self.union(net(first), net(second))

        for cell, name, connections in module.instances:
            instance_path = path + name.lstrip("\\").rstrip()
            child = self.modules.get(cell)
            if child is not None:
                child_bound = {}
                for pin, bits in connections.items():
                    for port_bit, bit in zip(reversed(child.bits(pin)), reversed(bits)):
                        child_bound[port_bit] = net(bit)
                self.elaborate(child, instance_path + "/", child_bound)
                continue
            index = len(self.cells)
            self.cells.append((instance_path, cell))
            outputs = self.cell_outputs.get(model_name(cell))
            if outputs is None:
                raise KeyError(f"no simulation model gives the pins of cell {cell}")
            for pin, bits in connections.items():
                if len(bits) == 1:
                    self.pins.append((index, pin, net(bits[0]), pin in outputs))
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        self.pins.append((index, f"{pin}[{offset}]", net(bit), pin in outputs))

    def finish(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.cell_pins = defaultdict(dict)
        for cell, pin, net, output in self.pins:
            root = self.find(net)
            self.cell_pins[cell][pin] = root
            (self.drivers if output else self.loads)[root].append((cell, pin))
        self.port_nets = {}
        for bit, net in self.ports.items():
            root = self.find(net)
            self.port_nets[bit] = root
            direction = self.top.directions.get(bit[0])
            (self.drivers if direction == "input" else self.loads)[root].append((("port", bit), None))

    def type_of(self, cell):
        return self.cells[cell][1]

    def name_of(self, cell):
        return self.cells[cell][0]

    def outputs_of(self, cell):
        return self.cell_outputs[model_name(self.type_of(cell))]

    def output_net(self, cell):
        for pin, net in self.cell_pins[cell].items():
            if pin in self.outputs_of(cell):
                return net
        return None

    # Follow a net back through buffers, inverters and clock gates to the
    # port that drives it.
    def source_port(self, net, through_gates=True):
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            if net < 4:
                return "constant " + "01xz"[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "undriven net" if not drivers else "several drivers"
            cell, pin = drivers[0]
            if isinstance(cell, tuple):
                return ("inverted " if inverted else "") + port_name(cell[1])
            kind = self.type_of(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = self.cell_pins[cell].get("A", 0)
                inverted ^= bool(INVERTER.match(kind))
            elif through_gates and CLOCK_GATE.match(kind):
                net = self.cell_pins[cell].get("CLK", 0)
            else:
                return f"{kind} {self.name_of(cell)}"
        return "a loop"


# The kit's models are of the regular threshold voltage only, and serve the
# low and super-low ones too.
def model_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def port_name(bit):
    name = bit[0].lstrip("\\").rstrip()
    return name if bit[1] is None else f"{name}[{bit[1]}]"


def read_design(netlists, top, models):
    modules = {}
    for path in netlists:
        modules.update(Parser(tokenize(Path(path).read_text())).modules())
    if top not in modules:
        raise KeyError(f"module {top} is in none of {', '.join(map(str, netlists))}")
    return Design(modules, top, read_cell_pins(models))


# CHAIN TRACING
def scan_targets(design, net, inverted):
    # Scan inputs and scan outputs reachable from one net through buffers and
    # inverters, with the inversion picked up on the way
    found = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen or net < 4:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if isinstance(cell, tuple):
                if cell[1][0] == "scan_out":
                    found.append((cell, inverted))
                continue
            kind = design.type_of(cell)
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append((cell, inverted))
            elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                output = design.output_net(cell)
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(kind))))
    return found


def trace_chains(design, domains):
    failures = 0
    chains = []
    on_chain = {}
    scan_in = sorted(bit[1] for bit in design.port_nets if bit[0] == "scan_in")
    if not scan_in:
        fail("the netlist has no scan_in port")
        return 1, chains

    for index in scan_in:
        net = design.port_nets[("scan_in", index)]
        inverted = False
        flops = []
        end = None
        while True:
            targets = scan_targets(design, net, inverted)
            if len(targets) != 1:
                where = f"scan_in[{index}]" if not flops else f"flop {design.name_of(flops[-1])}"
                if not targets:
                    reason = "reaches no scan input or scan_out"
                else:
                    names = [port_name(t[0][1]) if isinstance(t[0], tuple) else design.name_of(t[0])
                             for t in targets[:4]]
                    reason = f"forks to {len(targets)} scan inputs ({', '.join(names)})"
                fail(f"chain {index}: {where} {reason} after {len(flops)} flops")
                failures += 1
                break
            target, inverted = targets[0]
            if isinstance(target, tuple):
                end = target[1][1]
                break
            if target in on_chain:
                fail(f"chain {index}: flop {design.name_of(target)} is already on chain {on_chain[target]}")
                failures += 1
                break
            on_chain[target] = index
            flops.append(target)
            net = design.cell_pins[target].get("QN")
            if net is None:
                fail(f"chain {index}: flop {design.name_of(target)} has no QN connection")
                failures += 1
                break
            inverted = not inverted
        chains.append({"index": index, "flops": flops, "end": end, "inverted": inverted})

    # CHAIN RULES
    for chain in chains:
        index = chain["index"]
        if chain["end"] is None:
            continue
        if chain["end"] != index:
            fail(f"chain {index}: scan_in[{index}] ends on scan_out[{chain['end']}]")
            failures += 1
        if len(chain["flops"]) > MAX_CHAIN_LENGTH:
            fail(f"chain {index}: {len(chain['flops'])} flops, over {MAX_CHAIN_LENGTH}")
            failures += 1
        if not chain["flops"]:
            fail(f"chain {index}: no flops between scan_in and scan_out")
            failures += 1
        clocks = {design.source_port(design.cell_pins[flop].get("CLK", 0)) for flop in chain["flops"]}
        chain["clock"] = ", ".join(sorted(clocks))
        if len(clocks) > 1:
            fail(f"chain {index}: flops of several clocks ({chain['clock']})")
            failures += 1
        wanted = domains.get(index)
        if wanted and clocks and clocks != {wanted}:
            fail(f"chain {index}: clocked by {chain['clock']}, where {wanted} is wanted")
            failures += 1

    # FLOPS AND ENABLES
    flops = [cell for cell, (path, kind) in enumerate(design.cells) if FLOP.match(kind)]
    missing = [cell for cell in flops if cell not in on_chain]
    if missing:
        names = ", ".join(design.name_of(cell) for cell in missing[:5])
        fail(f"{len(missing)} of {len(flops)} flops are on no chain (first: {names})")
        failures += 1
    enables = defaultdict(list)
    for cell in flops:
        if SCAN_FLOP.match(design.type_of(cell)):
            enables[design.source_port(design.cell_pins[cell].get("SE", 0), False)].append(cell)
    for source, cells in sorted(enables.items()):
        if source != "scan_en":
            fail(f"scan enable from {source} on {len(cells)} of {len(flops)} flops (first: {design.name_of(cells[0])})")
            failures += 1
    return failures, chains


def trace(arguments):
    design = read_design(arguments.netlist, arguments.top, arguments.models)
    domains = {}
    for rule in arguments.clock:
        clock, chains = rule.split("=")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                domains[index] = clock
    failures, chains = trace_chains(design, domains)
    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"{arguments.top}: {len(chains)} chains, {flops} flops on chains, "
          f"{sum(1 for _, kind in design.cells if FLOP.match(kind))} flops in the netlist")
    print(f"{'chain':>5} {'flops':>6} {'end':>8} {'inverted':>8}  clock")
    for chain in chains:
        end = "-" if chain["end"] is None else f"[{chain['end']}]"
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {end:>8} {int(chain['inverted']):>8}  "
              f"{chain.get('clock', '-')}")
    return failures, chains, design


def trace_command(arguments):
    failures, chains, design = trace(arguments)
    if failures:
        print(f"scan chains: FAIL ({failures})")
        return 1
    print("scan chains: pass")
    return 0


# SIMULATION
def prepare_netlist(source, target):
    text = Path(source).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    text = re.sub(r"\bSDFH(x[1-4])_ASAP7_75t_R\b", r"SDFH\1_delayed", text)
    Path(target).write_text(text)


def prepare_command(arguments):
    prepare_netlist(arguments.source, arguments.target)
    return 0


def stub_module(module):
    lines = [f"module {module.name}_stub ("]
    lines.append(",\n".join(f"  {module.directions[port]} "
                            + (f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else "")
                            + port for port in module.ports))
    lines.append(");\nendmodule\n")
    return "\n".join(lines)


def write_chains(chains, checked, path, margin, flipped=()):
    lengths = [len(chain["flops"]) for chain in chains if chain["index"] in checked]
    shifts = max(lengths, default=0) + margin
    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int SHIFTS = {shifts};",
             "int length [CHAINS];", "bit inverted [CHAINS];", "bit checked [CHAINS];", "", "initial begin"]
    for slot, chain in enumerate(chains):
        lines.append(f"  length[{slot}] = {len(chain['flops'])};")
        lines.append(f"  inverted[{slot}] = {int(chain['inverted'] ^ (chain['index'] in flipped))};")
        lines.append(f"  checked[{slot}] = {int(chain['index'] in checked)};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# The partitions of a top level are simulated one at a time, each as gates
# inside the top's own netlist while the others are empty stubs. A partition
# chain is checked in the run of its partition, and the top's chains in every
# run. The four runs go side by side.
def run_command(arguments):
    failures, chains, design = trace(arguments)
    if failures:
        print(f"scan chains: FAIL ({failures})")
        return 1
    print("scan chains: pass")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    for number, netlist in enumerate(arguments.netlist):
        target = work / f"netlist_{number}.v"
        prepare_netlist(netlist, target)
        sources.append(target)

    partitions = []
    if arguments.partition:
        partitions = [name for cell, name, _ in design.top.instances if cell == arguments.partition]
        partitions = [name.lstrip("\\").rstrip() for name in partitions]
    owner = {}
    for chain in chains:
        homes = {path.split("/")[0] for path in (design.name_of(flop) for flop in chain["flops"]) if "/" in path}
        homes &= set(partitions)
        if len(homes) > 1:
            fail(f"chain {chain['index']}: flops in partitions {', '.join(sorted(homes))}")
            return 1
        owner[chain["index"]] = homes.pop() if homes else None

    runs = []
    for name in partitions or [None]:
        folder = work / (name or "all")
        folder.mkdir(exist_ok=True)
        checked = {index for index, home in owner.items() if home in (None, name)}
        write_chains(chains, checked, folder / "chains.svh", arguments.margin, arguments.flip_expected)
        run_sources = list(sources)
        if name is not None:
            module = design.modules[arguments.partition]
            top_source = sources[0].read_text()
            for other in partitions:
                if other != name:
                    top_source = re.sub(r"^(\s*)" + re.escape(arguments.partition) + r"(\s+\\?" + re.escape(other) + r"\s)",
                                        r"\1" + arguments.partition + r"_stub\2", top_source, count=1, flags=re.M)
            (folder / "top.v").write_text(top_source + "\n" + stub_module(module))
            run_sources = [folder / "top.v"] + sources[1:]
        runs.append((name or "all", folder, run_sources))

    processes = []
    for name, folder, run_sources in runs:
        command = ["iverilog", "-g2012", "-o", str(folder / "shift.vvp"), "-I", str(folder), "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in arguments.define]
        command += [arguments.testbench] + [str(source) for source in run_sources] + arguments.sim_models
        processes.append(subprocess.Popen(
            f"{shlex.join(command)} > {folder}/compile.log 2>&1 && "
            f"timeout {arguments.timeout} vvp -n {folder}/shift.vvp > {folder}/shift.log 2>&1",
            shell=True))
        while sum(process.poll() is None for process in processes) >= arguments.jobs:
            time.sleep(1)
    for process in processes:
        process.wait()

    bad = 0
    for name, folder, _ in runs:
        log = (folder / "shift.log").read_text() if (folder / "shift.log").exists() else ""
        verdict = [line for line in log.splitlines() if line.startswith("scan shift:")]
        for line in log.splitlines():
            if line.startswith("chain "):
                print(f"{name}: {line}")
        if verdict and verdict[-1].startswith("scan shift: pass"):
            print(f"{name}: {verdict[-1]}")
        else:
            compile_log = (folder / "compile.log").read_text().strip().splitlines()
            errors = [line for line in compile_log if "error" in line.lower()][:5]
            print(f"{name}: {verdict[-1] if verdict else 'scan shift: FAIL (no verdict; see ' + str(folder) + ')'}")
            for line in errors:
                print(f"{name}: {line}")
            bad += 1
    if bad:
        print(f"scan shift: FAIL ({bad} of {len(runs)} runs)")
        return 1
    print(f"scan shift: pass ({len(chains)} chains)")
    return 0


# FIXTURE STITCHING
# Joins the flops of a synthesized netlist into chains in name order, the way
# the placement stitcher would, with one fault on request.
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


def stitch_command(arguments):
    text = Path(arguments.netlist).read_text()
    flops = [match for match in INSTANCE.finditer(text) if SCAN_FLOP.match(match.group(2))]
    flops.sort(key=lambda match: match.group(3))

    groups = [(list(range(arguments.chains)), flops)]
    if arguments.clock:
        design = read_design([arguments.netlist], arguments.top, arguments.models)
        clock_of = {design.name_of(cell): design.source_port(design.cell_pins[cell].get("CLK", 0))
                    for cell, (path, kind) in enumerate(design.cells) if SCAN_FLOP.match(kind)}
        groups = []
        for rule in arguments.clock:
            clock, ports = rule.split("=")
            first, _, last = ports.partition("-")
            members = [match for match in flops if clock_of[match.group(3).lstrip("\\")] == clock]
            groups.append((list(range(int(first), int(last or first) + 1)), members))

    # Place of every flop: its chain and the net that feeds its scan input
    feeds = {}
    links = {}
    scan_out = {}
    slot = 0
    for ports, members in groups:
        per_chain = -(-len(members) // len(ports))
        for number, port in enumerate(ports):
            previous = f"scan_in[{port}]"
            for match in members[number * per_chain:(number + 1) * per_chain]:
                connections = dict(CONNECTION.findall(match.group(4)))
                output = connections.get("QN", "").strip() or f"scan_link_{slot}"
                feeds[match.start()] = (slot, previous)
                links[match.start()] = output
                previous = output
                slot += 1
            scan_out[port] = previous
        print(f"{len(members)} flops in chains {ports[0]} to {ports[-1]}, up to {per_chain} a chain")

    pieces = []
    last = 0
    gate_done = False
    for match in INSTANCE.finditer(text):
        kind = match.group(2)
        body = match.group(4)
        if SCAN_FLOP.match(kind) and match.start() in feeds:
            slot, scan_input = feeds[match.start()]
            if slot != arguments.break_link:
                body = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({scan_input} )", body)
            enable = "1'b0" if slot == arguments.tie_enable else "scan_en"
            body = re.sub(r"\.SE\s*\([^()]*\)", lambda _: f".SE({enable})", body)
            if not re.search(r"\.QN\s*\(\s*\S", body):
                body = re.sub(r"\.QN\s*\(\s*\)", lambda _: f".QN({links[match.start()]} )", body)
        elif CLOCK_GATE.match(kind) and arguments.gate_enable_low and not gate_done:
            body = re.sub(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", body)
            gate_done = True
        else:
            body = re.sub(r"\(\s*scan_out\[(\d+)\]\s*\)", r"(scan_out_unused_\1)", body)
        pieces.append(text[last:match.start(4)])
        pieces.append(body)
        last = match.end(4)
    pieces.append(text[last:])
    text = "".join(pieces)

    wires = "".join(f"  wire scan_out_unused_{port};\n" for port in scan_out)
    wires += "".join(f"  wire {name};\n" for name in links.values() if name.startswith("scan_link_"))
    assigns = "".join(f"  assign scan_out[{port}] = {name} ;\n" for port, name in sorted(scan_out.items()))
    header = re.search(r"\bmodule\b[^;]*;\n", text).end()
    text = text[:header] + wires + text[header:]
    text = re.sub(r"\bendmodule\b", lambda m: assigns + "endmodule", text, count=1)
    Path(arguments.out).write_text(text)
    return 0


# X INJECTION
# Leaves the data input of the flop behind one output port floating, so that
# the flop loads X on every clock edge.
def float_command(arguments):
    design = read_design([arguments.netlist], arguments.top, arguments.models)
    net = design.port_nets.get((arguments.port, None))
    if net is None:
        raise KeyError(f"no scalar port {arguments.port}")
    flop = None
    frontier = [net]
    seen = set()
    while frontier and flop is None:
        net = frontier.pop(0)
        if net in seen or net < 4:
            continue
        seen.add(net)
        for cell, pin in design.drivers.get(net, []):
            if isinstance(cell, tuple):
                continue
            if FLOP.match(design.type_of(cell)):
                flop = cell
                break
            frontier += [input_net for input_pin, input_net in design.cell_pins[cell].items()
                         if input_pin.split("[")[0] not in design.outputs_of(cell)]
    if flop is None:
        raise KeyError(f"no flop drives {arguments.port}")
    name = design.name_of(flop)
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"(\b" + re.escape(design.type_of(flop)) + r"\s+\\?" + re.escape(name)
                         + r"\s*\(.*?)\.D\s*\([^()]*\)", re.S)
    text, count = pattern.subn(r"\1.D(floating_d)", text, count=1)
    if count != 1:
        raise KeyError(f"flop {name} not found in the text")
    header = re.search(r"\bmodule\b[^;]*;\n", text).end()
    text = text[:header] + "  wire floating_d;\n" + text[header:]
    Path(arguments.out).write_text(text)
    print(f"data input of {name} left floating, behind {arguments.port}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    run = commands.add_parser("run")
    for command in (trace, run):
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", action="append", required=True, help="top level first")
        command.add_argument("--models", action="append", required=True, help="cell models, for pin directions")
        command.add_argument("--clock", action="append", default=[], help="CLOCK=FIRST-LAST,... chains of a clock")
    run.add_argument("--work", required=True)
    run.add_argument("--testbench", required=True)
    run.add_argument("--sim-models", nargs="+", required=True)
    run.add_argument("--define", action="append", default=[])
    run.add_argument("--partition", help="module of the partitions, simulated one at a time")
    run.add_argument("--margin", type=int, default=64, help="cycles after the longest chain is full")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=900)
    run.add_argument("--flip-expected", type=int, action="append", default=[], help="self-test only")

    prepare = commands.add_parser("prepare")
    prepare.add_argument("source")
    prepare.add_argument("target")

    stitch = commands.add_parser("stitch")
    stitch.add_argument("--netlist", required=True)
    stitch.add_argument("--out", required=True)
    stitch.add_argument("--chains", type=int, default=10)
    stitch.add_argument("--clock", action="append", default=[], help="CLOCK=FIRST-LAST: chains of each clock")
    stitch.add_argument("--top", help="with --clock")
    stitch.add_argument("--models", action="append", default=[], help="with --clock")
    stitch.add_argument("--break-link", type=int, help="leave the scan input of this flop tied")
    stitch.add_argument("--tie-enable", type=int, help="tie the scan enable of this flop low")
    stitch.add_argument("--gate-enable-low", action="store_true", help="tie the test enable of a clock gate low")

    floating = commands.add_parser("float")
    floating.add_argument("--top", required=True)
    floating.add_argument("--netlist", required=True)
    floating.add_argument("--models", action="append", required=True)
    floating.add_argument("--port", required=True)
    floating.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"trace": trace_command, "run": run_command, "prepare": prepare_command,
               "stitch": stitch_command, "float": float_command}[arguments.command]
    try:
        return handler(arguments)
    except (OSError, KeyError, SyntaxError) as error:
        fail(error.args[0] if isinstance(error, KeyError) else str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
