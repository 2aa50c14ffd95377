"""Reads the parts of a DEF that the ECO checks compare."""

import re


class DefError(Exception):
    pass


def read_components(path):
    """Returns (units, {name: (master, x, y, orient, status)}); x and y are None if unplaced."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("%s has no UNITS DISTANCE MICRONS" % path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError("%s has no COMPONENTS section" % path)
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise DefError("%s: cannot read component '%s'" % (path, entry[:80]))
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    if len(components) != int(section.group(1)):
        raise DefError("%s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return int(units.group(1)), components
