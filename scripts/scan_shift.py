#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv"
PLL_STUB = ROOT / "rtl" / "top" / "mc_pll.sv"
END_LINE = "SCAN SHIFT END"

LEVELS = {"mc_lane": 4, "ickworth_mc": 16}
LANE_CHAINS = 4
LANES = [f"u_lane{n}" for n in range(4)]
FIRST_STAGE = re.compile(r"u_\w*sync\w*\.stage1")

# Bits seen at scan_out after the longest chain has filled
MARGIN = 64

# The cell library's primitives must come before its cells.
CELL_LIBRARY = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

# Clock to output of every flop in the simulation. The cell models have no
# delay of their own, and a flop behind a deeper clock branch would otherwise
# take its neighbour's new value in the same time step.
FLOP_DELAY_NS = 0.1


class InputError(Exception):
    pass


def kit_folder(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise InputError("PDK_ROOT is not set")
    return Path(pdk_root, "ihp-sg13g2", "libs.ref", *parts)


# NETLIST

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                   re.S)


def tokenize(text, source):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped))
        elif word:
            tokens.append(("name", word))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    if not tokens:
        raise InputError(f"{source} is empty")
    return tokens


def constant_bits(number):
    if "'" not in number:
        value = int(number)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(32))]
    size, rest = number.split("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits += ["constx"] * per_digit
        else:
            bits += [f"const{b}" for b in format(int(digit, 16), f"0{per_digit}b")]
    bits = (["const0"] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, [bit names])
        self.ranges = {}         # bus name: list of indices, most significant first
        self.cells = []          # (type, instance, [(pin, [bits])])
        self.assigns = []        # ([bits], [bits])

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.source} ends early")
        if expected is not None and token[1] != expected:
            raise InputError(f"{self.source}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in ("(", "{"):
                depth += 1
            elif value in (")", "}"):
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def indices(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = int(self.take())
        self.take(":")
        second = int(self.take())
        self.take("]")
        step = -1 if first >= second else 1
        return list(range(first, second + step, step))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take().lstrip("\\"))
        if self.peek()[1] == "(":
            self.skip_statement()
        else:
            self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                indices = self.indices()
                while True:
                    name = self.take()
                    if indices is not None:
                        module.ranges[name] = indices
                    if keyword != "wire":
                        module.ports[name] = (keyword, module.bits(name))
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                instance = self.take().lstrip("\\")
                self.take("(")
                pins = []
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    pins.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.cells.append((keyword, instance, pins))
            else:
                self.skip_statement()


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no netlist {path}")
    parser = Parser(tokenize(path.read_text(), path), path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


HEADER = re.compile(r"^\s*(?:primitive|module)\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*end(?:module|primitive)", re.S | re.M)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);")


def read_cell_pins(path):
    """Pin directions of every module in a cell library, by declaration."""
    cells = {}
    for name, _, body in HEADER.findall(Path(path).read_text()):
        pins = {}
        for direction, _, names in DECLARATION.findall(body):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        cells[name] = pins
    return cells


# CHAINS

def plain(name):
    return name.lstrip("\\")


def plural(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


class Level:
    """Connectivity of one level's netlist, with the directions of its cells."""

    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.types = {}
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = defaultdict(dict)
        for cell, instance, pins in module.cells:
            self.types[instance] = cell
            directions = self.directions(cell)
            for pin, bits in pins:
                names = self.pin_bits(cell, pin, len(bits))
                for name, bit in zip(reversed(names), reversed(bits)):
                    net = self.find(bit)
                    self.pins[instance][name] = net
                    if directions.get(name.split("[")[0]) == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads[net].append((instance, name))
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("PORT", bit)
                else:
                    self.loads[net].append(("PORT", bit))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A port's name stands for the net
            if b in self.module.ports or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def directions(self, cell):
        if cell in self.partitions:
            return {name: direction for name, (direction, _) in self.partitions[cell].ports.items()}
        return self.cells.get(cell, {})

    def pin_bits(self, cell, pin, width):
        if cell in self.partitions and pin in self.partitions[cell].ports:
            return self.partitions[cell].ports[pin][1]
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(width))]

    def is_flop(self, instance):
        pins = self.directions(self.types[instance])
        return "SCD" in pins and "CLK" in pins

    def is_latch(self, instance):
        pins = self.directions(self.types[instance])
        return "D" in pins and "Q" in pins and ("GATE_N" in pins or "GATE" in pins) and "CLK" not in pins

    def is_clock_gate(self, instance):
        pins = self.directions(self.types[instance])
        return "GCLK" in pins and "CLK" in pins

    def is_buffer(self, instance):
        cell = self.types[instance]
        if cell in self.partitions:
            return False
        pins = self.directions(cell)
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and not self.is_flop(instance)

    def buffer_pin(self, instance, direction):
        pins = self.directions(self.types[instance])
        name = next(pin for pin, pin_direction in pins.items() if pin_direction == direction)
        return self.pins[instance].get(name)

    def inverts(self, instance):
        return "inv" in self.types[instance]

    def flops(self):
        return sorted(instance for instance in self.types if self.is_flop(instance))

    def clock_root(self, net, seen=None):
        """The port or cell output that a clock net comes from, through buffers and gates."""
        seen = seen or set()
        while net not in seen:
            seen.add(net)
            instance, pin = self.driver.get(net, ("OPEN", net))
            if instance in ("PORT", "OPEN"):
                return f"{instance.lower()} {pin}"
            if self.is_buffer(instance):
                net = self.buffer_pin(instance, "input")
            elif self.is_clock_gate(instance):
                net = self.pins[instance].get("CLK")
            else:
                return f"{instance}/{pin}"
        return f"loop at {net}"

    def enable_root(self, net):
        """Port that drives a net through buffers and inverters, with the number of inversions."""
        inversions, depth = 0, 0
        for _ in range(64):
            instance, pin = self.driver.get(net, ("OPEN", net))
            if instance == "PORT":
                return pin, inversions, depth
            if instance == "OPEN" or not self.is_buffer(instance):
                return f"{instance}/{pin}", inversions, depth
            inversions += self.inverts(instance)
            depth += 1
            net = self.buffer_pin(instance, "input")
        return f"loop at {net}", inversions, depth

    def successors(self, net):
        """Chain elements fed by a net, looking through buffers and inverters."""
        found, queue, seen = [], [(net, 0)], {net}
        while queue:
            net, inversions = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                cell = self.types[instance]
                if self.is_flop(instance) and pin == "SCD":
                    found.append(("flop", instance, inversions))
                elif self.is_latch(instance) and pin == "D":
                    found.append(("latch", instance, inversions))
                elif cell in self.partitions and pin.startswith("scan_in"):
                    found.append(("partition", (instance, pin), inversions))
                elif self.is_buffer(instance):
                    following = self.buffer_pin(instance, "output")
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + self.inverts(instance)))
        return found


class Chain:
    def __init__(self, k):
        self.k = k
        self.elements = []      # (kind, name) in shift order
        self.inversions = 0
        self.problems = []
        self.runs = []
        self.length = 0

    def flops(self):
        return [name for kind, name in self.elements if kind == "flop"]

    def partitions(self):
        return [name for kind, name in self.elements if kind == "partition"]


def trace(level, k):
    chain = Chain(k)
    net = level.find(f"scan_in[{k}]")
    visited = set()
    for _ in range(len(level.types) + 2):
        found = level.successors(net)
        if len(found) > 1:
            names = ", ".join(str(name) for _, name, _ in found[:3])
            chain.problems.append(f"forks at net {plain(net)} into {names}")
            return chain
        if not found:
            chain.problems.append(f"ends at net {plain(net)} after {plural(len(chain.flops()), 'flop')}")
            return chain
        kind, name, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            if name != f"scan_out[{k}]":
                chain.problems.append(f"reaches {name}")
            return chain
        if name in visited:
            chain.problems.append(f"meets {name} a second time")
            return chain
        visited.add(name)
        chain.elements.append((kind, name))
        if kind == "partition":
            instance, pin = name
            net = level.pins[instance].get(pin.replace("scan_in", "scan_out"))
            if net is None:
                chain.problems.append(f"stops at {instance} {pin.replace('scan_in', 'scan_out')}")
                return chain
        else:
            net = level.pins[name].get("Q")
            if net is None:
                chain.problems.append(f"stops at {name}, whose output is open")
                return chain
    chain.problems.append("does not end")
    return chain


def check_order(level, chain):
    """Clock domains along a chain: each in one run, a lockup latch between runs,
    the last run on the lane's clock, and no synchronizer first stage at a run's end."""
    def clock(kind, name):
        if kind == "flop":
            return level.clock_root(level.pins[name].get("CLK"))
        if kind == "latch":
            return level.clock_root(level.pins[name].get("GATE_N", level.pins[name].get("GATE")))
        return level.clock_root(level.pins[name[0]].get("clk"))

    elements = chain.elements + [("port", None)]
    runs, previous = [], None
    for (kind, name), (next_kind, next_name) in zip(elements, elements[1:]):
        if kind == "flop":
            domain = clock(kind, name)
            if FIRST_STAGE.search(name) and next_kind != "flop":
                ahead = {"latch": "the lockup latch", "partition": "the lane"}.get(next_kind, "scan_out")
                chain.problems.append(f"ends a segment on synchronizer first stage {name}, ahead of {ahead}")
            if runs and runs[-1][0] != domain and not runs[-1][2]:
                chain.problems.append(f"changes clock at {name} without a lockup latch")
            if not runs or runs[-1][0] != domain:
                runs.append([domain, 0, False])
            runs[-1][1] += 1
            previous = domain
        elif kind == "latch":
            gate = clock(kind, name)
            if "GATE_N" not in level.pins[name]:
                chain.problems.append(f"lockup latch {name} is open while its clock is high")
            if previous is None:
                chain.problems.append(f"starts with lockup latch {name}")
            elif gate != previous:
                chain.problems.append(f"lockup latch {name} is opened by {gate}, not by {previous}")
            if next_kind != "flop":
                chain.problems.append(f"lockup latch {name} is not followed by a flop")
            elif clock(next_kind, next_name) == previous:
                chain.problems.append(f"lockup latch {name} stands between flops of one clock")
            elif runs:
                runs[-1][2] = True
        elif kind == "partition" and previous is not None and clock(kind, name) != previous:
            chain.problems.append(f"ends its top segment on {previous}, while {name[0]} runs on {clock(kind, name)}")
    domains = [run[0] for run in runs]
    repeated = sorted({domain for domain in domains if domains.count(domain) > 1})
    if repeated:
        chain.problems.append(f"returns to {repeated[0]} after another clock")
    return [(domain, count) for domain, count, _ in runs]


def check_level(name, modules, cells, lane_lengths=None):
    chains = LEVELS[name]
    if name not in modules:
        raise InputError(f"the netlist has no module {name}")
    partitions = {cell: module for cell, module in modules.items() if cell == "mc_lane" and name != "mc_lane"}
    level = Level(modules[name], cells, partitions)
    for cell in set(level.types.values()):
        if cell not in cells and cell not in partitions and not cell.startswith(("RM_IHPSG13", "mc_pll")):
            raise InputError(f"no model of cell {cell}")
    if name == "ickworth_mc" and "mc_lane" not in partitions:
        raise InputError("the top needs the lane's netlist for the lane's ports")

    results = []
    on_chain = defaultdict(list)
    for k in range(chains):
        chain = trace(level, k)
        runs = check_order(level, chain)
        if name == "ickworth_mc":
            expected = [(LANES[k // LANE_CHAINS], f"scan_in[{k % LANE_CHAINS}]")]
            if chain.partitions() != expected and not chain.problems:
                passed = ", ".join(f"{i} {p}" for i, p in chain.partitions()) or "no lane"
                chain.problems.append(f"passes {passed}, not {expected[0][0]} {expected[0][1]}")
            elif chain.elements and chain.elements[-1][0] != "partition" and not chain.problems:
                chain.problems.append("has top flops after the lane")
        elif chain.partitions():
            chain.problems.append("passes a partition")
        if not chain.flops() and not chain.problems:
            chain.problems.append("holds no flop")
        for flop in chain.flops():
            on_chain[flop].append(k)
        chain.runs = runs
        chain.length = len(chain.flops())
        if name == "ickworth_mc" and lane_lengths is not None:
            chain.length += lane_lengths[k % LANE_CHAINS]
        results.append(chain)

    problems = [f"chain {chain.k} {problem}" for chain in results for problem in chain.problems]
    shared = sorted(flop for flop, ks in on_chain.items() if len(ks) > 1)
    if shared:
        problems.append(f"{plural(len(shared), 'flop')} on two chains ({shared[0]})")
    off = sorted(set(level.flops()) - set(on_chain))
    if off:
        problems.append(f"{plural(len(off), 'scan flop')} on no chain ({off[0]})")

    # Scan enable
    enable = {"depth": [], "fanout": 0}
    sinks = [(instance, "SCE") for instance in level.flops()]
    sinks += [(instance, "SCE") for instance in level.types if level.is_clock_gate(instance)]
    sinks += [(instance, "scan_en") for instance, cell in level.types.items() if cell in partitions]
    wrong = []
    for instance, pin in sinks:
        net = level.pins[instance].get(pin)
        root, inversions, depth = level.enable_root(net) if net else ("open", 0, 0)
        if root != "scan_en" or inversions % 2:
            wrong.append(f"{instance}/{pin} from {plain(root)}{' inverted' if inversions % 2 else ''}")
        else:
            enable["depth"].append(depth)
    if wrong:
        problems.append(f"{plural(len(wrong), 'scan enable pin')} not driven by scan_en ({wrong[0]})")
    tree_nets = {net for net, (instance, _) in level.driver.items()
                 if instance != "PORT" and instance in level.types and level.is_buffer(instance)
                 and level.enable_root(net)[0] == "scan_en"}
    tree_nets.add(level.find("scan_en"))
    enable["fanout"] = max(len(level.loads[net]) for net in tree_nets)
    enable["cells"] = len(tree_nets) - 1
    return level, results, problems, enable


def clock_label(root):
    name = root.split("/")[0]
    if name.endswith(".u_cell"):
        name = name[:-len(".u_cell")]
    return name.split(".")[-1]


def report_chains(name, netlist, results, problems, enable):
    print(f"Scan chains of {name}: {netlist}")
    if name == "ickworth_mc":
        print(f"{'chain':6} {'top flops':>9} {'latches':>7} {'lane chain':>16} {'length':>7}  clocks")
        for chain in results:
            latches = sum(kind == "latch" for kind, _ in chain.elements)
            lane_chain = " ".join(chain.partitions()[0]) if chain.partitions() else "-"
            clocks = ", ".join(f"{count} on {clock_label(domain)}" for domain, count in chain.runs)
            print(f"{chain.k:<6} {len(chain.flops()):>9} {latches:>7} {lane_chain:>16} {chain.length:>7}  {clocks}")
    else:
        print(f"{'chain':6} {'length':>7}")
        for chain in results:
            print(f"{chain.k:<6} {chain.length:>7}")
    depths = enable["depth"] or [0]
    print(f"scan_en: {plural(len(enable['depth']), 'load')}, {enable['cells']} tree cells, "
          f"{min(depths)} to {max(depths)} deep, largest fanout {enable['fanout']}")
    for problem in problems:
        print(f"scan chains: FAIL {problem}")
    print(f"scan chains: {'FAIL' if problems else 'PASS'}")


# SHIFT

def patterns(chains, cycles, seed):
    generator = random.Random(seed)
    return [[generator.randrange(2) for _ in range(cycles)] for _ in range(chains)]


def flop_cells(modules, cells):
    used = {cell for module in modules.values() for cell, _, _ in module.cells}
    return sorted(cell for cell in used if "SCD" in cells.get(cell, {}) and "CLK" in cells.get(cell, {}))


def write_sdf(path, cells):
    lines = ['(DELAYFILE', '(SDFVERSION "3.0")', '(TIMESCALE 1ns)']
    for cell in cells:
        lines.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE *)')
        lines.append(f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({FLOP_DELAY_NS}) ({FLOP_DELAY_NS})))))')
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def simulate(args, name, results, modules, cells, out):
    chains = LEVELS[name]
    longest = max(chain.length for chain in results)
    cycles = longest + MARGIN
    bits = patterns(chains, cycles, args.seed)
    pattern_path = out / "pattern.txt"
    pattern_path.write_text("".join("".join(str(bits[k][i]) for k in reversed(range(chains))) + "\n"
                                    for i in range(cycles)))
    sdf_path = out / "flops.sdf"
    write_sdf(sdf_path, flop_cells(modules, cells))

    sram = kit_folder("sg13g2_sram", "verilog")
    library = kit_folder("sg13g2_stdcell", "verilog")
    files = [library / file for file in CELL_LIBRARY] + [sram / file for file in SRAM_MODELS]
    files += [PLL_STUB, args.netlist] + ([args.lane_netlist] if name == "ickworth_mc" else []) + [BENCH]
    for path in files:
        if not Path(path).is_file():
            raise InputError(f"missing {path}")
    defines = ["+define+FUNCTIONAL"] + (["+define+SCAN_TOP"] if name == "ickworth_mc" else [])
    list_path = out / "files.f"
    list_path.write_text("\n".join(defines + [os.path.abspath(path) for path in files]) + "\n")

    command = shlex.split(args.simulator) + [str(list_path), f"+cycles={cycles}", f"+pattern={pattern_path}",
                                             f"+sdf={sdf_path}"]
    print(" ".join(command))
    log_path = out / "sim.log"
    try:
        result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        raise InputError(f"no simulator {command[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.output or b""
        log_path.write_text(output.decode() if isinstance(output, bytes) else output)
        raise InputError(f"time-out after {args.timeout} s, log in {log_path}")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        raise InputError(f"simulator exit {result.returncode}, log in {log_path}")
    if END_LINE not in result.stdout:
        raise InputError(f"the bench did not finish, log in {log_path}")

    seen = {}
    for line in result.stdout.splitlines():
        if line.startswith("SHIFT "):
            _, cycle, word = line.split()
            seen[int(cycle)] = word.lower()
    if sorted(seen) != list(range(cycles)):
        raise InputError(f"the bench printed {len(seen)} of {cycles} cycles, log in {log_path}")
    outputs = [[seen[i][chains - 1 - k] for i in range(cycles)] for k in range(chains)]
    return judge(results, bits, outputs, cycles)


def delay_of(sent, received, inverted):
    """Shifts d for which every bit after the first d - 1 cycles is a sent bit, d cycles late."""
    cycles = len(received)
    matches = []
    for delay in range(1, cycles - MARGIN + 2):
        if all(received[i] == str(sent[i - delay + 1] ^ inverted) for i in range(delay - 1, cycles)):
            matches.append(delay)
    return matches


def judge(results, bits, outputs, cycles):
    rows, problems = [], []
    for chain in results:
        k = chain.k
        received = outputs[k]
        inverted = chain.inversions % 2
        expected = chain.length
        good = 0 < expected <= cycles and all(received[i] == str(bits[k][i - expected + 1] ^ inverted)
                                              for i in range(expected - 1, cycles))
        if good:
            rows.append((k, expected, expected, "PASS"))
            continue
        found = delay_of(bits[k], received, inverted)
        if found:
            note = f"pattern leaves after {found[0]} cycles, not {expected}"
            measured = found[0]
        else:
            measured = "-"
            others = [j for j in range(len(bits)) if j != k and delay_of(bits[j], received, 0)]
            tail = "".join(received[-MARGIN:])
            if others:
                note = f"scan_out[{k}] carries the pattern of scan_in[{others[0]}]"
            elif set(tail) <= {"x", "z"}:
                note = "scan_out stays unknown"
            elif len(set(tail)) == 1:
                note = f"scan_out stays {tail[0]}"
            else:
                first = next(i for i in range(max(expected - 1, 0), cycles)
                             if received[i] != str(bits[k][i - expected + 1] ^ inverted))
                note = f"the pattern is lost: cycle {first} reads {received[first]}"
        rows.append((k, expected, measured, "FAIL"))
        problems.append(f"chain {k}: {note}")
    print(f"{'chain':6} {'length':>7} {'flush':>7}  result")
    for k, expected, measured, verdict in rows:
        print(f"{k:<6} {expected:>7} {measured:>7}  {verdict}")
    for problem in problems:
        print(f"scan shift: FAIL {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist traced, then flushed in simulation.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist after scan stitching")
    parser.add_argument("--lane-netlist", type=Path, help="the lane's netlist (top only)")
    parser.add_argument("--simulator", help="simulator command; the file list and plusargs are added after it")
    parser.add_argument("--out", type=Path, help="run folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out or ROOT / "build" / "scan_shift" / args.level))
    out.mkdir(parents=True, exist_ok=True)
    try:
        cells = read_cell_pins(kit_folder("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
        modules = read_netlist(args.netlist)
        lane_lengths = None
        if args.level == "ickworth_mc":
            if args.lane_netlist is None:
                raise InputError("the top needs --lane-netlist")
            lane_modules = read_netlist(args.lane_netlist)
            if "mc_lane" not in lane_modules:
                raise InputError(f"{args.lane_netlist} has no module mc_lane")
            modules["mc_lane"] = lane_modules["mc_lane"]
            _, lane_results, lane_problems, _ = check_level("mc_lane", lane_modules, cells)
            if lane_problems:
                raise InputError(f"the lane's chains fail: {lane_problems[0]}")
            lane_lengths = [chain.length for chain in lane_results]
        _, results, problems, enable = check_level(args.level, modules, cells, lane_lengths)
        report_chains(args.level, args.netlist, results, problems, enable)
        if args.simulator is None:
            raise InputError("no simulator given")
        shift_problems = simulate(args, args.level, results, modules, cells, out)
    except InputError as error:
        print(f"scan shift: FAIL {error}")
        print(f"SCAN SHIFT FAIL {args.level}")
        return 1
    failed = bool(problems or shift_problems)
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
