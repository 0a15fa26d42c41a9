#!/usr/bin/env python3
# Targets of the statement of work

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "edge_eq"
PARTITION = "trellis_core"
LEVELS = [TOP, PARTITION]

# Targets and the tolerance applied to each
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.3, 1.5)
MACROS = 12
PLAN = os.path.join(HERE, "cell_plan.toml")
KINDS = ["logic", "registers", "clock_gates", "tie_cells", "timing_buffers", "clock_tree", "hold_buffers", "spares"]

# Stages from the last back, for the database of the cell count and the clock slew
# A level that is not placed yet is counted at its floorplan, and the count then fails.
STAGES = ["6_final", "5_route", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "4_1_cts", "3_place", "3_5_place_dp",
          "3_4_place_resized", "3_3_place_gp", "2_floorplan", "2_1_floorplan"]

# Liberty corners of the standard cells and the SRAMs
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
ITEMS = ["utilization", "aspect", "cells", "clock_slew"]


class Unreadable(Exception):
    pass


def results(level, variant="base"):
    return os.path.join(ROOT, "build", "flow", level, "results", "ihp-sg13g2", level, variant)


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def level_paths(pairs, option):
    paths = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit("check: %s takes LEVEL=FILE with LEVEL one of %s" % (option, ", ".join(LEVELS)))
        paths[level] = os.path.abspath(path)
    return paths


def latest(level):
    # A level's hand-off is the timing repair of its routed database, where that exists
    final = os.path.join(results(level, "closure"), "6_final.odb")
    if os.path.isfile(final):
        return final
    for stage in STAGES:
        path = os.path.join(results(level), stage + ".odb")
        if os.path.isfile(path):
            return path
    raise Unreadable("no database of %s in %s" % (level, shown(results(level))))


# Figures of one database, read in an OpenROAD session of its own
cache = {}


def figures(path):
    if path in cache:
        return cache[path]
    if not os.path.isfile(path):
        raise Unreadable("missing database " + shown(path))
    print("check: reading %s" % shown(path))
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                             os.path.join(HERE, "layout_figures.py"), path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FIGURES ")]
    if result.returncode != 0 or len(lines) != 1:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unreadable("cannot read %s (exit %d)\n%s" % (shown(path), result.returncode, tail))
    cache[path] = json.loads(lines[0][len("FIGURES "):])
    return cache[path]


# Cell kinds of one database, read in an OpenROAD session of its own
kind_cache = {}


def kinds(path):
    if path in kind_cache:
        return kind_cache[path]
    if not os.path.isfile(path):
        raise Unreadable("missing database " + shown(path))
    print("check: sorting the cells of %s" % shown(path))
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                             os.path.join(HERE, "cell_kinds.py"), path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.startswith("KINDS ")]
    if result.returncode != 0 or len(lines) != 1:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unreadable("cannot sort the cells of %s (exit %d)\n%s" % (shown(path), result.returncode, tail))
    kind_cache[path] = json.loads(lines[0][len("KINDS "):])
    return kind_cache[path]


def verdict(ok, text):
    print("%s  %s" % ("PASS" if ok else "FAIL", text))
    return ok


# Starting utilization
# Every cell of both levels' floorplans, with scan flops, and the SRAMs, over the top's core. The floorplan gives each
# held pin a tie cell of its own and both levels later share them, so the final databases' tie cells stand in place
# of the floorplans'. The spares come after the floorplan and are counted from the final databases, diodes included.
# The figure without any tie cell or spare, to which the outline was sized, is printed beside it.
def check_utilization():
    top = figures(floorplans[TOP])
    partition = figures(floorplans[PARTITION])
    srams = [macro for macro in top["macros"] if macro["master"] != PARTITION]
    if len(srams) != MACROS:
        raise Unreadable("%d SRAM macros in %s, expected %d" % (len(srams), shown(top["path"]), MACROS))
    sram_area = sum(macro["area_um2"] for macro in srams)
    core_area = top["core_um"][0] * top["core_um"][1]
    untied = top["cell_area_um2"] - top["tie_area_um2"] + partition["cell_area_um2"] - partition["tie_area_um2"] + sram_area
    final = {level: figures(database(level)) for level in LEVELS}
    final_ties = sum(final[level]["tie_area_um2"] for level in LEVELS)
    spares = sum(final[level]["spare_area_um2"] for level in LEVELS)
    utilization = (untied + final_ties + spares) / core_area
    print("      %s cells %.0f um2, %s cells %.0f um2, %d SRAMs %.0f um2, core %.2f x %.2f um" % (
        TOP, top["cell_area_um2"], PARTITION, partition["cell_area_um2"], len(srams), sram_area,
        top["core_um"][0], top["core_um"][1]))
    print("      tie cells at the floorplans: %d in %s, %d in %s (%.0f um2)" % (
        top["tie_cells"], TOP, partition["tie_cells"], PARTITION, top["tie_area_um2"] + partition["tie_area_um2"]))
    print("      tie cells counted, from the final databases: %d in %s, %d in %s (%.0f um2)" % (
        final[TOP]["tie_cells"], TOP, final[PARTITION]["tie_cells"], PARTITION, final_ties))
    print("      spares counted, from the final databases: %d in %s, %d in %s (%.0f um2)" % (
        final[TOP]["spare_cells"], TOP, final[PARTITION]["spare_cells"], PARTITION, spares))
    print("      without tie cells or spares %.2f%% of the core, with the floorplans' tie cells %.2f%%" % (
        100 * untied / core_area, 100 * (untied + top["tie_area_um2"] + partition["tie_area_um2"]) / core_area))

    # Show the flow's own sizing beside the measurement
    outline = os.path.join(os.path.dirname(floorplans[TOP]), "outline.json")
    if os.path.isfile(outline):
        with open(outline) as handle:
            sized = json.load(handle)
        print("      the flow sized the core from %.0f um2, %.2f%% of it (%s)" % (
            sized["counted_um2"], 100 * sized["counted_um2"] / core_area, shown(outline)))
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    return verdict(low <= utilization <= high, "starting utilization %.2f%% with every cell counted, target %.0f%% "
                   "(%.0f%% to %.0f%%)" % (100 * utilization, 100 * UTILIZATION, 100 * low, 100 * high))


# Outline aspect
def check_aspect():
    top = figures(floorplans[TOP])
    width, height = top["die_um"]
    ratio = width / height
    return verdict(ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1], "outline %.2f x %.2f um is %.2f:1, target about 1.4:1 "
                   "(%.1f to %.1f)" % (width, height, ratio, ASPECT_RANGE[0], ASPECT_RANGE[1]))


# Cells as placed
# Each level is counted by kind against the cell plan. Fill, decap, tap, endcap and antenna cells are left out, and
# every level must be placed for the count to stand.
def read_plan(path):
    try:
        with open(path, "rb") as handle:
            plan = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable("cannot read the plan %s: %s" % (shown(path), error))
    for key in ["estimate", "tolerance"] + LEVELS:
        if key not in plan:
            raise Unreadable("the plan %s has no %s" % (shown(path), key))
    for level in LEVELS:
        unknown = sorted(set(plan[level]) - set(KINDS))
        missing = [kind for kind in KINDS if kind not in plan[level]]
        if unknown or missing:
            raise Unreadable("the plan of %s in %s: unknown kinds %s, missing kinds %s" % (
                level, shown(path), ", ".join(unknown) or "none", ", ".join(missing) or "none"))
    return plan


def within(count, planned, tolerance):
    low, high = planned * (1 - tolerance), planned * (1 + tolerance)
    return low <= count <= high, "plan %d (%.0f to %.0f)" % (planned, low, high)


def check_cells(plan_path):
    plan = read_plan(plan_path)
    tolerance = plan["tolerance"]
    print("      plan %s, tolerance %.0f%%" % (shown(plan_path), 100 * tolerance))
    ok = True
    total = 0
    planned_total = 0
    for level in LEVELS:
        path = database(level)
        level_kinds = kinds(path)
        unknown = sorted(set(level_kinds["kinds"]) - set(KINDS))
        if unknown:
            raise Unreadable("%s holds cells of unknown kinds: %s" % (shown(path), ", ".join(unknown)))

        # Show each kind beside its plan
        print("      %s, %s" % (level, shown(path)))
        print("        %-16s %8s %8s" % ("kind", "plan", "placed"))
        for kind in KINDS:
            print("        %-16s %8d %8d" % (kind, plan[level][kind], level_kinds["kinds"].get(kind, 0)))
        held = ", ".join("%s %d" % (kind, count) for kind, count in sorted(level_kinds["ties"].items()))
        physical = ", ".join("%s %d" % (kind, count) for kind, count in sorted(level_kinds["physical"].items()))
        print("        tie cells hold: %s" % (held or "nothing"))
        print("        left out: %s" % (physical or "nothing"))

        # Judge the level
        count = level_kinds["cells"]
        planned = sum(plan[level][kind] for kind in KINDS)
        total += count
        planned_total += planned
        level_ok, span = within(count, planned, tolerance)
        unplaced = count - level_kinds["placed_cells"]
        ok = verdict(level_ok and unplaced == 0, "%s: %d cells as placed, %s%s" % (
            level, count, span, ", %d not placed" % unplaced if unplaced else "")) and ok

    total_ok, span = within(total, planned_total, tolerance)
    ok = verdict(total_ok, "%d cells as placed in all, %s; the statement of work estimated about %d" % (
        total, span, plan["estimate"])) and ok
    return ok


# Clock-path slew limits that the constraints set
def clock_path_limits(constraints):
    limits = {}
    for path in sorted(glob.glob(os.path.join(constraints, "*.sdc"))):
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            command = line.split("#", 1)[0].strip()
            if not command.startswith("set_max_transition") or "-clock_path" not in command:
                continue
            value = re.match(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)(\s|$)", command)
            if not value:
                raise Unreadable("cannot read the limit in %s: %s" % (shown(path), command))
            limits.setdefault(os.path.basename(path), []).append(float(value.group(1)))
    return limits


def mode_files(level, constraints):
    with open(os.path.join(ROOT, "signoff", level + ".toml"), "rb") as handle:
        configuration = tomllib.load(handle)
    modes = {}
    for mode in configuration.get("mode", []):
        modes[mode["name"]] = [os.path.join(constraints, os.path.basename(sdc)) for sdc in mode["sdc"]]
    if not modes:
        raise Unreadable("signoff/%s.toml names no mode" % level)
    return modes


def sourced_files(sdc_files, constraints):
    # Add the constraint files that each one sources, to be searched for limits as well
    files = list(sdc_files)
    for path in sdc_files:
        with open(path) as handle:
            for line in handle:
                sourced = re.match(r"\s*source\s+constraints/(\S+)", line)
                if sourced:
                    files.append(os.path.join(constraints, sourced.group(1)))
    return files


def platform():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def libraries(level, corner):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Unreadable("PDK_ROOT is not set")
    cell_corner, sram_corner = CORNERS[corner]
    files = [os.path.join(platform(), "lib", "sg13g2_stdcell_%s.lib" % cell_corner)]
    if level == TOP:
        for name in ("256x48", "256x32", "64x64", "256x16"):
            files.append(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                      "RM_IHPSG13_1P_%s_c2_bm_bist_%s.lib" % (name, sram_corner)))
        files.append(os.path.join(ROOT, "build", "flow", PARTITION, "views", "%s_%s.lib" % (PARTITION, corner)))
    for path in files:
        if not os.path.isfile(path):
            raise Unreadable("missing library " + shown(path))
    return files


# Clock slew at every pin of the tree, in each mode at each corner
def check_clock_slew(constraints):
    limits = clock_path_limits(constraints)
    if not limits:
        print("SKIP  clock slew: no file in %s sets set_max_transition -clock_path" % shown(constraints))
        return True
    ok = True
    for level in LEVELS:

        # Find the modes that set a limit
        modes = {}
        for mode, sdc_files in mode_files(level, constraints).items():
            searched = sourced_files(sdc_files, constraints)
            mode_limits = [value for sdc in searched for value in limits.get(os.path.basename(sdc), [])]
            # Hold every clock of a mode to its tightest limit, since the limits are not read per clock
            if mode_limits:
                modes[mode] = (sdc_files, min(mode_limits))
            else:
                print("      %s %s: the mode's constraints set no clock-path limit" % (level, mode))
        if not modes:
            continue

        # Require a built tree on routed wires
        path = database(level)
        level_figures = figures(path)
        if level_figures["tree_buffers"] == 0 or level_figures["routed_nets"] == 0:
            ok = verdict(False, "clock slew of %s: %s has %d clock-tree buffers and %d routed nets" % (
                level, shown(path), level_figures["tree_buffers"], level_figures["routed_nets"])) and ok
            continue

        # Time each mode at each corner
        for mode, (sdc_files, limit) in modes.items():
            for corner in CORNERS:
                ok = slew_corner(level, mode, corner, path, sdc_files, limit) and ok
    return ok


def slew_corner(level, mode, corner, path, sdc_files, limit):
    rules = os.path.join(platform(), "rcx_patterns.rules")
    if not os.path.isfile(rules):
        raise Unreadable("missing extraction rules " + rules)
    environment = dict(os.environ, SLEW_DB=path, SLEW_SDC=" ".join(sdc_files), SLEW_LIBS=" ".join(libraries(level, corner)),
                       SLEW_LIMIT=str(limit), SLEW_RULES=rules)
    print("check: timing %s %s at the %s corner" % (level, mode, corner))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                             os.path.join(HERE, "clock_slew.tcl")], cwd=ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SLEW ")]
    if result.returncode != 0 or len(lines) != 1:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unreadable("clock slew of %s %s %s did not finish (exit %d)\n%s" % (level, mode, corner, result.returncode, tail))
    for line in result.stdout.splitlines():
        if line.startswith("over "):
            print("      " + line)
    pins, worst, worst_pin, over = lines[0].split()[1:]
    return verdict(int(over) == 0, "clock slew of %s %s %s: worst %.3f ns at %s of %s tree pins, %s above %.3f ns" % (
        level, mode, corner, float(worst), worst_pin, pins, over, limit))


# Options
parser = argparse.ArgumentParser(description="Targets of the statement of work that signoff does not measure")
parser.add_argument("--db", action="append", default=[], metavar="LEVEL=FILE",
                    help="database of a level for the cell count and the clock slew (default: its last stage)")
parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=FILE",
                    help="floorplan database of a level for the utilization and the aspect (default: 2_1_floorplan.odb)")
parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="folder of the SDC files")
parser.add_argument("--plan", default=PLAN, help="cell plan as placed (default: %(default)s)")
parser.add_argument("--only", choices=ITEMS, help="run one item")
args = parser.parse_args()

floorplans = {level: os.path.join(results(level), "2_1_floorplan.odb") for level in LEVELS}
floorplans.update(level_paths(args.floorplan, "--floorplan"))
given = level_paths(args.db, "--db")


def database(level):
    return given.get(level) or latest(level)


# Items
failed = []
for item in ([args.only] if args.only else ITEMS):
    print("check: %s" % item)
    try:
        if item == "utilization":
            ok = check_utilization()
        elif item == "aspect":
            ok = check_aspect()
        elif item == "cells":
            ok = check_cells(os.path.abspath(args.plan))
        else:
            ok = check_clock_slew(os.path.abspath(args.constraints))
    except (Unreadable, OSError, KeyError, TypeError, ValueError, subprocess.TimeoutExpired) as error:
        ok = verdict(False, "%s could not be measured: %s" % (item, error))
    if not ok:
        failed.append(item)

if failed:
    print("check: FAIL (%s)" % ", ".join(failed))
    sys.exit(1)
print("check: PASS")
