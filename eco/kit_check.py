#!/usr/bin/env python3
"""Compares the updated kit copies with the installed kit.

Usage: kit_check.py INPUTS KIT_DIR SCALE LAYER...
"""

import bisect
import gzip
import os
import re
import sys

TOLERANCE = 1e-5
RULES = ("slvt_flop", "aoi_oai_4")
# Each pattern starts with its keyword, which the matcher finds fast, and
# line_start() then takes the indent that precedes it.
CELL = re.compile(r"cell[ \t]*\([ \t]*\"?([^\")\s]+)\"?[ \t]*\)[ \t]*\{[^\n]*\n")
DONT_USE = re.compile(r"dont_use[ \t]*:[ \t]*true[ \t]*;[ \t]*\n")
FLOP = re.compile(r"ff(_bank)?[ \t]*\(")
INPUT = re.compile(r"direction[ \t]*:[ \t]*input[ \t]*;")
VT = re.compile(r"_(LVT|RVT|SLVT)_")


def line_start(text, position):
    """Start of the line when only blanks precede position on it, else None."""
    start = text.rfind("\n", 0, position) + 1
    return start if not text[start:position].strip(" \t") else None


def at_line_start(pattern, text, start=0, end=None):
    end = len(text) if end is None else end
    for match in pattern.finditer(text, start, end):
        begin = line_start(text, match.start())
        if begin is not None:
            yield begin, match


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1", newline="") as source:
        return source.read()


class Item:
    def __init__(self, name):
        self.name = name
        self.problems = {}
        self.summary = ""

    def fail(self, kind, where):
        self.problems.setdefault(kind, []).append(where)

    def report(self):
        if not self.problems:
            print("PASS %s: %s" % (self.name, self.summary))
            return True
        print("FAIL %s: %s" % (self.name, self.summary))
        for kind, places in self.problems.items():
            print("  %d x %s, first at %s" % (len(places), kind, places[0]))
        return False


def ratio_problem(old, new, expected, what):
    if old == 0:
        return None if new == 0 else what + " changed from zero"
    ratio = new / old
    if abs(ratio - expected) <= TOLERANCE * expected:
        return None
    if expected != 1 and abs(ratio - 1) <= TOLERANCE:
        return what + " not scaled"
    if expected != 1 and abs(ratio - expected * expected) <= TOLERANCE * expected * expected:
        return what + " scaled twice"
    if expected == 1:
        return what + " changed (x%.4g) where it must stay" % ratio
    return what + " scaled x%.4g, not x%g" % (ratio, expected)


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
    return layers


def check_rules(installed, copy, levels, scale, names):
    item = Item("rules")
    counts = dict.fromkeys(("tables", "rows", "scaled", "kept", "zero", "resistances", "resistance_rows"), 0)
    old_lines = read_text(installed).split("\n")
    new_lines = read_text(copy).split("\n")
    if len(old_lines) != len(new_lines):
        item.fail("line count differs (%d, not %d)" % (len(new_lines), len(old_lines)), copy)
    level = kind = None
    in_table = False
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        old_words, new_words = old.split(), new.split()
        where = "line %d" % number
        if old_words[:1] == ["Metal"]:
            level, kind = int(old_words[1]), old_words[2]
        elif old_words[:2] == ["DIST", "count"]:
            in_table = True
            counts["tables"] += 1
        elif old_words[:2] == ["END", "DIST"]:
            in_table = False
        if not (in_table and old_words and old_words[0] != "DIST"):
            if old_words != new_words:
                item.fail("line other than a table row changed", where)
            continue
        try:
            old_values = [float(word) for word in old_words]
            new_values = [float(word) for word in new_words]
        except ValueError:
            item.fail("unreadable table row", where)
            continue
        if len(old_values) != 4 or len(new_values) != 4:
            item.fail("table row without four figures", where)
            continue
        counts["rows"] += 1
        where = "line %d (%s %s)" % (number, names.get(level, level), kind)
        if old_values[0] != new_values[0]:
            item.fail("distance changed", where)
        problem = ratio_problem(old_values[3], new_values[3], 1, "resistance")
        if problem:
            item.fail(problem, where)
        else:
            counts["resistances"] += 1

        # A resistance table holds distances in its first three columns.
        if kind == "RESOVER":
            counts["resistance_rows"] += 1
            for column in (1, 2):
                if old_values[column] != new_values[column]:
                    item.fail("resistance table changed", where)
            continue
        expected = scale if level in levels else 1
        for column, what in ((1, "coupling capacitance"), (2, "fringe capacitance")):
            problem = ratio_problem(old_values[column], new_values[column], expected, what)
            if problem:
                item.fail(problem + " on " + ("a scaled layer" if expected != 1 else "a kept layer"), where)
            elif old_values[column] == 0:
                counts["zero"] += 1
            elif expected != 1:
                counts["scaled"] += 1
            else:
                counts["kept"] += 1
    item.summary = ("%(tables)d tables, %(rows)d rows; %(scaled)d capacitances scaled, %(kept)d kept on other layers, "
                    "%(zero)d zero; %(resistances)d resistances kept, %(resistance_rows)d of them in resistance tables"
                    % counts)
    return item


def tcl_options(words):
    options = {}
    index = 1
    while index < len(words):
        value = words[index + 1] if index + 1 < len(words) else None
        try:
            options[words[index]] = float(value)
            index += 2
        except (TypeError, ValueError):
            options[words[index]] = value if value and not value.startswith("-") else True
            index += 2 if value and not value.startswith("-") else 1
    return options


def check_layer_rc(installed, copy, layers, scale):
    item = Item("layer_rc")
    counts = dict.fromkeys(("scaled", "kept", "wires", "resistances"), 0)
    old_lines = read_text(installed).split("\n")
    new_lines = read_text(copy).split("\n")
    if len(old_lines) != len(new_lines):
        item.fail("line count differs", copy)
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        old_words, new_words = old.split(), new.split()
        where = "line %d" % number
        if old_words[:1] not in (["set_layer_rc"], ["set_wire_rc"]):
            if old_words != new_words:
                item.fail("line other than a layer or wire rc changed", where)
            continue
        old_options, new_options = tcl_options(old_words), tcl_options(new_words)
        if new_words[:1] != old_words[:1] or old_options.keys() != new_options.keys():
            item.fail("command or options changed", where)
            continue
        layer = old_options.get("-layer")
        scaled = layer in layers or old_words[0] == "set_wire_rc" and layer is None
        for option, value in old_options.items():
            if option == "-capacitance":
                expected = scale if scaled else 1
                problem = ratio_problem(value, new_options[option], expected, "capacitance")
                if problem:
                    item.fail(problem, "%s (%s)" % (where, layer or old_words[1]))
                elif expected != 1:
                    counts["wires" if layer is None else "scaled"] += 1
                else:
                    counts["kept"] += 1
            elif option == "-resistance":
                problem = ratio_problem(value, new_options[option], 1, "resistance")
                if problem:
                    item.fail(problem, "%s (%s)" % (where, layer or old_options.get("-via") or old_words[1]))
                else:
                    counts["resistances"] += 1
            elif new_options[option] != value:
                item.fail("option %s changed" % option, where)
    item.summary = ("%(scaled)d layer capacitances scaled, %(kept)d kept, %(wires)d wire estimates scaled, "
                    "%(resistances)d resistances kept" % counts)
    return item


def read_banned(path, item):
    banned = {}
    with open(path) as listing:
        lines = listing.read().split("\n")
    if not lines[0].startswith("#") or "generated" not in lines[0]:
        item.fail("banned.txt has no generated header", path)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[1] not in RULES:
            item.fail("banned.txt line is not MASTER RULE", "line %d" % number)
        elif words[0] in banned:
            item.fail("master listed twice in banned.txt", words[0])
        else:
            banned[words[0]] = words[1]
    if not banned:
        item.fail("banned.txt names no master", path)
    return banned


def check_liberty(libraries, kit, banned_path):
    item = Item("liberty")
    banned = read_banned(banned_path, item)
    counts = dict.fromkeys(("files", "cells", "added", "changed"), 0)
    seen = set()
    for library in libraries:
        name = os.path.basename(library)
        copy = os.path.join(kit, "lib", name)
        try:
            old, new = read_text(library), read_text(copy)
        except (OSError, EOFError) as error:
            item.fail("copy missing or unreadable", "%s (%s)" % (name, error))
            continue
        counts["files"] += 1
        headers = [(begin, match.end(), match.group(1)) for begin, match in at_line_start(CELL, new)]
        starts = [start for start, _, _ in headers]
        counts["cells"] += len(headers)

        # the copy must be the installed text with dont_use lines put in
        added = set()
        marked = set()
        position = last = 0
        for begin, match in at_line_start(DONT_USE, new):
            chunk = new[last:begin]
            if old[position:position + len(chunk)] != chunk:
                break
            position += len(chunk)
            last = match.end()
            line = new[begin:last]
            index = bisect.bisect_right(starts, begin) - 1
            cell = headers[index][2] if index >= 0 and headers[index][1] == begin else None
            if old.startswith(line, position):
                position += len(line)
                if cell:
                    marked.add(cell)
            elif cell:
                added.add(cell)
            else:
                item.fail("dont_use put in outside a cell header", "%s line %d" % (name, new.count("\n", 0, begin) + 1))
        if new[last:] != old[position:]:
            line = old.count("\n", 0, position) + 1
            item.fail("copy differs from the installed file beyond dont_use", "%s near line %d" % (name, line))
            continue
        if added:
            counts["changed"] += 1
            counts["added"] += len(added)

        for cell in sorted(added - set(banned)):
            item.fail("dont_use on a master that banned.txt does not name", "%s in %s" % (cell, name))
        vt = VT.search(name)
        for index, (start, end, cell) in enumerate(headers):
            seen.add(cell)
            if cell in banned and cell not in added | marked:
                item.fail("banned master not dont_use in the copy", "%s in %s" % (cell, name))

            # each rule confirmed by a plainer reading of the cell
            stop = starts[index + 1] if index + 1 < len(starts) else len(new)
            expected = None
            if vt and vt.group(1) == "SLVT" and any(at_line_start(FLOP, new, end, stop)):
                expected = "slvt_flop"
            elif vt and cell[:3] in ("AOI", "OAI") and sum(1 for _ in at_line_start(INPUT, new, end, stop)) == 4:
                expected = "aoi_oai_4"
            if banned.get(cell) != expected:
                item.fail("banned.txt rule differs from the cell's reading (%s, read %s)" % (banned.get(cell), expected),
                          "%s in %s" % (cell, name))
    for master in sorted(set(banned) - seen):
        item.fail("banned master in no library", master)
    by_rule = {rule: sum(1 for value in banned.values() if value == rule) for rule in RULES}
    counts.update(masters=len(banned), **by_rule)
    item.summary = ("%(files)d files, %(cells)d cells; %(added)d dont_use put in, in %(changed)d files, for the "
                    "%(masters)d masters of banned.txt (slvt_flop %(slvt_flop)d, aoi_oai_4 %(aoi_oai_4)d)" % counts)
    return item


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    listing, kit, scale, layers = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
    inputs = {"liberty": []}
    with open(listing) as source:
        for line in source:
            kind, path = line.split()
            if kind == "liberty":
                inputs["liberty"].append(path)
            else:
                inputs[kind] = path

    routing = routing_layers(inputs["tech_lef"])
    if not set(layers) <= set(routing):
        sys.exit("%s are not all routing layers" % " ".join(layers))
    names = {index + 1: layer for index, layer in enumerate(routing)}
    levels = {index + 1 for index, layer in enumerate(routing) if layer in layers}
    print("compared with the installed kit: capacitance x%g on %s, every other figure kept" % (scale, " ".join(layers)))

    items = []
    for name, check in (("rules", lambda: check_rules(inputs["rules"], os.path.join(kit, "rcx", os.path.basename(inputs["rules"])), levels, scale, names)),
                        ("layer_rc", lambda: check_layer_rc(inputs["layer_rc"], os.path.join(kit, os.path.basename(inputs["layer_rc"])), layers, scale)),
                        ("liberty", lambda: check_liberty(inputs["liberty"], kit, os.path.join(kit, "banned.txt")))):
        try:
            items.append(check())
        except (OSError, EOFError, KeyError) as error:
            item = Item(name)
            item.fail("could not be read", str(error))
            items.append(item)
    passed = all([item.report() for item in items])
    print("eco kit check: %s" % ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
