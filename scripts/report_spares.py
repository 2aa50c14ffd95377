#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

import numpy

PHYSICAL_ONLY = ("TAPCELL*", "FILLER*", "DECAP*")
SETTING_NAMES = ("spare_prefix", "spare_kinds", "spare_tie_master", "spare_pitch", "spare_reach", "spare_share")
CHUNK = 4096


class InputError(Exception):
    pass


class Settings:
    pass


class Layout:
    pass


# settings

def read_settings(path):
    if not os.path.isfile(path):
        raise InputError("no settings file %s" % path)
    # tclsh goes on after an error in a script read from stdin, so the source is caught
    script = ("if {[catch {source $::env(SPARE_SETTINGS)} message]} { puts stderr $message; exit 1 }\n"
              "foreach name {%s} {\n"
              "  if {[info exists $name]} { puts \"$name [join [set $name] { }]\" } else { puts $name }\n"
              "}\n" % " ".join(SETTING_NAMES))
    environment = dict(os.environ, SPARE_SETTINGS=path)
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError("cannot read %s with tclsh: %s" % (path, error))
    if run.returncode != 0:
        last = (run.stderr.strip().splitlines() or ["no message"])[0]
        raise InputError("%s does not source: %s" % (path, last))
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.split()
    missing = [name for name in SETTING_NAMES if not values.get(name)]
    if missing:
        raise InputError("%s sets no %s" % (path, ", ".join(missing)))

    settings = Settings()
    settings.path = path
    if len(values["spare_prefix"]) != 1 or not re.fullmatch(r"[A-Za-z]\w*", values["spare_prefix"][0]):
        raise InputError("spare_prefix '%s' is not one plain word" % " ".join(values["spare_prefix"]))
    settings.prefix = values["spare_prefix"][0]

    words = values["spare_kinds"]
    if len(words) % 3:
        raise InputError("spare_kinds is not a list of kind, master and count")
    settings.kinds = {}
    for start in range(0, len(words), 3):
        kind, master, count = words[start:start + 3]
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or kind == "tie" or kind in settings.kinds:
            raise InputError("spare_kinds: kind name '%s' is not a new lower-case word" % kind)
        if not count.isdigit() or int(count) == 0:
            raise InputError("spare_kinds: count '%s' of %s is not a positive integer" % (count, kind))
        settings.kinds[kind] = (master, int(count))

    if len(values["spare_tie_master"]) != 1:
        raise InputError("spare_tie_master is not one master name")
    settings.tie_master = values["spare_tie_master"][0]

    numbers = {}
    for name in ("spare_pitch", "spare_reach", "spare_share"):
        try:
            numbers[name] = [float(word) for word in values[name]]
        except ValueError:
            raise InputError("%s '%s' is not numeric" % (name, " ".join(values[name])))
    if len(numbers["spare_pitch"]) != 1 or numbers["spare_pitch"][0] <= 0:
        raise InputError("spare_pitch is not one length above zero")
    if len(numbers["spare_reach"]) != 1 or numbers["spare_reach"][0] <= 0:
        raise InputError("spare_reach is not one length above zero")
    share = numbers["spare_share"]
    if len(share) != 2 or not 0 <= share[0] < share[1] <= 1:
        raise InputError("spare_share is not two fractions, low then high")
    settings.pitch = numbers["spare_pitch"][0]
    settings.reach = numbers["spare_reach"][0]
    settings.share = tuple(share)
    return settings


# lef

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            raise InputError("cannot read LEF %s: %s" % (path, error.strerror))
        macro = pin = site = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is not None:
                    if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                        macro = None
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    elif pin is not None and key in ("DIRECTION", "USE"):
                        macro["pins"][pin][key.lower()] = words[1]
                    elif pin is None and key == "CLASS":
                        macro["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif pin is None and key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END":
                        site = None
            except (IndexError, ValueError):
                raise InputError("%s line %d: cannot read '%s'" % (path, number, line.strip()[:60]))
    return macros, sites


# def

def section(text, name, path):
    header = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not header or not end or end.start() < header.end():
        raise InputError("%s has no %s section" % (path, name))
    entries = [entry.strip() for entry in text[header.end():end.start()].split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(header.group(1)):
        raise InputError("%s declares %s %s and lists %d" % (path, header.group(1), name, len(entries)))
    return entries


def read_def(path, prefix):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    layout = Layout()
    layout.path = path

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("%s has no UNITS DISTANCE MICRONS" % path)
    layout.units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise InputError("%s has no DIEAREA" % path)
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    layout.die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    layout.rows = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", text, re.M):
        site, x, y, _, across, up, step_x, step_y = row.groups()[1:]
        layout.rows.append((site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))
    if not layout.rows:
        raise InputError("%s has no ROW" % path)

    layout.components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError("%s: cannot read component '%s'" % (path, entry[:80]))
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            layout.components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4),
                                           place.group(1))
        else:
            layout.components[words[1]] = (words[2], None, None, None, "UNPLACED")

    # only the connections of spare instances are kept
    layout.pin_nets = {}
    needle = prefix + "_"
    for entry in section(text, "NETS", path):
        if needle not in entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: cannot read net '%s'" % (path, entry[:80]))
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance.startswith(needle):
                layout.pin_nets[(instance, pin)] = words[1]
    return layout


# geometry

def footprint(component, macros, units):
    master, x, y, orient, _ = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def centre(component, macros, units):
    left, bottom, right, top = footprint(component, macros, units)
    return (left + right) / 2, (bottom + top) / 2


def core_box(layout, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            raise InputError("no SITE %s in the LEFs" % site)
        width, height = sites[site]
        units = layout.units
        boxes.append((x / units, y / units, x / units + (across - 1) * step_x / units + width,
                      y / units + (up - 1) * step_y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def nearest(points, targets):
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        span = (numpy.abs(block[:, None, 0] - targets[None, :, 0]) +
                numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        which[start:start + len(block)] = span.argmin(axis=1)
        distance[start:start + len(block)] = span[numpy.arange(len(block)), which[start:start + len(block)]]
    return distance, which


# spares and cells

def sort_layout(settings, layout, macros):
    missing = sorted({master for master, *_ in layout.components.values()
                      if master not in macros or macros[master]["size"] is None})
    for master in [settings.tie_master] + [master for master, _ in settings.kinds.values()]:
        if master not in macros or macros[master]["size"] is None:
            missing.append(master)
    if missing:
        missing = sorted(set(missing))
        raise InputError("%d masters have no LEF size: %s%s" % (len(missing), " ".join(missing[:6]),
                                                                 " ..." if len(missing) > 6 else ""))

    prefix = re.escape(settings.prefix)
    spare_name = re.compile(r"^%s_(\d+)_(.+)_(\d+)$" % prefix)
    tie_name = re.compile(r"^%s_(\d+)_tie$" % prefix)
    found = Layout()
    found.spares, found.ties, found.strays = {}, {}, []
    found.cells, found.memories, found.physical = [], [], []
    for name, component in layout.components.items():
        master = component[0]
        if name.startswith(settings.prefix + "_"):
            tie = tie_name.match(name)
            spare = spare_name.match(name)
            if tie:
                found.ties[int(tie.group(1))] = name
            elif spare and spare.group(2) in settings.kinds:
                found.spares[name] = (int(spare.group(1)), spare.group(2), int(spare.group(3)))
            else:
                found.strays.append(name)
        elif macros[master]["class"].startswith("BLOCK"):
            found.memories.append(name)
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_ONLY):
            found.physical.append(name)
        elif macros[master]["class"].startswith("CORE"):
            found.cells.append(name)
    return found


# used: an input off the cluster's tie net, or an output on a net; a free
# flop's clock pin hangs on the clock tree too, so it only needs a net
def spare_use(name, cluster, layout, macros, ties):
    pins = macros[layout.components[name][0]]["pins"]
    tie = ties.get(cluster)
    tie_net = None
    if tie is not None:
        for pin, info in macros[layout.components[tie][0]]["pins"].items():
            if info["direction"] == "OUTPUT" and (tie, pin) in layout.pin_nets:
                tie_net = layout.pin_nets[(tie, pin)]
    used = False
    open_inputs = 0
    for pin, info in pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = layout.pin_nets.get((name, pin))
        if info["direction"] == "INPUT":
            if net is None:
                open_inputs += 1
            if net is None or (net != tie_net and info["use"] != "CLOCK"):
                used = True
        elif net is not None:
            used = True
    return used, open_inputs


def reach_table(settings, layout, macros, found):
    cells = [name for name in found.cells if layout.components[name][4] != "UNPLACED"]
    points = numpy.array([centre(layout.components[name], macros, layout.units) for name in cells]).reshape(-1, 2)
    targets = {}
    for kind in settings.kinds:
        names = sorted(name for name, (_, spare_kind, _) in found.spares.items()
                       if spare_kind == kind and layout.components[name][4] != "UNPLACED")
        spots = numpy.array([centre(layout.components[name], macros, layout.units)
                             for name in names]).reshape(-1, 2)
        targets[kind] = (spots, names, [found.spares[name][0] for name in names])
    return cells, points, targets


# report

def report(settings, layout, macros, sites):
    lines = []
    failures = []

    def fail(reason, message):
        lines.append("FAIL %s: %s" % (reason, message))
        if reason not in failures:
            failures.append(reason)

    found = sort_layout(settings, layout, macros)
    units = layout.units
    die_width = (layout.die[2] - layout.die[0]) / units
    die_height = (layout.die[3] - layout.die[1]) / units
    lines.append("layout %s: %d instances, die %.3f by %.3f um" % (layout.path, len(layout.components),
                                                                   die_width, die_height))
    lines.append("settings %s: %d kinds, %d spares and a tie cell a cluster, pitch %.2f um, reach %.2f um, "
                 "share %.2f%% to %.2f%%" % (settings.path, len(settings.kinds),
                                             sum(count for _, count in settings.kinds.values()), settings.pitch,
                                             settings.reach, 100 * settings.share[0], 100 * settings.share[1]))
    if not found.spares:
        fail("spares", "no instance named %s_<cluster>_<kind>_<index> or %s_<cluster>_tie"
             % (settings.prefix, settings.prefix))
        return lines, failures
    if found.strays:
        fail("names", "%d instances named %s_* fit no kind of the settings: %s"
             % (len(found.strays), settings.prefix, " ".join(sorted(found.strays)[:6])))

    # kinds
    clusters = sorted(set(cluster for cluster, _, _ in found.spares.values()) | set(found.ties))
    lines.append("")
    lines.append("%-7s %-22s %6s %6s %6s %6s %8s %9s" % ("kind", "master", "count", "expect", "free", "used",
                                                        "masters", "not fixed"))
    wrong_masters = not_fixed = open_spares = 0
    for kind, (master, count) in settings.kinds.items():
        names = [name for name, (_, spare_kind, _) in found.spares.items() if spare_kind == kind]
        used = open_count = 0
        for name in names:
            is_used, open_inputs = spare_use(name, found.spares[name][0], layout, macros, found.ties)
            used += is_used
            open_count += open_inputs > 0
        wrong = sum(layout.components[name][0] != master for name in names)
        loose = sum(layout.components[name][4] != "FIXED" for name in names)
        wrong_masters += wrong
        not_fixed += loose
        open_spares += open_count
        lines.append("%-7s %-22s %6d %6d %6d %6d %8s %9d" % (kind, master, len(names), count * len(clusters),
                                                            len(names) - used, used,
                                                            "ok" if not wrong else "%d wrong" % wrong, loose))
    ties = list(found.ties.values())
    wrong = sum(layout.components[name][0] != settings.tie_master for name in ties)
    loose = sum(layout.components[name][4] != "FIXED" for name in ties)
    wrong_masters += wrong
    not_fixed += loose
    lines.append("%-7s %-22s %6d %6d %6s %6s %8s %9d" % ("tie", settings.tie_master, len(ties), len(clusters),
                                                        "", "", "ok" if not wrong else "%d wrong" % wrong, loose))
    for kind in settings.kinds:
        if not any(spare_kind == kind for _, spare_kind, _ in found.spares.values()):
            fail("kinds", "no spare of kind %s" % kind)
    if wrong_masters:
        fail("masters", "%d spares or spare ties of another master than the settings name" % wrong_masters)
    else:
        lines.append("PASS masters: every spare and spare tie of its kind's master")
    if not_fixed:
        fail("status", "%d spares or spare ties not FIXED" % not_fixed)
    else:
        lines.append("PASS status: every spare and spare tie FIXED")
    if open_spares:
        fail("ties", "%d spares have an input on no net" % open_spares)

    # clusters
    expected = {(kind, index) for kind, (_, count) in settings.kinds.items() for index in range(count)}
    members = {cluster: {} for cluster in clusters}
    for name, (cluster, kind, index) in found.spares.items():
        members[cluster][(kind, index)] = name
    centres = {}
    cluster_lines = []
    incomplete = []
    for cluster in clusters:
        names = list(members[cluster].values()) + ([found.ties[cluster]] if cluster in found.ties else [])
        spots = [centre(layout.components[name], macros, units) for name in names
                 if layout.components[name][4] != "UNPLACED"]
        if spots:
            centres[cluster] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
        lacking = ["%s_%d" % key for key in sorted(expected - set(members[cluster]))]
        lacking += ["%s_%d" % key for key in sorted(set(members[cluster]) - expected)]
        if cluster not in found.ties:
            lacking.append("tie")
        if lacking:
            incomplete.append(cluster)
        x, y = centres.get(cluster, (float("nan"), float("nan")))
        cluster_lines.append("%7d %9.2f %9.2f %7d %s" % (cluster, x, y, len(names),
                                                        "complete" if not lacking else
                                                        "lacks or adds " + " ".join(lacking)))
    lines.append("clusters %d, complete %d, incomplete %d" % (len(clusters), len(clusters) - len(incomplete),
                                                             len(incomplete)))
    if incomplete:
        fail("clusters", "%d clusters incomplete: %s" % (len(incomplete), " ".join(map(str, incomplete[:10]))))
    else:
        lines.append("PASS clusters: every cluster complete")

    # area
    spare_names = list(found.spares) + ties
    unplaced = [name for name in found.cells + found.memories if layout.components[name][4] == "UNPLACED"]
    if unplaced:
        fail("unplaced", "%d cells or memories unplaced: %s" % (len(unplaced), " ".join(sorted(unplaced)[:6])))

    def area(names):
        total = 0.0
        for name in names:
            if layout.components[name][4] != "UNPLACED":
                width, height = macros[layout.components[name][0]]["size"]
                total += width * height
        return total

    spare_area = area(spare_names)
    cell_area = area(found.cells) + spare_area
    left, bottom, right, top = core_box(layout, sites)
    core_area = (right - left) * (top - bottom)
    memory_area = 0.0
    for name in found.memories:
        if layout.components[name][4] != "UNPLACED":
            low_x, low_y, high_x, high_y = footprint(layout.components[name], macros, units)
            memory_area += (max(0.0, min(high_x, right) - max(low_x, left)) *
                            max(0.0, min(high_y, top) - max(low_y, bottom)))
    free_area = core_area - memory_area
    tap_area = area([name for name in found.physical if layout.components[name][0].startswith("TAPCELL")])
    share = spare_area / cell_area if cell_area else 0.0
    lines.append("")
    lines.append("area")
    lines.append("  spare cells      %10.2f um2  %d spares and %d ties" % (spare_area, len(found.spares), len(ties)))
    lines.append("  standard cells   %10.2f um2  %d cells with the spares, %d physical-only left out"
                 % (cell_area, len(found.cells) + len(spare_names), len(found.physical)))
    lines.append("  spare share      %10.2f %%    limits %.2f%% to %.2f%%"
                 % (100 * share, 100 * settings.share[0], 100 * settings.share[1]))
    lines.append("  core             %10.2f um2  %.3f by %.3f um" % (core_area, right - left, top - bottom))
    lines.append("  memories         %10.2f um2  %d memories" % (memory_area, len(found.memories)))
    lines.append("  taps             %10.2f um2" % tap_area)
    lines.append("  free core        %10.2f um2" % free_area)
    # utilization as the targets check gives it: cells, taps and memories over the core
    if core_area > 0:
        lines.append("  utilization      %10.2f %%    with the spares, %.2f%% without (cells, taps and memories over the core)"
                     % (100 * (cell_area + tap_area + memory_area) / core_area,
                        100 * (cell_area - spare_area + tap_area + memory_area) / core_area))
        lines.append("  cell density     %10.2f %%    with the spares, %.2f%% without (cells over the core less memories)"
                     % (100 * cell_area / free_area, 100 * (cell_area - spare_area) / free_area))
    if not settings.share[0] <= share <= settings.share[1]:
        fail("share", "spare share %.2f%% outside %.2f%% to %.2f%%"
             % (100 * share, 100 * settings.share[0], 100 * settings.share[1]))
    else:
        lines.append("PASS share: spare share %.2f%% within %.2f%% to %.2f%%"
                     % (100 * share, 100 * settings.share[0], 100 * settings.share[1]))

    # grid
    lines.append("")
    lines.append("grid")
    lines.append("  nominal pitch %.2f um, checkerboard neighbours %.2f um apart" % (settings.pitch,
                                                                                 settings.pitch * 2 ** 0.5))
    if len(centres) > 1:
        spots = numpy.array(list(centres.values()))
        spacing = numpy.hypot(spots[:, None, 0] - spots[None, :, 0], spots[:, None, 1] - spots[None, :, 1])
        numpy.fill_diagonal(spacing, numpy.inf)
        spacing = spacing.min(axis=1)
        lines.append("  cluster spacing, nearest neighbour: min %.2f um, median %.2f um, max %.2f um"
                     % (spacing.min(), numpy.median(spacing), spacing.max()))
    else:
        lines.append("  cluster spacing: fewer than two placed clusters")

    # reach
    cells, points, targets = reach_table(settings, layout, macros, found)
    lines.append("")
    lines.append("reach, Manhattan from cell centre to spare centre in um, %d cells" % len(cells))
    lines.append("%-7s %8s %8s %8s %8s %6s" % ("kind", "median", "p90", "p99", "max", "over"))
    worst_lines = []
    reach_failures = []
    for kind in settings.kinds:
        spots, names, _ = targets[kind]
        if not len(spots) or not len(points):
            lines.append("%-7s %8s %8s %8s %8s %6s" % (kind, "-", "-", "-", "-", "-"))
            reach_failures.append("no placed spare of kind %s" % kind if len(points) else "no placed cell")
            continue
        distance, which = nearest(points, spots)
        over = int((distance > settings.reach).sum())
        median, high, top = numpy.percentile(distance, (50, 90, 99))
        lines.append("%-7s %8.2f %8.2f %8.2f %8.2f %6d" % (kind, median, high, top, distance.max(), over))
        worst = int(distance.argmax())
        x, y = points[worst]
        spare = names[which[worst]]
        spare_x, spare_y = spots[which[worst]]
        worst_lines.append("  %-7s %7.2f  %s (%s) at %.2f %.2f, nearest %s at %.2f %.2f"
                           % (kind, distance[worst], cells[worst], layout.components[cells[worst]][0], x, y,
                              spare, spare_x, spare_y))
        if over:
            reach_failures.append("%d cells over %.2f um from the nearest %s spare, worst %.2f um at %s"
                                  % (over, settings.reach, kind, distance[worst], cells[worst]))
    lines.append("worst cell of each kind")
    lines.extend(worst_lines)
    for message in reach_failures:
        fail("reach", message)
    if not reach_failures:
        lines.append("PASS reach: every cell within %.2f um of a spare of each kind" % settings.reach)

    lines.append("")
    lines.append("%7s %9s %9s %7s %s" % ("cluster", "x", "y", "cells", "state"))
    lines.extend(cluster_lines)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.layout, settings.prefix)
        lines, failures = report(settings, layout, macros, sites)
    except InputError as error:
        lines, failures = ["FAIL inputs: %s" % error], ["inputs"]

    lines.append("spare report: %s" % ("FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
