#!/usr/bin/env python3
"""Chooses the allowed cells that take the place of each banned master.

Usage: replacements.py BANNED_LIST KIT_LIB_DIR OUT_TABLE

A banned flip-flop is swapped for the same flop of another threshold
(LVT first, as synthesis maps the flops). A banned AOI or OAI gate is split
into the non-inverting gate of the same inputs and threshold and an
inverter. Every choice is proved by truth table on the Liberty functions.
Liberty is read from KIT_LIB_DIR where it holds a copy, else from the kit.
"""

import fnmatch
import gzip
import itertools
import os
import re
import subprocess
import sys

FLOP_ORDER = ["L", "R"]


def settings():
    script = ("source flow/settings.tcl\n"
              "puts [join $slow_libs \\n]\nputs ---\nputs [join $layout_dont_use \\n]\n")
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    libs, dont_use = out.split("---\n")
    return libs.split(), dont_use.split()


def kit_copy(path, kit_lib_dir):
    name = os.path.basename(path)
    for candidate in (name, name[:-3] if name.endswith(".gz") else name + ".gz"):
        copy = os.path.join(kit_lib_dir, candidate)
        if os.path.isfile(copy):
            return copy
    return path


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


BRACES = re.compile(r"[{}]")


def closing(text, start):
    """Position just past the brace that closes the group opened before start."""
    depth = 1
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise ValueError("unbalanced braces in Liberty")


def groups(text, kind):
    """Yields (name, body) of each group of this kind at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1), text[match.end():closing(text, match.end()) - 1]


def top_level(body):
    """The attributes of a group without those of its subgroups."""
    flat = []
    position = 0
    while True:
        brace = body.find("{", position)
        if brace < 0:
            flat.append(body[position:])
            return "".join(flat)
        flat.append(body[position:brace])
        position = closing(body, brace + 1)


def parse_cells(text):
    """Returns {cell: {inputs, outputs {pin: function}, area, flop, dont_use}}."""
    cells = {}
    for name, body in groups(text, "cell"):
        attributes = top_level(body)
        area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", attributes, re.M)
        cell = {"inputs": [], "outputs": {}, "area": float(area.group(1)) if area else 0.0,
                "dont_use": re.search(r"^\s*dont_use\s*:\s*true", attributes, re.M) is not None,
                "flop": re.search(r"\bff\s*\(", body) is not None}
        for pin, pin_body in groups(body, "pin"):
            pin_attributes = top_level(pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_attributes)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(pin)
            elif direction.group(1) == "output":
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_attributes, re.M)
                cell["outputs"][pin] = function.group(1) if function else None
        cells[name] = cell
    return cells


def evaluate(expression, values):
    """Evaluates a Liberty function: ! and ' invert, * & and space are AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise ValueError("unbalanced function " + expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif re.match(r"[A-Za-z_]", token):
            value = values[token]
        else:
            raise ValueError("cannot read function " + expression)
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = alternatives()
    if position != len(tokens):
        raise ValueError("cannot read function " + expression)
    return result


def same_function(first, second, pins, invert, mapping=None):
    """True if first over pins equals second (inverted if asked) over the mapped pins."""
    for bits in itertools.product([False, True], repeat=len(pins)):
        values = dict(zip(pins, bits))
        mapped = {mapping[pin]: value for pin, value in values.items()} if mapping else values
        if evaluate(first, values) != (evaluate(second, mapped) != invert):
            return False
    return True


def threshold(master):
    match = re.match(r"^(.*)_ASAP7_75t_(L|R|SL)$", master)
    return (match.group(1), match.group(2)) if match else (None, None)


def allowed(name, cells, banned, dont_use):
    return (name in cells and name not in banned and not cells[name]["dont_use"]
            and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use))


def flop_swap(master, cells, banned):
    base, _ = threshold(master)
    for vt in FLOP_ORDER:
        candidate = "%s_ASAP7_75t_%s" % (base, vt)
        if candidate in cells and candidate not in banned and \
                sorted(cells[candidate]["inputs"]) == sorted(cells[master]["inputs"]) and \
                sorted(cells[candidate]["outputs"]) == sorted(cells[master]["outputs"]) and \
                cells[candidate]["flop"]:
            return candidate
    return None


def gate_split(master, cells, banned, dont_use):
    """Smallest allowed gate of the inverse function, with its pin map, and the smallest inverter."""
    vt = threshold(master)[1]
    original = cells[master]
    if len(original["outputs"]) != 1:
        return None
    (output, function), = original["outputs"].items()
    pins = original["inputs"]
    gates = []
    inverters = []
    for name, cell in cells.items():
        if threshold(name)[1] != vt or not allowed(name, cells, banned, dont_use) or len(cell["outputs"]) != 1:
            continue
        (pin_out, other), = cell["outputs"].items()
        if not other or not set(re.findall(r"[A-Za-z_]\w*", other)) <= set(cell["inputs"]):
            continue
        if len(cell["inputs"]) == 1 and same_function(other, cell["inputs"][0], cell["inputs"], True):
            inverters.append((cell["area"], name, cell["inputs"][0], pin_out))
        if len(cell["inputs"]) != len(pins):
            continue
        for order in itertools.permutations(cell["inputs"]):
            mapping = dict(zip(pins, order))
            if same_function(function, other, pins, True, mapping):
                gates.append((cell["area"], name, mapping, pin_out))
                break
    if not gates or not inverters:
        return None
    _, gate, mapping, gate_out = min(gates, key=lambda entry: (entry[0], entry[1]))
    _, inverter, inverter_in, inverter_out = min(inverters)
    pin_map = ",".join("%s:%s" % (pin, mapping[pin]) for pin in pins)
    return gate, pin_map, output, gate_out, inverter, inverter_in, inverter_out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    banned_path, kit_lib_dir, out_path = sys.argv[1:]

    banned = {}
    with open(banned_path) as source:
        for line in source:
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) != 2 or line[1] not in ("slvt_flop", "aoi_oai_4"):
                sys.exit("bad line in %s: %s" % (banned_path, " ".join(line)))
            banned[line[0]] = line[1]
    if not banned:
        sys.exit("%s lists no banned master" % banned_path)

    libs, dont_use = settings()
    cells = {}
    for lib in libs:
        if "fakeram" in os.path.basename(lib):
            continue
        cells.update(parse_cells(read_liberty(kit_copy(lib, kit_lib_dir))))

    # a master without a replacement fails the stage only if the layout uses it
    rows = []
    missing = 0
    for master, rule in sorted(banned.items()):
        replacement = None
        if master not in cells:
            print("%s is banned but not in the libraries that the flow reads" % master)
        elif rule == "slvt_flop":
            swap = flop_swap(master, cells, banned)
            replacement = swap and "swap %s" % swap
        else:
            split = gate_split(master, cells, banned, dont_use)
            replacement = split and "split %s %s %s %s %s %s %s" % split
        if replacement is None:
            print("no replacement for %s" % master)
            missing += 1
        rows.append("%s %s %s" % (master, rule, replacement or "none"))

    with open(out_path, "w") as target:
        target.write("# written by eco/replacements.py from %s\n" % banned_path)
        target.write("# MASTER RULE swap NEW\n")
        target.write("# MASTER RULE split GATE PIN:GATE_PIN,... OUTPUT GATE_OUTPUT INVERTER INVERTER_INPUT INVERTER_OUTPUT\n")
        target.write("# MASTER RULE none\n")
        for row in rows:
            target.write(row + "\n")
    print("%d banned masters, %d without a replacement, written to %s" % (len(banned), missing, out_path))


if __name__ == "__main__":
    main()
