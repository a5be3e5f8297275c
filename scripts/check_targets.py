#!/usr/bin/env python3
"""SLVT share of the final layouts and the split of the static IR drop."""

import argparse
import json
import math
import re
import sys
import tomllib

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ASAP7_CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")


def read_components(path):
    declared = None
    masters = {}
    parsed = 0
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
                raise ValueError("%s: unparsed component line: %s" % (path, " ".join(words)[:120]))
            masters[words[2]] = masters.get(words[2], 0) + 1
            parsed += 1
    if declared is None:
        raise ValueError("%s: no COMPONENTS section" % path)
    if parsed != declared:
        raise ValueError("%s: %d components read, %d declared" % (path, parsed, declared))
    return masters


def check_slvt(arguments):
    problems = []
    print("slvt: standard cells are the ASAP7 cells of the DEF's COMPONENTS. The share is judged on the")
    print("  logic cells, which leave out the physical-only cells (%s, the WELLTAP and SPACER" % ", ".join(PHYSICAL))
    print("  cells) as well as macros and hard blocks. The share of all standard cells is given too.")
    for entry in arguments.layouts:
        level, _, path = entry.partition("=")
        if not path:
            problems.append("argument %s is not LEVEL=DEF" % entry)
            continue
        try:
            masters = read_components(path)
        except (OSError, ValueError) as error:
            problems.append("%s: %s" % (level, error))
            continue

        counts = {"logic": {}, "physical": {}}
        physical_kinds = {}
        blocks = {}
        for master, number in sorted(masters.items()):
            match = ASAP7_CELL.match(master)
            if not match:
                blocks[master] = number
                continue
            base, vt = match.groups()
            if vt not in VT_NAMES:
                problems.append("%s: cell %s has no known threshold voltage" % (level, master))
                continue
            group = "physical" if base.startswith(PHYSICAL) else "logic"
            counts[group][vt] = counts[group].get(vt, 0) + number
            if group == "physical":
                kind = next(prefix for prefix in PHYSICAL if base.startswith(prefix))
                physical_kinds[kind] = physical_kinds.get(kind, 0) + number

        logic = sum(counts["logic"].values())
        physical = sum(counts["physical"].values())
        logic_slvt = counts["logic"].get("SL", 0)
        all_slvt = logic_slvt + counts["physical"].get("SL", 0)
        print("slvt %s: %s, %d components" % (level, path, sum(masters.values())))
        print("  left out, physical-only: %s" % (", ".join(
            "%s %d" % (kind, physical_kinds.get(kind, 0)) for kind in PHYSICAL)))
        print("  left out, macros and blocks: %s" % (", ".join(
            "%s %d" % item for item in sorted(blocks.items())) or "none"))
        print("  logic cells by Vt: %s" % ", ".join(
            "%s %d" % (VT_NAMES[vt], counts["logic"].get(vt, 0)) for vt in VT_NAMES))
        if logic == 0:
            problems.append("%s: no logic cells in %s" % (level, path))
            continue
        logic_share = 100.0 * logic_slvt / logic
        all_share = 100.0 * all_slvt / (logic + physical)
        print("figure slvt_%s_logic_pct %.2f (%d of %d logic cells)" % (level, logic_share, logic_slvt, logic))
        print("figure slvt_%s_all_pct %.2f (%d of %d standard cells, physical-only included)"
              % (level, all_share, all_slvt, logic + physical))
        if logic_share > arguments.limit:
            problems.append("%s: SLVT %.2f%% of logic cells, above %g%%" % (level, logic_share, arguments.limit))
        else:
            print("PASS slvt %s: %.2f%% of logic cells, at most %g%%" % (level, logic_share, arguments.limit))
    return problems


def share(path):
    with open(path, "rb") as limits:
        value = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError("%s: no [limits] ir_drop_pct" % path)
    return float(value)


def rail_drops(path, top, name, rails):
    """Worst drop per rail, in percent, from the ir check of one sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != top or report.get("name") != name:
        raise ValueError("%s: report of %s (%s), expected %s (%s)"
                         % (path, report.get("name"), report.get("top"), name, top))
    if "ir" in report.get("not_run", []):
        raise ValueError("%s: the ir check was not run" % path)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError("%s: no ir check" % path)
    if check.get("status") not in ("pass", "fail"):
        raise ValueError("%s: ir check has status %s" % (path, check.get("status")))

    drops = {}
    texts = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    for rail in rails:
        text = texts.get("drop/" + rail)
        if text is None:
            raise ValueError("%s: no drop item for rail %s" % (path, rail))
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %", text)
        if not match:
            raise ValueError("%s: unparsed drop of %s: %s" % (path, rail, text))
        drops[rail] = float(match.group(1))

    # The items are rounded to five digits, the figure is not
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)):
        raise ValueError("%s: no ir_drop_pct figure in the ir check" % path)
    if not math.isclose(value, max(drops.values()), rel_tol=1e-3, abs_tol=1e-4):
        raise ValueError("%s: ir_drop_pct %.5f is not the worst rail (%s)"
                         % (path, value, ", ".join("%s %.5f" % item for item in drops.items())))
    return drops, check.get("status")


def check_ir(arguments):
    problems = []
    rails = arguments.rails.split(",")
    try:
        cluster_share = share(arguments.cluster_limits)
        top_share = share(arguments.top_limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        return [str(error)]
    print("ir: budget %g%% per rail, cluster %g%%, top %g%%" % (arguments.budget, cluster_share, top_share))
    if cluster_share + top_share > arguments.budget + 1e-9:
        problems.append("shares %g%% + %g%% exceed the budget of %g%%" % (cluster_share, top_share, arguments.budget))

    levels = [("cluster", arguments.cluster, "sc_cluster", "sc_cluster")]
    for entry in arguments.tops:
        outline, _, path = entry.partition("=")
        if not path:
            problems.append("argument %s is not OUTLINE=REPORT" % entry)
            continue
        levels.append(("top_" + outline, path, "sc_top", "sc_top-" + outline))
    if len(levels) == 1:
        problems.append("no top report given")

    drops = {}
    for level, path, top, name in levels:
        try:
            drops[level], status = rail_drops(path, top, name, rails)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        limit = cluster_share if level == "cluster" else top_share
        print("ir %s: %s, ir check %s" % (level, path, status))
        for rail in rails:
            value = drops[level][rail]
            print("figure ir_%s_%s_pct %.4f" % (level, rail, value))
            if value > limit:
                problems.append("%s: %s drop %.4f%% above its share of %g%%" % (level, rail, value, limit))

    if "cluster" not in drops:
        return problems
    for level in sorted(drops):
        if level == "cluster":
            continue
        for rail in rails:
            total = drops["cluster"][rail] + drops[level][rail]
            print("figure ir_sum_%s_%s_pct %.4f (cluster %.4f + top %.4f)"
                  % (level[4:], rail, total, drops["cluster"][rail], drops[level][rail]))
            if total > arguments.budget:
                problems.append("outline %s: %s drop %.4f%% in all, above %g%%" % (level[4:], rail, total, arguments.budget))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="SLVT share of final layouts")
    slvt.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    slvt.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of logic cells, percent")

    ir = commands.add_parser("ir", help="static IR drop of the cluster and the top, per rail")
    ir.add_argument("--cluster", required=True, metavar="REPORT", help="report.json of sc_cluster")
    ir.add_argument("--top", dest="tops", action="append", default=[], metavar="OUTLINE=REPORT",
                    help="report.json of sc_top in one outline")
    ir.add_argument("--cluster-limits", default="signoff/sc_cluster.limits.toml")
    ir.add_argument("--top-limits", default="signoff/sc_top.limits.toml")
    ir.add_argument("--budget", type=float, default=2.5, help="drop of cluster and top together, percent")
    ir.add_argument("--rails", default="VDD,VSS")

    arguments = parser.parse_args()
    problems = check_slvt(arguments) if arguments.command == "slvt" else check_ir(arguments)
    for problem in problems:
        print("FAIL %s %s" % (arguments.command, problem))
    if problems:
        return 1
    print("PASS %s" % arguments.command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
