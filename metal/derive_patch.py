#!/usr/bin/env python3
"""Derives a change on metal layers alone, made of the spare cells of the base layout.

The random simulation that finds the change and checks the patch is no
proof; the equivalence check proves the patched netlist.
"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import multiprocessing
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import numpy as np


class PatchError(Exception):
    pass


# settings

SETTING_NAMES = ("slow_libs", "cell_lefs", "macro_lefs", "spare_prefix", "spare_kinds", "spare_tie_master",
                 "spare_patch_reach", "spare_keep_nets")


def read_settings(path):
    script = "source {%s}\nforeach name {%s} {\n" % (path, " ".join(SETTING_NAMES))
    script += "  if {[info exists $name]} {puts \"$name [llength [set $name]]\"; foreach e [set $name] {puts $e}}\n}\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise PatchError("cannot source %s: %s" % (path, run.stderr.strip()))
    lines = run.stdout.splitlines()
    settings = {}
    position = 0
    while position < len(lines):
        name, count = lines[position].split()
        settings[name] = lines[position + 1:position + 1 + int(count)]
        position += 1 + int(count)
    for name in ("slow_libs", "cell_lefs", "spare_prefix", "spare_kinds", "spare_tie_master"):
        if name not in settings:
            raise PatchError("%s does not set %s" % (path, name))
    kinds = settings["spare_kinds"]
    if len(kinds) % 3 != 0 or not kinds:
        raise PatchError("spare_kinds must hold triples of kind, master and count")
    settings["kinds"] = {kinds[k]: kinds[k + 1] for k in range(0, len(kinds), 3)}
    settings["prefix"] = settings["spare_prefix"][0]
    settings["tie_master"] = settings["spare_tie_master"][0]
    settings["reach"] = float(settings["spare_patch_reach"][0]) if "spare_patch_reach" in settings else 30.0
    settings["keep_nets"] = settings.get("spare_keep_nets")
    return settings


# liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    tokens.append(("end", None))
    position = [0]

    def peek():
        return tokens[position[0]]

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            node = ("not", parse_unary())
        else:
            node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        kind, value = take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise PatchError("unbalanced parentheses in '%s'" % text)
            return node
        raise PatchError("cannot parse the function '%s'" % text)

    node = parse_or()
    if peek()[0] != "end":
        raise PatchError("cannot parse the function '%s'" % text)
    return node


def expression_names(node, names=None):
    names = set() if names is None else names
    if node[0] == "var":
        names.add(node[1])
    elif node[0] == "not":
        expression_names(node[1], names)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            expression_names(term, names)
    return names


def python_text(node, symbols):
    kind = node[0]
    if kind == "var":
        return symbols[node[1]]
    if kind == "const":
        return "mask" if node[1] else "0"
    if kind == "not":
        return "(mask ^ %s)" % python_text(node[1], symbols)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term, symbols) for term in node[1]) + ")"


def verilog_text(node, symbols):
    kind = node[0]
    if kind == "var":
        return symbols[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + verilog_text(node[1], symbols)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_text(term, symbols) for term in node[1]) + ")"


def compile_function(node, inputs):
    symbols = {name: "v%d" % k for k, name in enumerate(inputs)}
    source = "lambda %s: %s" % (", ".join(["mask"] + [symbols[name] for name in inputs]), python_text(node, symbols))
    return eval(source)


# liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state_functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.ff = None
        self.latch = None
        self.statetable = False

    @property
    def sequential(self):
        return self.ff is not None or self.latch is not None or self.statetable

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)")
LIBERTY_ATTRIBUTE = re.compile(
    r"^\s*(direction|function|state_function|next_state|clocked_on|data_in|enable|clock|clock_gate_enable_pin)"
    r"\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except OSError as error:
        raise PatchError("cannot read %s: %s" % (path, error))
    cells = {}
    stack = []
    cell = None
    for line in text.splitlines():
        opens = line.count("{")
        closes = line.count("}")
        group = LIBERTY_GROUP.match(line) if opens else None
        if group:
            kind, arguments = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, arguments))
            stack.extend([("", "")] * (opens - 1))
            if kind == "cell":
                cell = Cell(arguments)
                cells[cell.name] = cell
            elif kind in ("ff", "latch") and cell is not None:
                states = [name.strip().strip('"') for name in arguments.split(",")]
                setattr(cell, kind, {"states": states})
            elif kind == "statetable" and cell is not None:
                cell.statetable = True
        else:
            if ":" in line and stack and cell is not None:
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    kind, arguments = stack[-1]
                    if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                        pin = arguments
                        if name == "direction":
                            cell.directions[pin] = value
                        elif name == "function":
                            cell.functions[pin] = value
                        elif name == "state_function":
                            cell.state_functions[pin] = value
                        elif name == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                        elif name == "clock_gate_enable_pin" and value == "true":
                            cell.enable_pins.add(pin)
                    elif kind in ("ff", "latch"):
                        getattr(cell, kind)[name] = value
            stack.extend([("", "")] * opens)
        for _ in range(closes):
            if not stack:
                raise PatchError("%s: unbalanced braces" % path)
            if stack.pop()[0] == "cell":
                cell = None
    return cells


def read_libraries(paths):
    with multiprocessing.Pool(min(len(paths), os.cpu_count() or 1)) as pool:
        parts = pool.map(read_liberty, paths)
    cells = {}
    for part in parts:
        for name, cell in part.items():
            cells.setdefault(name, cell)
    for cell in cells.values():
        prepare_cell(cell)
    return cells


def prepare_cell(cell):
    cell.inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
    cell.outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
    cell.parsed = {pin: parse_expression(text) for pin, text in cell.functions.items()}
    cell.polarity = 1
    if cell.ff:
        if "next_state" not in cell.ff:
            raise PatchError("%s: ff without next_state" % cell.name)
        cell.ff["node"] = parse_expression(cell.ff["next_state"])
        support = sorted(expression_names(cell.ff["node"]))
        cell.ff["inputs"] = support
        cell.ff["evaluate"] = compile_function(cell.ff["node"], support)
        cell.data_pin = "D" if "D" in support else support[0]
        # the stored value counts as the register state only if it follows D
        probe = [1 if name == cell.data_pin else 0 for name in support]
        cell.polarity = 1 if cell.ff["evaluate"](1, *probe) else 0
        clock = cell.ff.get("clocked_on", "")
        cell.clock_pins |= expression_names(parse_expression(clock)) if clock else set()
    if cell.latch and cell.latch.get("enable"):
        cell.clock_pins |= expression_names(parse_expression(cell.latch["enable"]))
    cell.evaluate = {}
    for pin, node in cell.parsed.items():
        names = sorted(expression_names(node))
        cell.evaluate[pin] = (names, compile_function(node, names))


# verilog

VERILOG_STATEMENT_START = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
VERILOG_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VERILOG_TERM = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")
VERILOG_CONSTANT = re.compile(r"\s*(\d*)'[bB]([01]+)\s*$")
VERILOG_DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.read()

    def copy(self):
        twin = Netlist.__new__(Netlist)
        twin.__dict__.update(self.__dict__)
        twin.instances = {name: [master, dict(connections)] for name, (master, connections) in self.instances.items()}
        return twin

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise PatchError("%s: cannot read '%s'" % (self.path, text[:80]))
            return [bit for part in split_top(text[1:-1]) for bit in self.bits(part)]
        constant = VERILOG_CONSTANT.match(text)
        if constant:
            return ["1'b" + digit for digit in constant.group(2)]
        term = VERILOG_TERM.match(text)
        if not term:
            raise PatchError("%s: cannot read '%s'" % (self.path, text[:80]))
        name = plain_name(term.group(1))
        if term.group(2) is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, k) for k in range(high, low + step, step)]
            return [name]
        high = int(term.group(2))
        low = int(term.group(3)) if term.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, k) for k in range(high, low + step, step)]

    def read(self):
        try:
            with open(self.path) as source:
                text = source.read()
        except OSError as error:
            raise PatchError("cannot read %s: %s" % (self.path, error.strerror))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if len(modules) != 1:
            raise PatchError("%s must hold one flat module, it holds %d" % (self.path, len(modules)))
        self.module = plain_name(modules[0])
        body = text[text.index(";", text.index("module")) + 1:]
        end = body.rfind("endmodule")
        if end < 0:
            raise PatchError("%s has no endmodule" % self.path)
        for statement in body[:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = VERILOG_DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = plain_name(name.strip())
                    if high is not None:
                        self.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                target, _, source = statement[6:].partition("=")
                targets, sources = self.bits(target), self.bits(source)
                if len(targets) != len(sources):
                    raise PatchError("%s: widths differ in '%s'" % (self.path, statement[:80]))
                self.assigns.extend(zip(targets, sources))
                continue
            instance = VERILOG_STATEMENT_START.match(statement)
            if not instance:
                raise PatchError("%s: cannot read '%s'" % (self.path, statement[:80]))
            master, name, inner = instance.groups()
            connections = {}
            for pin, expression in VERILOG_CONNECTION.findall(inner):
                bits = self.bits(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    connections[pin] = bits[0]
                elif bits:
                    width = len(bits)
                    for k, bit in enumerate(bits):
                        connections["%s[%d]" % (pin, width - 1 - k)] = bit
            self.instances[plain_name(name)] = [master, connections]


# simulation plans

CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Plan:
    def __init__(self, netlist, cells, held_low):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sources = []
        self.gates = []
        self.registers = {}
        self.sinks = {}
        self.undriven = []
        self.build(held_low)

    def cell(self, name, master):
        cell = self.cells.get(master)
        if cell is None:
            raise PatchError("%s: %s is of %s, which no Liberty file describes" % (self.netlist.path, name, master))
        return cell

    def drive(self, net, driver):
        if net in self.driver:
            raise PatchError("%s: net %s has two drivers, %s and %s" % (self.netlist.path, net, self.driver[net], driver))
        self.driver[net] = driver

    def build(self, held_low):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            if direction == "input":
                held = any(fnmatch.fnmatchcase(port, pattern) for pattern in held_low)
                self.drive(port, ("port", port))
                self.sources.append((port, ("const", 0) if held else ("var", "port:" + port)))
        combinational = []
        for name, (master, connections) in netlist.instances.items():
            if not any(connections.values()):
                continue
            cell = self.cell(name, master)
            for pin, net in connections.items():
                if cell.direction(pin) is None:
                    raise PatchError("%s: %s has no pin %s on %s" % (netlist.path, master, pin, name))
            outputs = [(pin, net) for pin, net in connections.items() if cell.direction(pin) == "output" and net]
            for pin, net in outputs:
                if net in CONSTANTS:
                    raise PatchError("%s: output %s of %s is tied to a constant" % (netlist.path, pin, name))
                self.drive(net, (name, pin))
            if cell.ff:
                self.registers[name] = cell
                self.register_outputs(name, cell, outputs, "ff")
            elif cell.latch:
                self.register_outputs(name, cell, outputs, "latch")
            elif cell.sequential or not cell.parsed:
                for pin, net in outputs:
                    self.sources.append((net, ("var", "%s/%s" % (name, pin))))
            else:
                combinational.append((name, cell, connections, outputs))
            if (cell.sequential or not cell.parsed) and not cell.ff:
                for pin, net in connections.items():
                    if cell.direction(pin) == "input" and pin.split("[")[0] not in cell.clock_pins and net:
                        self.sinks["%s/%s" % (name, pin)] = (name, pin, net)
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))
        self.order(combinational)

    def register_outputs(self, name, cell, outputs, kind):
        states = getattr(cell, kind)["states"]
        for pin, net in outputs:
            node = cell.parsed.get(pin)
            if node is None or not expression_names(node) <= set(states):
                self.sources.append((net, ("var", "%s/%s" % (name, pin))))
                continue
            self.sources.append((net, ("state", name, kind, cell, pin)))

    def order(self, combinational):
        gate_nets = {net for gate in combinational for _, net in gate[3]}
        gate_nets |= {target for target, _ in self.netlist.assigns}
        entries = [(gate, [gate[2].get(pin) for pin in gate[1].inputs], [net for _, net in gate[3]])
                   for gate in combinational]
        entries += [(("assign", target, source), [source], [target]) for target, source in self.netlist.assigns]
        waiting = {}
        ready = []
        for entry in entries:
            blockers = [net for net in set(entry[1]) if net in gate_nets]
            state = [entry, len(blockers)]
            for net in blockers:
                waiting.setdefault(net, []).append(state)
            if not blockers:
                ready.append(state)
        while ready:
            entry = ready.pop()[0]
            self.gates.append(entry[0])
            for net in entry[2]:
                for follower in waiting.pop(net, []):
                    follower[1] -= 1
                    if follower[1] == 0:
                        ready.append(follower)
        if len(self.gates) != len(entries):
            raise PatchError("%s: %d gates lie on combinational loops" % (self.netlist.path, len(entries) - len(self.gates)))


def variable(name, seed, width):
    return int.from_bytes(hashlib.shake_256(("%d/%s" % (seed, name)).encode()).digest(width // 8), "little")


def simulate(plan, seed, width):
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    state = {}
    for net, source in plan.sources:
        if source[0] == "const":
            values[net] = mask if source[1] else 0
        elif source[0] == "var":
            values[net] = variable(source[1], seed, width)
        else:
            _, name, kind, cell, pin = source
            if name not in state:
                state[name] = variable(("reg:" if kind == "ff" else "latch:") + name, seed, width)
            stored = state[name] if kind == "latch" or cell.polarity else mask ^ state[name]
            first, second = getattr(cell, kind)["states"][:2]
            symbols = {first: stored, second: mask ^ stored}
            names, function = cell.evaluate[pin]
            values[net] = function(mask, *[symbols[n] for n in names])
    undriven = set()

    def value(net, owner):
        if net is None:
            return variable("open:" + owner, seed, width)
        found = values.get(net)
        if found is None:
            undriven.add(net)
            found = values[net] = variable("net:" + net, seed, width)
        return found

    for gate in plan.gates:
        if gate[0] == "assign":
            values[gate[1]] = value(gate[2], gate[1])
            continue
        name, cell, connections, outputs = gate
        for pin, net in outputs:
            names, function = cell.evaluate[pin]
            values[net] = function(mask, *[value(connections.get(n), name + "/" + n) for n in names])
    plan.undriven = sorted(undriven)
    return values


def next_states(plan, values, width):
    mask = (1 << width) - 1
    result = {}
    for name, cell in plan.registers.items():
        connections = plan.netlist.instances[name][1]
        arguments = []
        for pin in cell.ff["inputs"]:
            net = connections.get(pin)
            arguments.append(values.get(net, 0) if net else variable("open:%s/%s" % (name, pin), 0, width))
        stored = cell.ff["evaluate"](mask, *arguments)
        result[name] = stored if cell.polarity else mask ^ stored
    return result


def sink_values(plan, values):
    return {key: values.get(net) for key, (_, _, net) in plan.sinks.items()}


# layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise PatchError("cannot read %s: %s" % (path, error.strerror))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    centres = {}
    ports = {}
    section = None
    entry = ""
    try:
        source = open(path)
    except OSError as error:
        raise PatchError("cannot read %s: %s" % (path, error.strerror))
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    entry = ""
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            parts = text.split()
            if units is None:
                raise PatchError("%s: no UNITS before %s" % (path, section))
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
            name = parts[1].replace("\\", "")
            if section == "COMPONENTS":
                if not place:
                    continue
                master = parts[2]
                if master not in sizes:
                    raise PatchError("%s: no LEF size for %s (%s)" % (path, master, name))
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name] = (int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2)
            elif place:
                ports[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if units is None or not centres:
        raise PatchError("%s has no placed COMPONENTS" % path)
    return centres, ports


# patch steps

def changed_points(base_plan, base_values, changed_plan, changed_values, width, ignored_outputs, prefix):
    base_next = next_states(base_plan, base_values, width)
    changed_next = next_states(changed_plan, changed_values, width)
    differing = sorted(name for name in base_next.keys() & changed_next.keys() if base_next[name] != changed_next[name])
    only_base = sorted(name for name in base_next.keys() - changed_next.keys() if not name.startswith(prefix + "_"))
    only_changed = sorted(changed_next.keys() - base_next.keys())
    outputs = sorted(port for port, direction in changed_plan.netlist.ports.items() if direction == "output"
                     and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_outputs))
    differing_outputs = [port for port in outputs if base_values.get(port) != changed_values.get(port)]
    base_sinks, changed_sinks = sink_values(base_plan, base_values), sink_values(changed_plan, changed_values)
    differing_sinks = sorted(key for key in base_sinks.keys() & changed_sinks.keys()
                             if base_sinks[key] != changed_sinks[key])
    return {"registers": differing, "only_base": only_base, "only_changed": only_changed,
            "outputs": differing_outputs, "sinks": differing_sinks, "compared_registers": len(base_next.keys() & changed_next.keys()),
            "compared_outputs": len(outputs), "compared_sinks": len(base_sinks.keys() & changed_sinks.keys())}


def net_position(net, plan, centres, ports):
    driver = plan.driver.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return ports.get(driver[1])
    if driver[0] == "assign":
        return net_position(driver[1], plan, centres, ports)
    return centres.get(driver[0])


def extract(registers, base_plan, base_values, changed_plan, changed_values, width, anchor, centres, ports, names):
    mask = (1 << width) - 1
    index = {}
    for net, value in base_values.items():
        if net in CONSTANTS or net not in base_plan.driver:
            continue
        index.setdefault(value, []).append(net)

    def distance(net):
        position = net_position(net, base_plan, centres, ports)
        if position is None:
            return float("inf")
        return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])

    frontier = {}
    constants = {}
    gates = {}
    pending = []
    for name in registers:
        pending.append(changed_plan.netlist.instances[name][1][changed_plan.registers[name].data_pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        value = changed_values[net]
        if value in (0, mask):
            constants[net] = 1 if value else 0
            continue
        same = [(n, False) for n in index.get(value, [])] + [(n, True) for n in index.get(value ^ mask, [])]
        # Two nets that differ only in a rare case, such as a carry out of many
        # bits, can share their random signature. With names given, an inner
        # net of the logic is taken only where both netlists keep it under the
        # same name; register outputs and ports, whose signatures are free
        # variables, are taken by value.
        driver = changed_plan.driver.get(net)
        if same and names is not None:
            source = driver is not None and (driver[0] == "port" or (
                driver[0] != "assign" and changed_plan.cells[changed_plan.netlist.instances[driver[0]][0]].sequential))
            if not source:
                named = any(fnmatch.fnmatchcase(net, pattern) for pattern in names)
                same = [choice for choice in same if named and choice[0] == net]
        if same:
            named = [choice for choice in same if choice[0] == net]
            choice = named[0] if named else min(same, key=lambda c: (c[1], distance(c[0]), c[0]))
            frontier[net] = choice
            continue
        if driver is None or driver[0] == "port":
            raise PatchError("no base net carries %s of the changed netlist" % net)
        if driver[0] == "assign":
            gates[net] = ("assign", driver[1])
            pending.append(driver[1])
            continue
        master, connections = changed_plan.netlist.instances[driver[0]]
        cell = changed_plan.cells[master]
        if cell.sequential or not cell.parsed:
            raise PatchError("the change reaches %s (%s), which the base lacks" % (driver[0], master))
        gates[driver[0]] = (master, connections)
        for pin in cell.inputs:
            if connections.get(pin):
                pending.append(connections[pin])
    return frontier, constants, gates


def write_module(path, registers, frontier, constants, gates, base_plan, changed_plan):
    port_names = {}
    lines = []
    symbols = {}
    for net, (base_net, inverted) in sorted(frontier.items()):
        port_names.setdefault(base_net, "frontier_%d" % len(port_names))
        symbols[net] = ("~" if inverted else "") + port_names[base_net]
    for net, value in constants.items():
        symbols[net] = "1'b%d" % value
    wires = []
    order = [gate for gate in changed_plan.gates if (gate[0] != "assign" and gate[0] in gates)
             or (gate[0] == "assign" and gate[1] in gates)]
    for gate in order:
        if gate[0] == "assign":
            continue
        for _, net in gate[3]:
            if net not in symbols:
                symbols[net] = "node_%d" % len(wires)
                wires.append(net)
    for gate in order:
        if gate[0] == "assign":
            symbols[gate[1]] = symbols[gate[2]]
            continue
        name, cell, connections, outputs = gate
        for pin, net in outputs:
            if symbols[net].startswith("node_"):
                pins = {n: symbols[connections[n]] for n in cell.evaluate[pin][0]}
                lines.append((net, verilog_text(cell.parsed[pin], pins)))
    outputs = {}
    constant_inputs = False
    for k, name in enumerate(registers):
        data = changed_plan.netlist.instances[name][1][changed_plan.registers[name].data_pin]
        expression = symbols[data]
        if changed_plan.registers[name].polarity != base_plan.registers[name].polarity:
            expression = "~(%s)" % expression
        if expression == "1'b1":
            expression = "~constant_0"
            constant_inputs = True
        outputs["next_%d" % k] = (name, expression)
    inputs = sorted(port_names.values(), key=lambda s: int(s.split("_")[1])) + (["constant_0"] if constant_inputs else [])
    with open(path, "w") as out:
        out.write("module metal_patch (%s);\n" % ", ".join(inputs + list(outputs)))
        for name in inputs:
            out.write("  input %s;\n" % name)
        for name in outputs:
            out.write("  output %s;\n" % name)
        for net in wires:
            out.write("  wire %s;\n" % symbols[net])
        out.write("\n")
        for net, expression in lines:
            out.write("  assign %s = %s;\n" % (symbols[net], expression))
        for name, (_, expression) in outputs.items():
            out.write("  assign %s = %s;\n" % (name, expression))
        out.write("endmodule\n")
    inverse = {port: base_net for base_net, port in port_names.items()}
    return inverse, {port: name for port, (name, _) in outputs.items()}


def map_patch(command, module_path, mapped_path, masters, log_path):
    arguments = shlex.split(command) + [module_path, mapped_path] + masters
    with open(log_path, "w") as log:
        run = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(mapped_path):
        raise PatchError("mapping the patch failed (exit %d), see %s" % (run.returncode, log_path))
    return Netlist(mapped_path)


def collect_spares(base, cells, settings, centres):
    prefix = settings["prefix"]
    pattern = re.compile(r"^%s_(\w+?)_(%s)_(\d+)$" % (re.escape(prefix), "|".join(map(re.escape, settings["kinds"]))))
    spares = {}
    ties = {}
    for name, (master, connections) in base.instances.items():
        if not name.startswith(prefix + "_"):
            continue
        if name.endswith("_tie") and master == settings["tie_master"]:
            ties[name[len(prefix) + 1:-len("_tie")]] = name
            continue
        match = pattern.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        if master != settings["kinds"][kind]:
            raise PatchError("spare %s is a %s, the settings give %s" % (name, master, settings["kinds"][kind]))
        tie_net = "%s_%s_tie_lo" % (prefix, cluster)
        cell = cells[master]
        free = all(connections.get(pin) == tie_net for pin in cell.inputs if pin not in cell.clock_pins) and \
            not any(connections.get(pin) for pin in cell.outputs)
        if name not in centres:
            raise PatchError("spare %s is not placed in the DEF" % name)
        spares[name] = {"kind": kind, "master": master, "cluster": cluster, "free": free, "tie_net": tie_net,
                        "position": centres[name]}
    return spares, ties


def isolate_inputs(mapped, inputs, cells, master):
    """Puts a buffer between each frontier net and the patch gates that read
    it, so that the base's driver sees one short load."""
    added = []
    for port in sorted(inputs):
        readers = [(name, pin) for name, (gate_master, connections) in mapped.instances.items()
                   for pin in cells[gate_master].inputs if connections.get(pin) == port]
        if not readers:
            continue
        buffered = port + "_buffered"
        for name, pin in readers:
            mapped.instances[name][1][pin] = buffered
        name = "isolate_%s" % port
        mapped.instances[name] = [master, {cells[master].inputs[0]: port, cells[master].outputs[0]: buffered}]
        added.append(name)
    return added


def truth_table(cell, pin, values):
    names, function = cell.evaluate[pin]
    return function(1, *[values[name] for name in names]) & 1


def substitutes(cells, masters):
    """For each spare master, the other spare masters that give its function
    with inputs tied low or joined, and how their pins are connected."""
    found = {}
    for master in masters:
        cell = cells[master]
        if cell.sequential or len(cell.outputs) != 1 or not cell.inputs:
            continue
        rows = list(itertools.product((0, 1), repeat=len(cell.inputs)))
        wanted = [truth_table(cell, cell.outputs[0], dict(zip(cell.inputs, row))) for row in rows]
        for other in masters:
            spare = cells[other]
            if other == master or spare.sequential or len(spare.outputs) != 1 or not spare.inputs:
                continue
            choices = list(cell.inputs) + [None]
            for assignment in itertools.product(choices, repeat=len(spare.inputs)):
                if not set(cell.inputs) <= set(assignment):
                    continue
                pins = dict(zip(spare.inputs, assignment))
                table = []
                for row in rows:
                    values = dict(zip(cell.inputs, row))
                    table.append(truth_table(spare, spare.outputs[0],
                                             {pin: (values[source] if source else 0) for pin, source in pins.items()}))
                if table == wanted:
                    found.setdefault(master, []).append((other, pins, spare.outputs[0]))
                    break
    return found


# a spare of another kind serves a gate when none of its own is nearer by this much
SUBSTITUTE_PENALTY_UM = 3.0


def place(mapped, inputs, outputs, spares, base_plan, centres, ports, reach, cells, anchor, kind_of, alternatives):
    gates = {name: (master, connections) for name, (master, connections) in mapped.instances.items()}
    driver = {}
    for name, (master, connections) in gates.items():
        for pin in cells[master].outputs:
            if connections.get(pin):
                driver[connections[pin]] = name
    aliases = dict(mapped.assigns)
    readers = {}
    for port, register in outputs.items():
        net = port
        while net in aliases:
            net = aliases[net]
        readers.setdefault(net, []).append(register)
    order = []
    placed = set()
    while len(order) < len(gates):
        progress = False
        for name, (master, connections) in sorted(gates.items()):
            if name in placed:
                continue
            sources = [connections[pin] for pin in cells[master].inputs if connections.get(pin)]
            if all(driver.get(net) in placed or net not in driver for net in sources):
                order.append(name)
                placed.add(name)
                progress = True
        if not progress:
            raise PatchError("the mapped patch has a loop")
    free = {}
    for name, spare in spares.items():
        if spare["free"]:
            free.setdefault(spare["master"], []).append(name)
    chosen = {}
    wiring = {}
    records = []
    for name in order:
        master, connections = gates[name]
        cell = cells[master]
        if cells_tie_master(cells, master):
            continue
        points = []
        for pin in cell.inputs:
            net = connections.get(pin)
            if net in inputs:
                position = net_position(inputs[net], base_plan, centres, ports)
                if position:
                    points.append(position)
            elif net in driver and driver[net] in chosen:
                points.append(spares[chosen[driver[net]]]["position"])
        for pin in cell.outputs:
            for register in readers.get(connections.get(pin), []):
                points.append(centres[register])
        target = tuple(np.mean(points, axis=0)) if points else anchor
        used = set(chosen.values())
        candidates = [(spare, None, 0.0) for spare in free.get(master, []) if spare not in used]
        for other, pins, output in alternatives.get(master, []):
            candidates += [(spare, (pins, output), SUBSTITUTE_PENALTY_UM) for spare in free.get(other, [])
                           if spare not in used]
        kind = kind_of[master]
        failure = ("no free spare of kind %s (%s) within %.1f um of (%.1f, %.1f) for patch gate %s"
                   % (kind, master, reach, target[0], target[1], name), master)
        if not candidates:
            return chosen, records, failure, wiring
        positions = np.array([spares[spare]["position"] for spare, _, _ in candidates])
        distances = np.abs(positions[:, 0] - target[0]) + np.abs(positions[:, 1] - target[1])
        costs = distances + np.array([penalty for _, _, penalty in candidates])
        costs[distances > reach] = np.inf
        best = int(np.argmin(costs))
        if not np.isfinite(costs[best]):
            return chosen, records, failure, wiring
        spare, substitute, _ = candidates[best]
        chosen[name] = spare
        if substitute:
            wiring[name] = substitute
        shown = master if not substitute else "%s as %s" % (spares[spare]["master"], master)
        records.append((name, shown, spare, target, float(distances[best])))
    return chosen, records, None, wiring


def cells_tie_master(cells, master):
    cell = cells[master]
    if not cell.inputs and all(cell.parsed.get(pin) == ("const", 0) for pin in cell.outputs):
        return master
    return None


def nearest_tie(point, spares):
    best = min(spares.values(), key=lambda s: abs(s["position"][0] - point[0]) + abs(s["position"][1] - point[1]))
    return best["tie_net"]


def patch_lines(mapped, inputs, outputs, chosen, wiring, spares, base_plan, cells, centres, reserved):
    base = base_plan.netlist
    tied = {net for master, connections in mapped.instances.values() if cells_tie_master(cells, master)
            for net in connections.values()}
    lines = []
    net_of = {}
    counter = [0]

    def metal():
        while "metal_%d" % counter[0] in reserved:
            counter[0] += 1
        counter[0] += 1
        return "metal_%d" % (counter[0] - 1)

    aliases = dict(mapped.assigns)

    def resolve(net, user_position):
        while net in aliases:
            net = aliases[net]
        if net in CONSTANTS:
            if net == "1'b1":
                raise PatchError("the mapped patch needs a constant 1, which no spare gives")
            return nearest_tie(user_position, spares)
        if net in inputs:
            return inputs[net]
        if net == "constant_0":
            return nearest_tie(user_position, spares)
        if net in tied:
            return nearest_tie(user_position, spares)
        if net not in net_of:
            net_of[net] = metal()
        return net_of[net]

    for name, spare_name in chosen.items():
        master, connections = mapped.instances[name]
        cell = cells[master]
        spare = spares[spare_name]
        base_connections = base.instances[spare_name][1]
        # a spare of another kind takes the gate's nets on its own pins, and
        # an input that the gate lacks stays on the cluster's tie net
        if name in wiring:
            pins, output = wiring[name]
            inputs_of = [(pin, connections.get(source)) for pin, source in pins.items() if source]
            outputs_of = [(output, connections.get(cell.outputs[0]))]
        else:
            inputs_of = [(pin, connections.get(pin)) for pin in cell.inputs]
            outputs_of = [(pin, connections.get(pin)) for pin in cell.outputs]
        for pin, net in inputs_of:
            if net is None:
                continue
            target = spare["tie_net"] if net == "constant_0" else resolve(net, spare["position"])
            if base_connections.get(pin):
                lines.append("disconnect %s %s" % (spare_name, pin))
            lines.append("connect %s %s %s" % (spare_name, pin, target))
        for pin, net in outputs_of:
            if net:
                lines.append("connect %s %s %s" % (spare_name, pin, resolve(net, spare["position"])))
    for port, register in outputs.items():
        data_pin = base_plan.registers[register].data_pin
        target = resolve(port, centres[register])
        lines.append("disconnect %s %s" % (register, data_pin))
        lines.append("connect %s %s %s" % (register, data_pin, target))
    return lines


def apply_patch(netlist, lines):
    known = set(netlist.ports)
    for _, connections in netlist.instances.values():
        known.update(net for net in connections.values() if net)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[0] == "disconnect" and len(words) == 3:
            instance = netlist.instances.get(words[1])
            if instance is None or not instance[1].get(words[2]):
                raise PatchError("patch line %d: %s has no connected pin %s" % (number, words[1], words[2]))
            instance[1][words[2]] = None
        elif words[0] == "connect" and len(words) == 4:
            instance = netlist.instances.get(words[1])
            if instance is None:
                raise PatchError("patch line %d: no instance %s" % (number, words[1]))
            if instance[1].get(words[2]):
                raise PatchError("patch line %d: %s %s is still on %s" % (number, words[1], words[2], instance[1][words[2]]))
            if words[3] not in known and not words[3].startswith("metal_"):
                raise PatchError("patch line %d: the base has no net %s" % (number, words[3]))
            instance[1][words[2]] = words[3]
        else:
            raise PatchError("patch line %d cannot be read: %s" % (number, line))


def half_perimeter(nets, netlist, centres, ports):
    pins = {net: [] for net in nets}
    for name, (master, connections) in netlist.instances.items():
        for net in connections.values():
            if net in pins:
                if name not in centres:
                    raise PatchError("%s is on net %s but not placed in the DEF" % (name, net))
                pins[net].append(centres[name])
    for port in netlist.ports:
        if port in pins and port in ports:
            pins[port].append(ports[port])
    lengths = {}
    for net, points in pins.items():
        if len(points) < 2:
            lengths[net] = 0.0
            continue
        xs, ys = zip(*points)
        lengths[net] = max(xs) - min(xs) + max(ys) - min(ys)
    return lengths


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base netlist (Verilog)")
    parser.add_argument("--base-def", required=True, help="base DEF, for positions")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--map-command", required=True, help="synthesis command that maps the patch module")
    parser.add_argument("--work", required=True, help="folder for the patch module and its mapped netlist")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, help="largest distance of a spare from its target (um)")
    parser.add_argument("--scope", action="append", default=[], help="register names that the change may reach")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--held-low", action="append", help="input ports held at 0 (default scan_en, test_mode)")
    parser.add_argument("--frontier-names", action="append",
                        help="nets kept under their names in both netlists, the only inner nets that may bound the "
                             "patch (default: the settings' spare_keep_nets)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.held_low = arguments.held_low or ["scan_en", "test_mode"]
    try:
        return derive(arguments)
    except PatchError as error:
        print("derive_patch: error: %s" % error, file=sys.stderr)
        return 1


def derive(arguments):
    started = time.time()
    times = []
    report = []

    def lap(step):
        times.append((step, time.time() - started))

    def fail(message):
        report.extend(["", "FAIL: " + message])
        write_report(arguments.report, report, times)
        raise PatchError(message)

    width = arguments.patterns
    if width % 64:
        raise PatchError("--patterns must be a multiple of 64")
    for path in (arguments.patch, arguments.report):
        if os.path.exists(path):
            os.remove(path)
    settings = read_settings(arguments.settings)
    reach = arguments.reach if arguments.reach is not None else settings["reach"]
    cells = read_libraries(settings["slow_libs"])
    for master in list(settings["kinds"].values()) + [settings["tie_master"]]:
        if master not in cells:
            raise PatchError("spare master %s is in no Liberty file" % master)
    sizes = read_lef_sizes(settings["cell_lefs"] + settings.get("macro_lefs", []))
    lap("libraries")

    base = Netlist(arguments.base)
    changed = Netlist(arguments.changed)
    centres, ports = read_def(arguments.base_def, sizes)
    lap("netlists and DEF")

    # next states of both netlists
    base_plan = Plan(base, cells, arguments.held_low)
    changed_plan = Plan(changed, cells, arguments.held_low)
    base_values = simulate(base_plan, arguments.seed, width)
    changed_values = simulate(changed_plan, arguments.seed, width)
    found = changed_points(base_plan, base_values, changed_plan, changed_values, width, arguments.ignore_output,
                           settings["prefix"])
    lap("simulation")

    report.append("base %s (%d instances), DEF %s" % (arguments.base, len(base.instances), arguments.base_def))
    report.append("changed %s (%d instances)" % (arguments.changed, len(changed.instances)))
    report.append("random patterns %d, seed %d, held at 0: %s" % (width, arguments.seed, " ".join(arguments.held_low)))
    report.append("undriven nets: base %d, changed %d" % (len(base_plan.undriven), len(changed_plan.undriven)))
    report.append("compared: %d registers, %d outputs (left out: %s), %d memory and clock-gate inputs"
                  % (found["compared_registers"], found["compared_outputs"], " ".join(arguments.ignore_output) or "none",
                     found["compared_sinks"]))
    registers = found["registers"]
    outside = [name for name in registers if arguments.scope and
               not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.scope)]
    report.append("")
    report.append("changed registers (%d, scope %s)" % (len(registers), " ".join(arguments.scope) or "any"))
    for name in registers:
        report.append("  %s%s" % (name, "  outside the scope" if name in outside else ""))
    problems = []
    if outside:
        problems.append("%d changed registers lie outside the scope" % len(outside))
    for key, text in (("only_base", "registers only in the base"), ("only_changed", "registers only in the changed netlist"),
                      ("outputs", "outputs that differ"), ("sinks", "memory and clock-gate inputs that differ")):
        if found[key]:
            report.append("")
            report.append("%s (%d)" % (text, len(found[key])))
            report.extend("  " + name for name in found[key][:50])
            problems.append("%d %s" % (len(found[key]), text))
    if not registers:
        problems.append("no register differs")
    if problems:
        fail("; ".join(problems))

    # patch logic
    anchor = tuple(np.mean([centres[name] for name in registers], axis=0))
    frontier, constants, gates = extract(registers, base_plan, base_values, changed_plan, changed_values, width,
                                         anchor, centres, ports, arguments.frontier_names or settings["keep_nets"])
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    module_path = os.path.join(arguments.work, "patch.v")
    inputs, outputs = write_module(module_path, registers, frontier, constants, gates, base_plan, changed_plan)
    lap("extraction")
    report.append("")
    report.append("frontier nets (%d): net of the changed netlist, base net" % (len(frontier) + len(constants)))
    for net, (base_net, inverted) in sorted(frontier.items()):
        report.append("  %-28s %s%s" % (net, "~" if inverted else "", base_net))
    for net, value in sorted(constants.items()):
        report.append("  %-28s constant %d" % (net, value))
    report.append("")
    report.append("gates of the changed netlist behind the frontier: %d" % sum(1 for g in gates.values() if g[0] != "assign"))

    # mapping and spares
    spare_masters = sorted({master for master in settings["kinds"].values() if not cells[master].sequential})
    spares, ties = collect_spares(base, cells, settings, centres)
    kind_of = {}
    for kind, master in settings["kinds"].items():
        kind_of.setdefault(master, kind)
    report.append("")
    report.append("spares: %d clusters, %d free spares in the base; reach %.1f um (Manhattan)"
                  % (len(ties), sum(1 for s in spares.values() if s["free"]), reach))

    # Where a master runs out near the change, a spare of another kind that
    # gives its function with inputs tied low or joined takes the gate (an
    # OAI21 with A2 low is a NAND2). Where that is not enough, the master is
    # barred and the module mapped again.
    alternatives = substitutes(cells, spare_masters)
    report.append("substitutes: %s" % "; ".join(
        "%s by %s" % (kind_of.get(master, master), ", ".join(kind_of.get(other, other) for other, _, _ in found))
        for master, found in sorted(alternatives.items())))
    # a master that runs out near the change is barred and the module mapped
    # again, because the first mapping favours a few small masters.
    barred = []
    first_failure = None
    while True:
        attempt = len(barred)
        masters = [master for master in spare_masters if master not in barred]
        try:
            mapped = map_patch(arguments.map_command, module_path,
                               os.path.join(arguments.work, "patch_mapped_%d.v" % attempt), masters,
                               os.path.join(arguments.work, "map_%d.log" % attempt))
        except PatchError as error:
            if first_failure is None:
                fail(str(error))
            report.append("")
            report.append("mapping %d, %s barred: %s" % (attempt, " ".join(barred), error))
            fail(first_failure)
        counts = {}
        for name, (master, _) in mapped.instances.items():
            if master not in masters and not cells_tie_master(cells, master):
                fail("the mapped patch uses %s (%s), which is no spare master" % (name, master))
            counts[master] = counts.get(master, 0) + 1
        # The kept nets are driven by full adders of low drive, and one of
        # them reached 352 ps of slew against a limit of 320 with two spares
        # on it, one 26 um away, so each frontier net gets a buffer of its own.
        isolated = isolate_inputs(mapped, inputs, cells, settings["kinds"]["buf"])
        counts[settings["kinds"]["buf"]] = counts.get(settings["kinds"]["buf"], 0) + len(isolated)
        chosen, records, failure, wiring = place(mapped, inputs, outputs, spares, base_plan, centres, ports, reach,
                                                 cells, anchor, kind_of, alternatives)
        report.append("")
        report.append("mapping %d%s: %d patch gates" % (attempt, ", barred " + " ".join(barred) if barred else "",
                                                       len(mapped.instances)))
        for master, count in sorted(counts.items()):
            tie = "  (a tie net of the base, no cell)" if cells_tie_master(cells, master) else ""
            report.append("  %-24s %d%s" % (master, count, tie))
        report.append("")
        report.append("  %-8s %-24s %-22s %-8s %-16s %s" % ("gate", "master", "spare", "cluster", "target (um)",
                                                            "distance (um)"))
        for name, master, spare, target, distance in records:
            report.append("  %-8s %-24s %-22s %-8s %-16s %.2f" % (name, master, spare, spares[spare]["cluster"],
                                                                  "(%.1f, %.1f)" % target, distance))
        if not failure:
            break
        message, short = failure
        report.append("  " + message)
        first_failure = first_failure or message
        if len(masters) == 1:
            fail(first_failure)
        barred.append(short)
    lap("mapping and spares")

    by_kind = {}
    for spare in chosen.values():
        by_kind.setdefault(spares[spare]["kind"], []).append(spare)
    report.append("")
    report.append("spares used by kind")
    for kind, names in sorted(by_kind.items()):
        clusters = sorted({spares[name]["cluster"] for name in names}, key=lambda c: (len(c), c))
        report.append("  %-6s %2d  clusters %-16s %s" % (kind, len(names), ",".join(clusters), " ".join(sorted(names))))

    # patch lines, wire length and self-check
    reserved = {net for _, connections in base.instances.values() for net in connections.values()}
    lines = patch_lines(mapped, inputs, outputs, chosen, wiring, spares, base_plan, cells, centres, reserved)
    touched = set()
    for line in lines:
        words = line.split()
        connections = base.instances[words[1]][1]
        if connections.get(words[2]):
            touched.add(connections[words[2]])
        if words[0] == "connect":
            touched.add(words[3])
    before = half_perimeter(touched, base, centres, ports)
    patched = base.copy()
    apply_patch(patched, lines)
    after = half_perimeter(touched, patched, centres, ports)
    report.append("")
    report.append("wire length, half perimeter of the instance centres on each touched net (um)")
    report.append("  %-28s %8s %8s" % ("net", "before", "after"))
    for net in sorted(touched, key=lambda n: (n.startswith("metal_"), len(n), n)):
        report.append("  %-28s %8.2f %8.2f" % (net, before[net], after[net]))
    added = sum(after.values()) - sum(before.values())
    report.append("  %-28s %8.2f %8.2f" % ("total", sum(before.values()), sum(after.values())))
    report.append("  added %.2f um" % added)
    read = readers(patched, cells, touched)
    unread = sorted(net for net in touched if not net.startswith("metal_") and not read.get(net))
    report.append("")
    report.append("nets of the base left without a reader: %s" % (" ".join(unread) or "none"))
    report.append("patch lines: %d (%d connect, %d disconnect)" % (
        len(lines), sum(line.startswith("connect") for line in lines), sum(line.startswith("disconnect") for line in lines)))

    check_seed = arguments.seed + 1
    patched_plan = Plan(patched, cells, arguments.held_low)
    patched_values = simulate(patched_plan, check_seed, width)
    changed_check = simulate(changed_plan, check_seed, width)
    check = changed_points(patched_plan, patched_values, changed_plan, changed_check, width, arguments.ignore_output,
                           settings["prefix"])
    lap("self-check")
    report.append("")
    differing = [(key, check[key]) for key in ("registers", "outputs", "sinks", "only_base", "only_changed") if check[key]]
    if differing:
        for key, names in differing:
            report.append("  differing %s: %s" % (key, " ".join(names[:20])))
        fail("self-check on seed %d: the patched base differs from the changed netlist" % check_seed)
    report.append("self-check on seed %d: pass, the patched base equals the changed netlist at %d registers, %d outputs "
                  "and %d memory and clock-gate inputs" % (check_seed, check["compared_registers"],
                                                           check["compared_outputs"], check["compared_sinks"]))
    write_report(arguments.report, report, times)
    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("patch: %d registers, %d spares, %d lines, wire added %.1f um, self-check pass, %.1f s"
          % (len(registers), len(chosen), len(lines), added, time.time() - started))
    return 0


def readers(netlist, cells, nets):
    count = {}
    for master, connections in netlist.instances.values():
        for pin, net in connections.items():
            if net in nets and master in cells and cells[master].direction(pin) == "input":
                count[net] = count.get(net, 0) + 1
    for port, direction in netlist.ports.items():
        if port in nets and direction == "output":
            count[port] = count.get(port, 0) + 1
    return count


def write_report(path, lines, times):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n\nrun time (s)\n")
        previous = 0.0
        for step, moment in times:
            out.write("  %-20s %6.1f\n" % (step, moment - previous))
            previous = moment


if __name__ == "__main__":
    sys.exit(main())
