#!/usr/bin/env python3
"""Results of the flow at the stage each level reached.

usage: check_flow.py LEVEL:STAGE ...   (for example cluster:final top_a:place)

Fails on negative setup or hold slack, or on router violations (of the
flow's route, or at the final stage of the ECO stage's route where it ran, or
of the metal-only change's route for a level that a change made), that
signoff/pending does not list under flow_LEVEL_setup, flow_LEVEL_hold or
flow_LEVEL_drc, on a routed stage's clock pin over 288 ps of slew that it
does not list under flow_LEVEL_clock_slew, and always on an illegal placement, an unconnected supply pin,
a supply net in pieces or an unrouted net. A missing report or figure fails.
"""

import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DESIGNS = {"cluster": "sc_cluster", "base_a": "sc_top", "base_b": "sc_top", "top_a": "sc_top", "top_b": "sc_top"}
ROUTED = {"route", "final"}


def pending_keys():
    keys = set()
    with open("signoff/pending") as rows:
        for row in rows:
            if row.strip() and not row.startswith("#"):
                keys.add(row.split()[0])
    return keys


def figures(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"figure (\S+) (-?[0-9.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def lefs(level):
    lef = os.path.join(PLATFORM, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    if level == "cluster":
        names += ["fakeram_256x64.lef", "fakeram7_64x256.lef"]
    else:
        names += ["fakeram7_256x32.lef", "fakeram7_64x256.lef"]
    paths = [os.path.join(lef, name) for name in names]
    if level != "cluster":
        paths.append("build/cluster/sc_cluster.lef")
    return paths


def eco_violations(level):
    """Violations the ECO stage's route left, False if it did not route, None if unknown"""
    try:
        with open("build/%s/eco.log" % level) as handle:
            log = handle.read()
    except OSError:
        return None
    if "repair changed the netlist: 0" in log:
        return False
    if "repair changed the netlist: 1" not in log:
        return None
    try:
        with open("build/%s/eco_drc.rpt" % level) as handle:
            return handle.read().count("violation type:")
    except OSError:
        return None


def metal_violations(level):
    """Router and antenna violations the metal-only change left, None if unknown"""
    try:
        with open("build/%s/metal_eco.log" % level) as handle:
            match = re.search(r"^router violations (\d+), antenna violations (\d+)$", handle.read(), re.M)
    except OSError:
        return None
    return int(match.group(1)) + int(match.group(2)) if match else None


# Slew bound on clock pins: the 320 ps limit less the tenth that the ECO
# stage keeps in hand on data nets
CLOCK_SLEW_PS = 288.0


def check(level, stage, pending):
    problems = []
    report = os.environ.get("CHECK_FLOW_REPORT") or "build/%s/%s.rpt" % (level, stage)
    if not os.path.exists(report):
        return ["%s: no report %s" % (level, report)]
    with open(report) as handle:
        timing = figures(handle.read())
    for name, key in (("setup_wns_slow_ps", "setup"), ("hold_wns_fast_ps", "hold"), ("hold_wns_slow_ps", "hold")):
        if name not in timing:
            problems.append("%s: %s has no figure %s" % (level, report, name))
        elif timing[name] < 0 and "flow_%s_%s" % (level, key) not in pending:
            problems.append("%s: %s is %.1f ps at %s, not in signoff/pending" % (level, name, timing[name], stage))
        print("%s %s %s %.1f" % (level, stage, name, timing.get(name, float("nan"))))

    if stage in ROUTED:
        name = "clock_pin_slew_worst_ps"
        if name not in timing:
            problems.append("%s: %s has no figure %s" % (level, report, name))
        elif timing[name] > CLOCK_SLEW_PS and "flow_%s_clock_slew" % level not in pending:
            problems.append("%s: %s is %.1f ps at %s, over %.0f ps" % (level, name, timing[name], stage, CLOCK_SLEW_PS))
        print("%s %s %s %.1f" % (level, stage, name, timing.get(name, float("nan"))))

    if stage in ROUTED and os.path.exists("build/%s/metal_eco.log" % level):
        violations = metal_violations(level)
        if violations is None:
            return problems + ["%s: the metal-only change's router report is unreadable" % level]
        print("%s %s router_violations %d" % (level, stage, violations))
        if violations and "flow_%s_drc" % level not in pending:
            problems.append("%s: %d router violations, not in signoff/pending" % (level, violations))
    elif stage in ROUTED:
        route_json = "build/%s/orfs/logs/asap7/%s/base/5_2_route.json" % (level, DESIGNS[level])
        try:
            with open(route_json) as handle:
                violations = json.load(handle)["detailedroute__route__drc_errors"]
        except (OSError, KeyError, ValueError) as error:
            return problems + ["%s: router violations unreadable: %s" % (level, error)]
        if stage == "final":
            eco = eco_violations(level)
            if eco is None:
                return problems + ["%s: the ECO stage's router report is unreadable" % level]
            if eco is not False:
                violations = eco
        print("%s %s router_violations %d" % (level, stage, violations))
        if violations and "flow_%s_drc" % level not in pending:
            problems.append("%s: %d router violations, not in signoff/pending" % (level, violations))

    environment = dict(os.environ)
    environment.update(CHECK_LAYOUT="build/%s/%s.def" % (level, stage),
                       CHECK_LEFS=" ".join(lefs(level)),
                       CHECK_ROUTED="1" if stage in ROUTED else "0")
    run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_layout.tcl"],
                         env=environment, capture_output=True, text=True)
    layout = figures(run.stdout)
    expected = ["illegal_placement", "unconnected_supply_pins", "broken_supply_nets"]
    if stage in ROUTED:
        expected.append("unrouted_nets")
    if run.returncode != 0:
        problems.append("%s: layout check exited %d" % (level, run.returncode))
    for name in expected:
        if name not in layout:
            problems.append("%s: layout check gave no %s" % (level, name))
        elif layout[name] != 0:
            problems.append("%s: %s is %d at %s" % (level, name, layout[name], stage))
        print("%s %s %s %s" % (level, stage, name, layout.get(name, "missing")))
    return problems


def main(arguments):
    if not arguments:
        print(__doc__)
        return 2
    pending = pending_keys()
    problems = []
    for argument in arguments:
        level, stage = argument.split(":")
        problems += check(level, stage, pending)
    for problem in problems:
        print("FAIL " + problem)
    print("flow results: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
