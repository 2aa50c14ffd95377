#!/usr/bin/env python3
"""Writes the late kit update from the installed kit into one folder.

Banned masters are found by query in every Liberty file that the flow loads.

slvt_flop: a cell of an SLVT library with an ff group (or ff_bank, its
multi-bit form). Latches (latch group) and integrated clock gates
(clock_gating_integrated_cell with a statetable) are not flip-flops.

aoi_oai_4: a cell of an LVT, RVT or SLVT library whose name starts with AOI
or OAI, whose output function is and-or-invert or or-and-invert, and which
has exactly four input pins. The function must be the complement of an OR
of AND terms (AOI) or of an AND of OR terms (OAI), with every input in one
term only and at least one term of two inputs or more, so the compound
gates A2O1A1I and O2A1O1I are not of the family. Inputs are the pins with
direction input, and pg_pin groups (supplies) never count. A cell whose
name and function disagree stops the script.

Usage: kit_update.py INPUTS OUT_DIR SCALE LAYER...
"""

import gzip
import os
import re
import shutil
import sys

VT = re.compile(r"_(LVT|RVT|SLVT)_")
HEADER = re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
STRING = re.compile(r"\"[^\"]*\"")
RULE_ORDER = ("slvt_flop", "aoi_oai_4")
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^])")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1", newline="") as source:
        return source.read()


def write_text(path, text):
    data = text.encode("latin-1")
    with open(path, "wb") as target:
        if path.endswith(".gz"):
            with gzip.GzipFile(filename="", mode="wb", fileobj=target, mtime=0, compresslevel=6) as packed:
                packed.write(data)
        else:
            target.write(data)


def read_inputs(path):
    inputs = {"liberty": []}
    with open(path) as listing:
        for line in listing:
            kind, name = line.split()
            if not os.path.isfile(name):
                sys.exit("kit file %s is missing" % name)
            if kind == "liberty":
                inputs["liberty"].append(name)
            else:
                inputs[kind] = name
    for kind in ("tech_lef", "layer_rc", "rules"):
        if kind not in inputs:
            sys.exit("%s names no %s" % (path, kind))
    return inputs


# liberty

class Cell:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.groups = set()
        self.pins = []
        self.attributes = {}


def read_cells(text):
    """Cells of one library, from a scan of its lines and braces."""
    code = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    cells = []
    stack = []
    for number, line in enumerate(code.split("\n")):
        if not line.strip():
            continue
        bare = STRING.sub('""', line)
        header = HEADER.match(bare)
        opens = bare.count("{")
        if header:
            header = HEADER.match(line) or header
            kind, argument = header.group(1), header.group(2).strip().strip('"')
            parent = stack[-1][0] if stack else None
            if kind == "cell":
                cells.append(Cell(argument, number))
                group = cells[-1]
            elif parent == "cell" and kind in ("pin", "pg_pin"):
                group = {"kind": kind, "name": argument}
                cells[-1].pins.append(group)
            else:
                group = None
            if parent == "cell":
                cells[-1].groups.add(kind)
            stack.append((kind, group))
            opens -= 1
        stack.extend([(None, None)] * opens)
        if stack and stack[-1][1] is not None:
            target = stack[-1][1]
            for name, value in ATTRIBUTE.findall(line):
                value = value.strip('"')
                if isinstance(target, Cell):
                    target.attributes[name] = value
                else:
                    target[name] = value
        for _ in range(bare.count("}")):
            if not stack:
                sys.exit("unbalanced braces at line %d" % (number + 1))
            stack.pop()
    if stack:
        sys.exit("unbalanced braces at the end of the library")
    if len(cells) != len(re.findall(r"^\s*cell\s*\(", code, re.M)):
        sys.exit("cell headers that the scan did not take")
    return cells


def truth_table(function, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    tokens = []
    position = 0
    while position < len(function.rstrip()):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError("cannot read %r" % function)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError("unbalanced %r" % function)
        elif token == "!":
            return full & ~primary()
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in masks:
            value = masks[token]
        else:
            raise ValueError("unknown %r in %r" % (token, function))
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    table = either()
    if peek() is not None:
        raise ValueError("cannot read %r" % function)
    return table


def read_once_terms(table, count):
    """AND terms of a monotone OR of ANDs in which each input occurs once."""
    rows = 1 << count
    true_rows = [row for row in range(rows) if table >> row & 1]
    for row in true_rows:
        if any(not table >> (row | 1 << bit) & 1 for bit in range(count)):
            return None
    terms = [row for row in true_rows
             if not any(row >> bit & 1 and table >> (row & ~(1 << bit)) & 1 for bit in range(count))]
    covered = 0
    for term in terms:
        if term & covered:
            return None
        covered |= term
    if covered != rows - 1 or len(terms) < 2 or max(bin(term).count("1") for term in terms) < 2:
        return None
    return terms


def gate_form(cell):
    """'AOI', 'OAI' or None, from the output function alone."""
    inputs = [pin["name"] for pin in cell.pins if pin["kind"] == "pin" and pin.get("direction") == "input"]
    outputs = [pin for pin in cell.pins if pin["kind"] == "pin" and pin.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0] or not inputs or len(inputs) > 12:
        return None, inputs
    try:
        table = truth_table(outputs[0]["function"], inputs)
    except ValueError:
        return None, inputs
    rows = 1 << len(inputs)
    complement = (1 << rows) - 1 & ~table
    if read_once_terms(complement, len(inputs)):
        return "AOI", inputs
    dual = sum(1 << row for row in range(rows) if table >> (rows - 1 ^ row) & 1)
    if read_once_terms(dual, len(inputs)):
        return "OAI", inputs
    return None, inputs


def find_banned(library, cells):
    vt = VT.search(os.path.basename(library))
    if not vt:
        return {}, []
    banned = {}
    notes = []
    for cell in cells:
        if vt.group(1) == "SLVT" and cell.groups & {"ff", "ff_bank"}:
            banned[cell.name] = "slvt_flop"
            continue
        form, inputs = gate_form(cell)
        family = cell.name[:3] if cell.name[:3] in ("AOI", "OAI") else None
        if family and form != family:
            sys.exit("%s in %s is named %s but its function is %s" % (cell.name, library, family, form or "neither"))
        if form and len(inputs) == 4:
            if family:
                banned[cell.name] = "aoi_oai_4"
            else:
                notes.append("%s has a four-input %s function but not the name, so it stays" % (cell.name, form))
    return banned, notes


def mark_dont_use(text, cells, banned):
    lines = text.split("\n")
    for cell in sorted((cell for cell in cells if cell.name in banned), key=lambda cell: -cell.line):
        if cell.attributes.get("dont_use") == "true":
            continue
        indent = re.match(r"\s*", lines[cell.line]).group(0) + "  "
        lines.insert(cell.line + 1, indent + "dont_use : true;")
    return "\n".join(lines)


# extraction rules and layer rc

def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
                layers.append(name)
            elif words[:1] == ["END"]:
                name = None
    return layers


def scale_rules(text, levels, scale):
    lines = text.split("\n")
    level = kind = None
    in_table = False
    counts = {"scaled": 0, "kept": 0}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            level, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and words:
            if len(words) != 4:
                sys.exit("rules line %d is no table row: %s" % (index + 1, line))
            values = [float(word) for word in words]

            # A resistance table (RESOVER) holds distances in its first three
            # columns, never a capacitance.
            if level in levels and kind != "RESOVER":
                for column in (1, 2):
                    if values[column] != 0:
                        words[column] = format(values[column] * scale, ".9g")
                        counts["scaled"] += 1
                lines[index] = " ".join(words)
            elif kind != "RESOVER":
                counts["kept"] += sum(1 for column in (1, 2) if values[column] != 0)
    return "\n".join(lines), counts


def scale_layer_rc(text, layers, scale):
    lines = text.split("\n")
    changed = []

    def scaled(match):
        return match.group(1) + format(float(match.group(2)) * scale, ".6E")

    for index, line in enumerate(lines):
        words = line.split()
        if not words or "-capacitance" not in words:
            continue
        command = words[0]
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        # Wire estimates stand for signal and clock wires, which the flow routes on
        # M2 to M7 only, so they rise with those layers unless they name another.
        if command == "set_layer_rc" and layer in layers or command == "set_wire_rc" and layer in layers + [None]:
            lines[index] = re.sub(r"(-capacitance\s+)(\S+)", scaled, line)
            changed.append(lines[index])
    return "\n".join(lines), changed


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    inputs = read_inputs(sys.argv[1])
    out = sys.argv[2]
    scale = float(sys.argv[3])
    layers = sys.argv[4:]
    work = out + ".new"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "lib"))
    os.makedirs(os.path.join(work, "rcx"))

    # banned masters and liberty copies
    rule_of = {}
    where = {}
    holders = {}
    counts = []
    for library in inputs["liberty"]:
        name = os.path.basename(library)
        text = read_text(library)
        cells = read_cells(text)
        banned, notes = find_banned(library, cells)
        for note in notes:
            print("note: %s (%s)" % (note, name))
        for cell in cells:
            holders.setdefault(cell.name, set()).add(name)
        for master, rule in banned.items():
            if rule_of.setdefault(master, rule) != rule:
                sys.exit("%s falls under two rules" % master)
            where.setdefault(master, set()).add(name)
        for rule in RULE_ORDER:
            found = sum(1 for value in banned.values() if value == rule)
            if found:
                counts.append((rule, re.sub(r"\.lib(\.gz)?$", "", name), found))
        target = os.path.join(work, "lib", name)
        if banned:
            write_text(target, mark_dont_use(text, cells, banned))
        else:
            shutil.copyfile(library, target)

    # A master that one corner bans must be banned in every library that holds it.
    for master in rule_of:
        if where[master] != holders[master]:
            sys.exit("%s is banned in %s but not in %s"
                     % (master, sorted(where[master]), sorted(holders[master] - where[master])))

    for master in sorted(rule_of, key=lambda master: (RULE_ORDER.index(rule_of[master]), master)):
        print("banned %-28s %-10s in %d libraries" % (master, rule_of[master], len(where[master])))
    print()
    print("%-10s %-42s %s" % ("rule", "library", "masters"))
    for rule, library, found in sorted(counts, key=lambda row: (RULE_ORDER.index(row[0]), row[1])):
        print("%-10s %-42s %d" % (rule, library, found))
    for rule in RULE_ORDER:
        print("%s: %d masters" % (rule, sum(1 for value in rule_of.values() if value == rule)))
    if not rule_of:
        sys.exit("no master is banned, so the libraries cannot be the kit's")

    # extraction rules
    routing = routing_layers(inputs["tech_lef"])
    missing = [layer for layer in layers if layer not in routing]
    if missing:
        sys.exit("%s are no routing layers of %s" % (" ".join(missing), inputs["tech_lef"]))
    levels = {routing.index(layer) + 1 for layer in layers}
    rules = read_text(inputs["rules"])
    count = re.search(r"^LayerCount\s+(\d+)", rules, re.M)
    if not count or int(count.group(1)) != len(routing):
        sys.exit("the rules count other layers than the %d routing layers" % len(routing))
    rules, figures = scale_rules(rules, levels, scale)
    write_text(os.path.join(work, "rcx", os.path.basename(inputs["rules"])), rules)
    print()
    print("rules: metal levels %s are %s; %d capacitance figures scaled by %g, %d on other layers kept"
          % (" ".join(str(level) for level in sorted(levels)), " ".join(layers), figures["scaled"], scale,
             figures["kept"]))

    # layer rc
    layer_rc, changed = scale_layer_rc(read_text(inputs["layer_rc"]), layers, scale)
    write_text(os.path.join(work, os.path.basename(inputs["layer_rc"])), layer_rc)
    for line in changed:
        print("layer rc: %s" % line.strip())

    # written last, so that it marks a whole update
    with open(os.path.join(work, "banned.txt"), "w") as listing:
        listing.write("# generated by eco/kit_update.py (make eco-kit) from the installed kit\n")
        listing.write("# master rule\n")
        for master in sorted(rule_of, key=lambda master: (RULE_ORDER.index(rule_of[master]), master)):
            listing.write("%s %s\n" % (master, rule_of[master]))

    shutil.rmtree(out, ignore_errors=True)
    os.rename(work, out)


if __name__ == "__main__":
    main()
