#!/usr/bin/env python3
# Power by group and by cell kind

import argparse
import collections
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ["edge_eq", "trellis_core"]
PARTITION = "trellis_core"
GROUPS = ["clock", "sequential", "combinational", "macro"]
STAGES = ["signoff", "clocked"]
TOLERANCE = 0.01

# Buffers outside the clock tree, by the name that the inserting tool gives them
HOLD = re.compile(r"hold\d+$")
TIMING = re.compile(r"(input|output)\d+$|.*_buffer$|(place|fanout|wire|max_cap|max_length|load_slew|load|eco_electrical_)\d+$"
                    r"|(rebuffer|split|clone)\d+$")
KINDS = ["clock tree", "registers", "spare flops", "other spares", "tie cells", "antenna diodes", "timing buffers",
         "hold buffers", "logic", "SRAMs", "partition"]


def kind(row):
    name, cell, group = row["instance"], row["cell"], row["group"]
    if name.startswith("spare_"):
        return "spare flops" if name.endswith("_flop") else "other spares"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if cell == "sg13g2_antennanp":
        return "antenna diodes"
    if group == "macro":
        return "partition" if cell == PARTITION else "SRAMs"
    if group == "clock":
        return "clock tree"
    if group == "sequential":
        return "registers"
    if HOLD.match(name):
        return "hold buffers"
    if TIMING.match(name):
        return "timing buffers"
    return "logic"


def run_stage(signoff, level, stage, out):
    folder = os.path.join(out, level, stage)
    log = os.path.join(out, level, stage + ".log")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, POWER_RUN=os.path.join(signoff, level), POWER_TOP=level, POWER_STAGE=stage,
                       POWER_OUT=folder)
    with open(log, "w") as stream:
        code = subprocess.call(["sta", "-no_splash", "-exit", os.path.join(HERE, "power_split.tcl")], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(os.path.join(folder, "spare_clock_nets.tsv")):
        sys.exit("power split: sta failed on %s %s, see %s" % (level, stage, log))
    return level, stage


def read_table(path):
    with open(path) as stream:
        return {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}


def milliwatts(row, column="total_w"):
    return float(row[column]) * 1e3


def check(condition, text, failures):
    print("%s  %s" % ("PASS" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def level_split(signoff, level, out, failures):
    report = json.load(open(os.path.join(signoff, level, "report.json")))
    figures = report["figures"]
    power = read_table(os.path.join(out, level, "signoff", "instances.tsv"))
    clocked = read_table(os.path.join(out, level, "clocked", "instances.tsv"))
    if set(power) != set(clocked):
        sys.exit("power split: the two sessions of %s list different instances" % level)

    # Compare each instance with the power check's own table
    recorded = {}
    with open(os.path.join(signoff, level, "power", "instances.tsv")) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            recorded[row["instance"]] = float(row["total_w"]) * 1e3
    worst = max(abs(milliwatts(row) - recorded[name]) for name, row in power.items())
    check(worst < 1e-6, "%s: every instance as the power check gives it (largest difference %.2g mW)" % (level, worst),
          failures)

    # Group the sign-off's power as report_power groups instances
    groups = collections.Counter()
    kinds = collections.Counter()
    counts = collections.Counter()
    for name, row in power.items():
        merged = dict(row, group=clocked[name]["group"])
        groups[merged["group"]] += milliwatts(row)
        kinds[kind(merged)] += milliwatts(row)
        counts[kind(merged)] += 1
    # Add the partition as the top's run counts it, with the figure of its own run
    partition = 0.0
    if PARTITION in {row["cell"] for row in power.values()}:
        partition = json.load(open(os.path.join(signoff, PARTITION, "report.json")))["figures"]["power_mw"]
        notes = [text for text in report["checks"]["power"].get("notes", []) if PARTITION in text]
        counted = [float(re.search(r"([\d.]+) mW", text).group(1)) for text in notes]
        check(counted == [round(partition, 2)], "%s: counts the partition with %s mW, its own run gives %.4f mW"
              % (level, counted, partition), failures)
        kinds["partition"] += partition
    total = sum(groups.values()) + partition
    check(abs(total - figures["power_mw"]) <= TOLERANCE * figures["power_mw"],
          "%s: %.4f mW against sign-off's %.4f mW" % (level, total, figures["power_mw"]), failures)
    for group in GROUPS:
        own = groups[group] + (partition if group == "macro" else 0.0)
        check(abs(own - figures[group + "_power_mw"]) <= TOLERANCE * max(figures[group + "_power_mw"], 0.01),
              "%s: %s %.4f mW against sign-off's %.4f mW" % (level, group, own, figures[group + "_power_mw"]), failures)
    return {"groups": groups, "partition": partition, "total": total, "kinds": kinds, "counts": counts, "power": power,
            "clocked": clocked, "figures": figures}


def register_activity(folder, level):
    pattern = re.compile(r'^set "::so::activity\((.*\$.*\.(Q|CLK))\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(os.path.join(folder, level, "activity", "activity.tcl")) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return activity


def report_power_groups(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
                groups[fields[0].lower()] = float(fields[4]) * 1e3
    return groups


def clock_tree(split):
    tree = {"cells": collections.Counter(), "internal": 0.0, "switching": 0.0, "pins": 0.0, "wire": 0.0}
    for name, row in split["power"].items():
        if split["clocked"][name]["group"] != "clock" or row["cell"] == "sg13g2_antennanp":
            continue
        tree["cells"][row["cell"]] += 1
        tree["internal"] += milliwatts(row, "internal_w")
        tree["switching"] += milliwatts(row, "switching_w")
        tree["pins"] += float(split["clocked"][name]["pin_pf"] or 0)
        tree["wire"] += float(split["clocked"][name]["wire_pf"] or 0)
    return tree


def spare_clock(split, out, level):
    flops = [row for name, row in split["power"].items() if name.startswith("spare_") and name.endswith("_flop")]
    own = sum(milliwatts(row) for row in flops)
    share = 0.0
    dedicated = set()
    loads_by_driver = collections.defaultdict(list)
    with open(os.path.join(out, level, "clocked", "spare_clock_nets.tsv")) as stream:
        nets = list(csv.DictReader(stream, delimiter="\t"))
    for net in nets:
        row = split["power"][net["flop"]]
        driver = split["power"][row["clock_driver"]]
        capacitance = float(net["pin_pf"]) + float(net["wire_pf"])
        wire = float(net["wire_pf"]) / int(net["loads"])
        share += milliwatts(driver, "switching_w") * (float(net["flop_pin_pf"]) + wire) / capacitance
        loads_by_driver[row["clock_driver"]].append(int(net["loads"]))
    for driver, spares in loads_by_driver.items():
        if len(spares) == spares[0]:
            dedicated.add(driver)
    on_reg_clk = sum("reg_clk" in row["clock_net"] for row in flops)
    dedicated_internal = sum(milliwatts(split["power"][driver], "internal_w") for driver in dedicated)
    return {"count": len(flops), "own": own, "share": share, "drivers": len(loads_by_driver),
            "dedicated": len(dedicated), "dedicated_internal": dedicated_internal, "on_reg_clk": on_reg_clk}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", required=True, metavar="NAME=FOLDER",
                        help="a release and the folder that holds its sign-off runs of both levels")
    parser.add_argument("--out", required=True, help="scratch folder for the sta sessions")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the sessions of an earlier run")
    arguments = parser.parse_args()
    releases = [tuple(text.split("=", 1)) for text in arguments.release]
    failures = []

    # Run both sessions of every level
    if not arguments.reuse:
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            work = [pool.submit(run_stage, os.path.abspath(folder), level, stage, os.path.join(arguments.out, name))
                    for name, folder in releases for level in LEVELS for stage in STAGES]
            for done in concurrent.futures.as_completed(work):
                level, stage = done.result()
                print("power split: %s %s session done" % (level, stage), flush=True)

    # Split each level of each release
    splits = {}
    for name, folder in releases:
        for level in LEVELS:
            print("== %s %s" % (name, level))
            splits[name, level] = level_split(os.path.abspath(folder), level, os.path.join(arguments.out, name),
                                              failures)
            opensta = report_power_groups(os.path.join(arguments.out, name, level, "clocked", "report_power.txt"))
            print("report_power with the mode's clocks: " + ", ".join("%s %.4f" % item for item in opensta.items()))

    # Compare the workload's activity on the registers of the first two releases
    if len(releases) > 1:
        for level in LEVELS:
            first, second = [register_activity(os.path.abspath(folder), level) for _, folder in releases[:2]]
            common = set(first) & set(second)
            same = sum(first[pin] == second[pin] for pin in common)
            print("activity: %s, %d of %d register outputs and clock pins of both releases alike"
                  % (level, same, len(common)))

    # Print the tables
    for level in LEVELS:
        print("\n%s by group (mW)" % level)
        print("%-16s" % "group" + "".join("%12s" % name for name, _ in releases))
        for group in GROUPS:
            print("%-16s" % group + "".join("%12.4f" % splits[name, level]["groups"][group] for name, _ in releases))
        if splits[releases[0][0], level]["partition"]:
            print("%-16s" % "partition" + "".join("%12.4f" % splits[name, level]["partition"] for name, _ in releases))
        print("%-16s" % "total" + "".join("%12.4f" % splits[name, level]["total"] for name, _ in releases))

        print("\n%s by cell kind (count, mW)" % level)
        for cell_kind in KINDS:
            line = "%-16s" % cell_kind
            for name, _ in releases:
                split = splits[name, level]
                line += "%8d %10.4f" % (split["counts"][cell_kind], split["kinds"][cell_kind])
            print(line)

        print("\n%s clock tree: cells, internal and switching mW, loads on its outputs in pF (pins, wire)" % level)
        for name, _ in releases:
            tree = clock_tree(splits[name, level])
            print("%-6s %5d %9.4f %9.4f %9.3f %9.3f  %s" % (name, sum(tree["cells"].values()), tree["internal"],
                                                          tree["switching"], tree["pins"], tree["wire"],
                                                          dict(sorted(tree["cells"].items()))))

        for name, _ in releases:
            spares = spare_clock(splits[name, level], os.path.join(arguments.out, name), level)
            if spares["count"]:
                print("\n%s %s: %d spare flops (%d on reg_clk) draw %.4f mW of their own (sequential), and their clock "
                      "pins with a share of the leaf wire %.4f mW of the drivers' switching (clock); %d leaf drivers, "
                      "%d of them with spare flops alone, whose internal power is %.4f mW"
                      % (name, level, spares["count"], spares["on_reg_clk"], spares["own"], spares["share"],
                         spares["drivers"], spares["dedicated"], spares["dedicated_internal"]))

    print("\npower split: %s" % ("PASS" if not failures else "FAIL, %d items" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
