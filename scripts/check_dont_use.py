#!/usr/bin/env python3
"""Cells of the dont-use set in the final layouts."""

import argparse
import fnmatch
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SHOWN = 3

# Placements by name
# These are the only cells of the class "named" that pass:
# - spare groups: SDFHx1_ASAP7_75t_R on each spare_gN_flop_N
# - scan swap: SDFHx1, x2 or x3 at any Vt, on a flop that has the same master
#   in the level's floorplan layout. The swap gives each DFFHQN the SDFH of
#   its size and Vt, and no later step of the floorplan changes cells, so
#   any other master was chosen after it.
# - clock-gate wrapper: ICGx1_ASAP7_75t_R on an instance u_icg
SPARE_FLOP = re.compile(r"spare_g\d+_flop_\d+$")
SPARE_MASTER = "SDFHx1_ASAP7_75t_R"
SWAP_MASTER = re.compile(r"SDFHx[123]_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"(.*[./])?u_icg$")
GATE_MASTER = "ICGx1_ASAP7_75t_R"


def read_set(path):
    patterns = []
    with open(path) as settings:
        for number, line in enumerate(settings, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError("%s:%d: expected a pattern and its class, found '%s'" % (path, number, line.strip()))
            patterns.append(tuple(words))
    if not patterns:
        raise ValueError("%s: no patterns" % path)
    return patterns


def read_components(path):
    declared = None
    components = []
    statement = ""
    with open(path) as layout:
        for line in layout:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError("unparsed component line: %s" % " ".join(words)[:120])
            components.append((words[1], words[2]))
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if len(components) != declared:
        raise ValueError("%d components read, %d declared" % (len(components), declared))
    if not components:
        raise ValueError("no components")
    return components


def named_placement(name, master, swapped):
    """The placement by name that gives this cell, or why none does."""
    if SPARE_FLOP.match(name):
        if master == SPARE_MASTER:
            return "spare groups", None
        return None, "where the spare groups place %s" % SPARE_MASTER
    if GATE.match(name) and master.startswith("ICG"):
        if master == GATE_MASTER:
            return "clock-gate wrapper", None
        return None, "where the clock-gate wrapper places %s" % GATE_MASTER
    if master.startswith("SDF") and name in swapped:
        if master == swapped[name] and SWAP_MASTER.match(master):
            return "scan swap", None
        return None, "where the scan swap placed %s" % swapped[name]
    return None, "and no step places it by name"


def check_level(level, path, floorplan, patterns):
    try:
        components = read_components(path)
    except (OSError, ValueError) as error:
        return ["%s: %s: %s" % (level, path, error)]
    try:
        swapped = {name: master for name, master in read_components(floorplan) if master.startswith("SDF")}
    except (OSError, ValueError) as error:
        return ["%s: floorplan layout %s: %s" % (level, floorplan, error)]

    faults = {}
    named = {}
    physical = {}
    for name, master in components:
        barred = next(((pattern, kind) for pattern, kind in patterns if fnmatch.fnmatchcase(master, pattern)), None)
        if barred is None:
            continue
        if master.startswith(PHYSICAL):
            physical[master] = physical.get(master, 0) + 1
            continue
        reason = ""
        if barred[1] == "named":
            placement, reason = named_placement(name, master, swapped)
            if placement:
                named[(placement, master)] = named.get((placement, master), 0) + 1
                continue
            reason = ", " + reason
        faults.setdefault((master,) + barred, []).append((name, reason))

    print("dont_use %s: %s, %d components, floorplan %s" % (level, path, len(components), floorplan))
    print("  placed by name: %s" % (", ".join(
        "%s %s %d" % (placement, master, number) for (placement, master), number in sorted(named.items())) or "none"))
    print("  physical-only, left out: %s" % (", ".join(
        "%s %d" % item for item in sorted(physical.items())) or "none"))
    problems = []
    for (master, pattern, kind), cells in sorted(faults.items()):
        for name, reason in cells[:SHOWN]:
            problems.append("%s: %s is %s, barred by %s (%s)%s" % (level, name, master, pattern, kind, reason))
        if len(cells) > SHOWN:
            problems.append("%s: %s on %d instances in all" % (level, master, len(cells)))
    count = sum(len(cells) for cells in faults.values())
    print("figure dont_use_cells %s %d" % (level, count))
    if count == 0:
        print("PASS dont_use %s: no cell of the set but those placed by name" % level)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", default=os.path.join(REPO, "flow", "dont_use.txt"), help="dont-use settings")
    parser.add_argument("--build", default="build", help="build folder of the levels")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=DEF",
                        help="floorplan layout of a level, BUILD/LEVEL/floorplan.def if not given")
    parser.add_argument("levels", nargs="+", help="LEVEL, or LEVEL=DEF for another layout")
    arguments = parser.parse_args()

    try:
        patterns = read_set(arguments.set)
    except (OSError, ValueError) as error:
        print("FAIL dont_use: %s" % error)
        return 1
    print("dont_use: %d patterns of %s: %s" % (len(patterns), arguments.set,
                                                ", ".join("%s (%s)" % item for item in patterns)))
    print("  Physical-only cells (%s) are left out: they carry no logic and are placed by the" % ", ".join(PHYSICAL))
    print("  tap, decap and fill steps by name. FILLERxp5 closes gaps of one site.")

    # The final DEF is read rather than 6_final.v. It holds every instance of
    # the GDS, fill and taps included, which the netlist leaves out, and it is
    # the layout that sign-off reads.
    floorplans = dict(entry.partition("=")[::2] for entry in arguments.floorplan)
    problems = []
    for entry in arguments.levels:
        level, _, path = entry.partition("=")
        problems += check_level(level, path or os.path.join(arguments.build, level, "final.def"),
                                floorplans.get(level) or os.path.join(arguments.build, level, "floorplan.def"), patterns)
    for problem in problems:
        print("FAIL dont_use %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
