#!/usr/bin/env python3
"""Derives a functional patch of the top and binds it to the spare kinds."""
import argparse
import fnmatch
import json
import pathlib
import random
import re
import subprocess
import sys
from collections import defaultdict

# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text or None
        self.sequential = None     # ("ff", next_state, clear) or ("latch",) or ("gate",)


def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    cells = {}
    cell = pin = None
    group_stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);')
    for match in token.finditer(text):
        if match.group(0) == "}":
            kind = group_stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "cell":
                cell = None
            continue
        if match.group(1):
            kind, args = match.group(1), match.group(2).strip().strip('"')
            group_stack.append(kind)
            if kind == "cell":
                cell = Cell(args)
                cells[args] = cell
            elif kind == "pin" and cell is not None:
                pin = args
            elif kind in ("ff", "latch") and cell is not None and cell.sequential is None:
                cell.sequential = [kind, None, None]
            elif kind == "statetable" and cell is not None:
                cell.sequential = ["gate", None, None]
            continue
        name, value = match.group(3), match.group(4).strip().strip('"')
        if cell is None:
            continue
        inside = group_stack[-1] if group_stack else ""
        if inside == "pin" and pin is not None:
            if name == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif name == "function":
                cell.outputs[pin] = value
        elif inside in ("ff", "latch") and cell.sequential and cell.sequential[0] == inside \
                and "test_cell" not in group_stack:
            if name == "next_state":
                cell.sequential[1] = value
            elif name == "clear":
                cell.sequential[2] = value
    return cells


def parse_function(text):
    """A Liberty function as a tree of ("not", a), ("and", ...), ("or", ...),
    ("xor", a, b), pin names and the constants 0 and 1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def primary():
        nonlocal position
        item = tokens[position]
        position += 1
        if item == "!":
            term = ("not", primary())
        elif item == "(":
            term = expression()
            position += 1
        elif item in ("0", "1"):
            term = int(item)
        else:
            term = item
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            term = ("not", term)
        return term

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        nonlocal position
        term = conjunction()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            term = ("xor", term, conjunction())
        return term

    def expression():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    return expression()


def render(tree, leaf, style):
    """Writes a function tree as Python on W-bit integers, SMT-LIB or SystemVerilog."""
    if isinstance(tree, int):
        return {"python": ["0", "M"], "smt": ["false", "true"], "sv": ["1'b0", "1'b1"]}[style][tree]
    if isinstance(tree, str):
        return leaf(tree)
    operator, *arguments = tree
    parts = [render(argument, leaf, style) for argument in arguments]
    if style == "smt":
        return f"({operator} {' '.join(parts)})"
    if operator == "not":
        return f"(M ^ {parts[0]})" if style == "python" else f"!{parts[0]}"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
    return "(" + joiner.join(parts) + ")"


def function_expression(text):
    return render(parse_function(text), lambda pin: f"v['{pin}']", "python")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# NETLIST
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}             # pin -> list of nets, most significant first


class Netlist:
    def __init__(self, path):
        self.ports = {}            # bit name -> direction
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{},.;:=]", text)
        statements = []
        current = []
        for item in tokens:
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item[1:] if item.startswith("\\") else item)
        for words in statements:
            if not words:
                continue
            if words[0] == "module":
                continue
            if words[0] == "endmodule":
                words = words[1:]
                if not words:
                    continue
            if words[0] in ("input", "output", "inout", "wire"):
                kind = words[0]
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    width = (msb, lsb)
                    rest = rest[5:]
                for name in [word for word in rest if word != ","]:
                    if width:
                        self.widths[name] = width
                    if kind != "wire":
                        bits = self.bits(name)
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if words[0] == "assign":
                equal = words.index("=")
                left = self.expression(words[1:equal])
                right = self.expression(words[equal + 1:])
                self.assigns += list(zip(left, right))
                continue
            cell, name = words[0], words[1]
            instance = Instance(name, cell)
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    start = index + 2
                    end = start
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    instance.pins[pin] = self.expression(words[start + 1:end])
                    index = end + 1
                else:
                    index += 1
            self.instances[name] = instance

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words):
        words = [word for word in words if word not in ("{", "}")]
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if re.match(r"\d+'b", word):
                nets += ["1'b" + bit for bit in word.split("'b")[1]]
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                nets.append(f"{word}[{words[index + 2]}]")
                index += 4
                continue
            nets += self.bits(word)
            index += 1
        return nets


class Design:
    """A netlist with its drivers, loads and cell kinds."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.driver = {}           # net -> (instance, pin, bit) or ("port", bit)
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit, 0)
            else:
                self.loads[self.resolve(bit)].append(("port", bit, 0))
        for instance in netlist.instances.values():
            if not instance.pins:
                continue
            for pin, nets in instance.pins.items():
                direction = self.direction(instance.cell, pin)
                for position, net in enumerate(nets):
                    net = self.resolve(net)
                    if direction == "output":
                        self.driver[net] = (instance.name, pin, position)
                    elif direction == "input":
                        self.loads[net].append((instance.name, pin, position))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, cell, pin):
        if cell in self.cells:
            library_cell = self.cells[cell]
            if pin in library_cell.outputs:
                return "output"
            if pin in library_cell.inputs:
                return "input"
            return None
        if cell in self.macros:
            return self.macros[cell].get(pin)
        raise SystemExit(f"eco_patch: no view of cell {cell}")

    def kind(self, instance):
        cell = instance.cell
        if cell in self.macros and cell not in self.cells:
            return "macro"
        library_cell = self.cells[cell]
        if library_cell.sequential:
            return library_cell.sequential[0]
        return "logic"


# SIGNATURES
class Simulator:
    def __init__(self, design, width, seed, held):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.values = {}
        self.compiled = {}

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.design.cells[cell].outputs[pin]
            self.compiled[key] = eval("lambda v, M: " + function_expression(text))
        return self.compiled[key]

    def source_key(self, net):
        """The name under which a net is a free input of the simulation, or None."""
        design = self.design
        driver = design.driver.get(net)
        if net.startswith("1'b"):
            return None
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        instance = design.netlist.instances[driver[0]]
        kind = design.kind(instance)
        if kind in ("ff", "latch"):
            return f"reg:{instance.name}/{driver[1]}"
        if kind == "gate":
            return f"gate:{instance.name}"
        if kind == "macro":
            return f"macro:{instance.name}/{driver[1]}/{driver[2]}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                driver = self.design.driver.get(current)
                if driver and driver[0] == "port" and driver[1] in self.held:
                    self.values[current] = self.mask if self.held[driver[1]] else 0
                else:
                    self.values[current] = self.source(key)
                stack.pop()
                continue
            instance = self.design.netlist.instances[self.design.driver[current][0]]
            pending = [self.design.resolve(nets[0]) for pin, nets in instance.pins.items()
                       if self.design.direction(instance.cell, pin) == "input"
                       and self.design.resolve(nets[0]) not in self.values]
            if pending:
                stack += pending
                continue
            inputs = {pin: self.values[self.design.resolve(nets[0])] for pin, nets in instance.pins.items()
                      if self.design.direction(instance.cell, pin) == "input"}
            pin = self.design.driver[current][1]
            self.values[current] = self.function(instance.cell, pin)(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """Signature of a register's next state, from its Liberty next_state."""
        library_cell = self.design.cells[instance.cell]
        text = library_cell.sequential[1]
        inputs = {pin: self.value(self.design.resolve(nets[0])) for pin, nets in instance.pins.items()
                  if self.design.direction(instance.cell, pin) == "input"}
        return eval("lambda v, M: " + function_expression(text))(inputs, self.mask)

    def clear(self, instance):
        library_cell = self.design.cells[instance.cell]
        text = library_cell.sequential[2]
        if not text:
            return 0
        inputs = {pin: self.value(self.design.resolve(nets[0])) for pin, nets in instance.pins.items()
                  if self.design.direction(instance.cell, pin) == "input"}
        return eval("lambda v, M: " + function_expression(text))(inputs, self.mask)


# PROOF
def smt_cone(design, net, prefix, held, declared, lines):
    """Defines the cone of a net down to its free inputs; returns its term."""
    order = []
    seen = set()
    terms = {}
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        stack.append((current, True))
        if current.startswith("1'b"):
            continue
        driver = design.driver.get(current)
        if driver is None or driver[0] == "port":
            continue
        instance = design.netlist.instances[driver[0]]
        if design.kind(instance) != "logic":
            continue
        for pin, nets in instance.pins.items():
            if design.direction(instance.cell, pin) == "input":
                stack.append((design.resolve(nets[0]), False))

    def name(current):
        return "|" + prefix + ":" + current.replace("|", "_") + "|"

    for current in order:
        if current.startswith("1'b"):
            terms[current] = "true" if current == "1'b1" else "false"
            continue
        driver = design.driver.get(current)
        key = None
        if driver is None:
            key = "undriven:" + current
        elif driver[0] == "port":
            if driver[1] in held:
                terms[current] = "true" if held[driver[1]] else "false"
                continue
            key = "port:" + driver[1]
        else:
            instance = design.netlist.instances[driver[0]]
            kind = design.kind(instance)
            if kind in ("ff", "latch"):
                key = f"reg:{instance.name}/{driver[1]}"
            elif kind == "gate":
                key = f"gate:{instance.name}"
            elif kind == "macro":
                key = f"macro:{instance.name}/{driver[1]}/{driver[2]}"
        if key is not None:
            symbol = "|" + key.replace("|", "_") + "|"
            if symbol not in declared:
                declared.add(symbol)
                lines.append(f"(declare-const {symbol} Bool)")
            terms[current] = symbol
            continue
        terms[current] = name(current)
        if terms[current] in declared:
            continue
        declared.add(terms[current])
        instance = design.netlist.instances[driver[0]]
        tree = parse_function(design.cells[instance.cell].outputs[driver[1]])
        text = render(tree, lambda pin: terms[design.resolve(instance.pins[pin][0])], "smt")
        lines.append(f"(define-fun {name(current)} () Bool {text})")
    return terms[net]


def prove_pairs(new, base, pairs, held, work):
    """Proves each (new net, base net) pair equal; returns the failing pairs."""
    failing = []
    for index, (new_net, base_net) in enumerate(pairs):
        lines = ["(set-logic QF_UF)"]
        declared = set()
        left = smt_cone(new, new_net, "new", held, declared, lines)
        right = smt_cone(base, base_net, "base", held, declared, lines)
        lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
        path = work / f"proof_{index}.smt2"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True)
        if result.stdout.strip() != "unsat":
            failing.append((new_net, base_net, result.stdout.strip() or result.stderr.strip()))
    return failing


# DERIVE
def register_map(design):
    registers = {}
    for instance in design.netlist.instances.values():
        if design.kind(instance) == "ff":
            registers[instance.name] = instance
    return registers


def derive(options):
    cells = liberty_cells(options.liberty)
    macros = lef_directions(options.lef)
    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in options.hold)
    new = Design(Netlist(options.new), cells, macros)
    base = Design(Netlist(options.base), cells, macros)
    new_sim = Simulator(new, options.width, options.seed, held)
    base_sim = Simulator(base, options.width, options.seed, held)
    work = pathlib.Path(options.out)
    work.mkdir(parents=True, exist_ok=True)
    report = []

    # Registers and changed points
    new_registers = register_map(new)
    base_registers = register_map(base)
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(name for name in set(base_registers) - set(new_registers)
                     if not fnmatch.fnmatchcase(name, options.spares))
    changed = []
    for name in sorted(set(new_registers) & set(base_registers)):
        if new_sim.next_state(new_registers[name]) != base_sim.next_state(base_registers[name]):
            changed.append(name)
        elif new_sim.clear(new_registers[name]) != base_sim.clear(base_registers[name]):
            raise SystemExit(f"eco_patch: the reset of {name} changed, which a patch of its D input can't mend")
    outputs_changed = [bit for bit, direction in new.netlist.ports.items() if direction == "output"
                       and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in options.ignore_output)
                       and new_sim.value(new.resolve(bit)) != base_sim.value(base.resolve(bit))]
    macro_changed = []
    for instance in new.netlist.instances.values():
        if new.kind(instance) != "macro":
            continue
        other = base.netlist.instances.get(instance.name)
        for pin, nets in instance.pins.items():
            if new.direction(instance.cell, pin) != "input":
                continue
            if any(fnmatch.fnmatchcase(f"{instance.name}/{pin}", pattern) for pattern in options.ignore_input):
                continue
            for position, net in enumerate(nets):
                base_net = base.resolve(other.pins[pin][position])
                if new_sim.value(new.resolve(net)) != base_sim.value(base_net):
                    macro_changed.append(f"{instance.name}/{pin}/{position}")
    report.append(f"registers: {len(new_registers)} new netlist, {len(base_registers)} base")
    report.append(f"added registers: {' '.join(added) or 'none'}")
    report.append(f"removed registers: {' '.join(removed) or 'none'}")
    report.append(f"registers with a changed next state: {' '.join(changed) or 'none'}")
    report.append(f"outputs changed: {' '.join(outputs_changed) or 'none'}")
    report.append(f"macro inputs changed: {' '.join(macro_changed) or 'none'}")
    if removed or outputs_changed or macro_changed:
        raise SystemExit("eco_patch: " + "; ".join(report[1:]))

    # Base nets by signature
    index = defaultdict(list)
    constant = {0, base_sim.mask}
    for net in base.driver:
        signature = base_sim.value(net)
        if signature in constant:
            continue
        index[signature].append(net)

    # Cones
    flop_outputs = {}
    for name in added:
        instance = new_registers[name]
        flop_outputs[new.resolve(instance.pins["Q"][0])] = name

    def cone(nets, gates, cuts, full=frozenset()):
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in cuts or net in flop_outputs:
                continue
            driver = new.driver.get(net)
            if driver and driver[0] != "port" and driver[0] in gates:
                continue
            signature = new_sim.value(net)
            if signature in index and net not in full:
                cuts[net] = index[signature]
                continue
            if driver is None or driver[0] == "port" or new.kind(new.netlist.instances[driver[0]]) != "logic":
                raise SystemExit(f"eco_patch: {net} reaches a source that the base lacks")
            instance = new.netlist.instances[driver[0]]
            gates[instance.name] = instance
            for pin, nets_in in instance.pins.items():
                if new.direction(instance.cell, pin) == "input":
                    stack.append(new.resolve(nets_in[0]))
        return gates, cuts

    def cone_nets(net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or current in flop_outputs:
                continue
            found.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            instance = new.netlist.instances[driver[0]]
            if new.kind(instance) != "logic":
                continue
            for pin, nets_in in instance.pins.items():
                if new.direction(instance.cell, pin) == "input":
                    stack.append(new.resolve(nets_in[0]))
        return found

    # A changed register whose new next state only adds to its old one (or
    # only takes from it) keeps its old input net, and the patch joins it with
    # the smallest term of the new netlist that covers the difference.
    roots = []
    mask = new_sim.mask
    for name in changed:
        instance = new_registers[name]
        new_net = new.resolve(instance.pins["D"][0])
        old_net = base.resolve(base_registers[name].pins["D"][0])
        new_value = new_sim.value(new_net)
        old_value = base_sim.value(old_net)
        full = len(cone([new_net], {}, {})[0])
        best = None
        for operator, need, bound in (("or", new_value & ~old_value & mask, new_value),
                                      ("and", (~new_value & old_value) & mask, ~new_value & mask)):
            if operator == "or" and old_value & ~new_value & mask:
                continue
            if operator == "and" and new_value & ~old_value & mask:
                continue
            for net in cone_nets(new_net):
                for inverted in (False, True):
                    value = new_sim.value(net) ^ (mask if inverted else 0)
                    covers = value if operator == "or" else ~value & mask
                    if need & ~covers & mask or covers & ~bound & mask:
                        continue
                    cost = len(cone([net], {}, {})[0]) + 1
                    if best is None or cost < best[0]:
                        best = (cost, operator, net, inverted)
        if best and best[0] < full:
            cost, operator, term, inverted = best
            roots.append({"register": name, "pin": "D", "net": new_net, "old": old_net,
                          "operator": operator, "term": term, "inverted": inverted})
            report.append(f"{name}: old input {old_net} {operator} {'!' if inverted else ''}{term}, "
                          f"{cost} gates against {full} for the whole cone")
        else:
            roots.append({"register": name, "pin": "D", "net": new_net})
            report.append(f"{name}: whole cone, {full} gates")
    for name in added:
        instance = new_registers[name]
        roots.append({"register": name, "pin": "D", "net": new.resolve(instance.pins["D"][0])})
    # A cut whose base nets have no room for its new loads under the fanout
    # limit is not taken: the patch copies its driver from the new netlist
    # instead.
    full = set()
    while True:
        gates = {}
        cuts = {}
        for root in roots:
            cone([root.get("term", root["net"])], gates, cuts, full)
        readers = defaultdict(int)
        for instance in gates.values():
            for pin, nets in instance.pins.items():
                if new.direction(instance.cell, pin) == "input":
                    readers[new.resolve(nets[0])] += 1
        crowded = {net for net, candidates in cuts.items()
                   if all(len(base.loads.get(item, [])) + readers[net] > options.fanout_limit for item in candidates)}
        if not crowded:
            break
        for net in sorted(crowded):
            report.append(f"{net}: every equal base net is at the fanout limit, so its driver is copied")
        full |= crowded
    for net in cuts:
        cuts[net] = sorted(cuts[net], key=lambda item: len(base.loads.get(item, [])))

    # The relation of each joined root is proved as a whole.
    for root in roots:
        if "operator" not in root:
            continue
        lines = ["(set-logic QF_UF)"]
        declared = set()
        whole = smt_cone(new, root["net"], "new", held, declared, lines)
        old = smt_cone(base, root["old"], "base", held, declared, lines)
        term = smt_cone(new, root["term"], "new", held, declared, lines)
        if root["inverted"]:
            term = f"(not {term})"
        lines += [f"(assert (not (= {whole} ({root['operator']} {old} {term}))))", "(check-sat)"]
        path = work / f"proof_{root['register'].split('$')[0].replace('[', '_').replace(']', '')}.smt2"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True)
        if result.stdout.strip() != "unsat":
            raise SystemExit(f"eco_patch: the joined form of {root['register']} is not proved: {result.stdout.strip()}")
        report.append(f"{root['register']}: joined form proved")

    # Each cut is proved against its first candidate; a base net that fails
    # is dropped and the next one tried.
    pairs = [(net, candidates[0]) for net, candidates in cuts.items()]
    for round_index in range(4):
        failing = prove_pairs(new, base, pairs, held, work)
        if not failing:
            break
        for new_net, base_net, result in failing:
            report.append(f"proof failed for {new_net} against {base_net}: {result}")
            cuts[new_net] = [item for item in cuts[new_net] if item != base_net]
            if not cuts[new_net]:
                raise SystemExit(f"eco_patch: no base net proved equal to {new_net}")
        pairs = [(net, candidates[0]) for net, candidates in cuts.items()]
    else:
        raise SystemExit("eco_patch: cuts still unproved after four rounds")
    for net, candidates in cuts.items():
        proved = [candidates[0]]
        others = [item for item in candidates[1:] if base_sim.value(item) == new_sim.value(net)]
        if others:
            extra = [(net, item) for item in others]
            failing = prove_pairs(new, base, extra, held, work)
            proved += [item for item in others if (net, item) not in {(a, b) for a, b, _ in failing}]
        cuts[net] = proved

    # Patch module
    names = {}

    def port_name(net, prefix):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    inputs = {}
    for net in cuts:
        inputs[port_name(net, "cut")] = net
    for root in roots:
        if "old" in root:
            inputs[port_name("old:" + root["old"], "cut")] = "old:" + root["old"]
    for net, register in flop_outputs.items():
        inputs[port_name(net, "flop")] = net
    outputs = {f"root{position}": root for position, root in enumerate(roots)}
    lines = ["module eco_patch ("]
    lines.append(",\n".join([f"  input  logic {name}" for name in inputs] +
                            [f"  output logic {name}" for name in outputs]))
    lines.append(");")
    for instance in gates.values():
        for pin, nets in instance.pins.items():
            if new.direction(instance.cell, pin) == "output":
                port_name(new.resolve(nets[0]), "n")
    for net in names:
        if names[net].startswith("n"):
            lines.append(f"  logic {names[net]};")
    for instance in gates.values():
        for pin, nets in instance.pins.items():
            if new.direction(instance.cell, pin) != "output":
                continue
            tree = parse_function(cells[instance.cell].outputs[pin])
            text = render(tree, lambda leaf: names[new.resolve(instance.pins[leaf][0])], "sv")
            lines.append(f"  assign {names[new.resolve(nets[0])]} = {text};")
    for name, root in outputs.items():
        if "operator" in root:
            term = ("!" if root["inverted"] else "") + names[root["term"]]
            joiner = " | " if root["operator"] == "or" else " & "
            lines.append(f"  assign {name} = {names['old:' + root['old']]}{joiner}{term};")
        else:
            lines.append(f"  assign {name} = {names[root['net']]};")
    lines.append("endmodule")
    (work / "patch.sv").write_text("\n".join(lines) + "\n")

    # A new register's clock and reset go to base nets of the same function:
    # the leaves of its clock's tree and the nets of its reset's tree.
    def equal_nets(instance, pin):
        value = new_sim.value(new.resolve(instance.pins[pin][0]))
        return sorted(net for net in base.driver if base_sim.value(net) == value)

    # Fan-out of each candidate in the base
    description = {
        "roots": [{"port": name, "register": root["register"], "pin": root["pin"]}
                  for name, root in outputs.items()],
        "cuts": [{"port": name, "new_net": net, "base_nets": [
            {"net": item, "loads": len(base.loads.get(item, []))}
            for item in ([net[4:]] if net.startswith("old:") else cuts[net])]}
            for name, net in inputs.items() if name.startswith("cut")],
        "flops": [{"port": name, "register": flop_outputs[net], "net": net,
                   "clock": equal_nets(new_registers[flop_outputs[net]], "CLK"),
                   "reset": equal_nets(new_registers[flop_outputs[net]], "RESET_B")}
                  for name, net in inputs.items() if name.startswith("flop")],
        "changed": changed,
        "added": added,
        "gates": len(gates),
    }
    (work / "patch.json").write_text(json.dumps(description, indent=2) + "\n")
    report.append(f"patch: {len(gates)} gates of the new netlist, {len(cuts)} cut nets in the base, "
                  f"{len(flop_outputs)} new registers")
    for name, net in inputs.items():
        if name.startswith("cut") and net in cuts:
            report.append(f"  {name} {net} = base {cuts[net][0]} ({len(cuts[net])} proved candidates)")
    (work / "derive.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


# BIND
def bind(options):
    description = json.loads(pathlib.Path(options.patch).read_text())
    cells = liberty_cells(options.liberty)
    mapped = Netlist(options.mapped)
    design = Design(mapped, cells, {})
    kinds = dict(item.split("=") for item in options.kind)
    ports = {item["port"]: item for item in description["cuts"]}
    flops = {item["port"]: item for item in description["flops"]}
    roots = {item["port"]: item for item in description["roots"]}
    lines = []

    def net_name(net):
        return design.resolve(net)

    patch_cells = []
    for instance in sorted(mapped.instances.values(), key=lambda item: item.name):
        if instance.cell not in kinds:
            raise SystemExit(f"eco_patch: {instance.cell} is no spare kind")
        connections = []
        for pin, nets in sorted(instance.pins.items()):
            connections += [pin, net_name(nets[0])]
        patch_cells.append((instance.name, kinds[instance.cell], connections))
    lines.append("set patch_cells {")
    for name, kind, connections in patch_cells:
        pairs = " ".join("{" + item + "}" for item in connections)
        lines.append(f"  {{{name} {kind} {{{pairs}}}}}")
    lines.append("}")
    lines.append("set patch_cuts {")
    for port, item in ports.items():
        candidates = " ".join("{" + candidate["net"] + "}" for candidate in item["base_nets"])
        lines.append(f"  {{{port} {{{candidates}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for port, item in flops.items():
        clock = " ".join("{" + net + "}" for net in item["clock"])
        reset = " ".join("{" + net + "}" for net in item["reset"])
        lines.append(f"  {{{port} {{{item['register']}}} {{{item['net']}}} {{{clock}}} {{{reset}}}}}")
    lines.append("}")
    lines.append("set patch_roots {")
    for port, item in roots.items():
        lines.append(f"  {{{port} {{{item['register']}}} {item['pin']} {{{net_name(port)}}}}}")
    lines.append("}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {len(patch_cells)} spare cells, {len(ports)} cuts, {len(flops)} flops, {len(roots)} roots")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("derive")
    step.add_argument("--new", required=True, help="netlist of the changed RTL")
    step.add_argument("--base", required=True, help="final netlist of the base")
    step.add_argument("--liberty", required=True)
    step.add_argument("--lef", action="append", default=[], help="abstracts of the macros")
    step.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in the comparison")
    step.add_argument("--ignore-output", action="append", default=[], help="an output port left out")
    step.add_argument("--ignore-input", action="append", default=[], help="INSTANCE/PIN of a macro left out")
    step.add_argument("--spares", default="spare_*", help="names of the spare cells")
    step.add_argument("--fanout-limit", type=int, default=8)
    step.add_argument("--width", type=int, default=16384, help="patterns a signature")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = commands.add_parser("bind")
    step.add_argument("--patch", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--liberty", required=True)
    step.add_argument("--kind", action="append", default=[], help="CELL=KIND of a spare")
    step.add_argument("--out", required=True)
    options = parser.parse_args(argv)
    if options.command == "derive":
        derive(options)
    else:
        bind(options)


if __name__ == "__main__":
    main(sys.argv[1:])
