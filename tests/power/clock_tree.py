#!/usr/bin/env python3
# Clock tree of the top by level and cell

import argparse
import collections
import concurrent.futures
import csv
import os
import subprocess
import sys
import time

import power_split

HERE = os.path.dirname(os.path.abspath(__file__))
TOLERANCE = 0.01
REQUIRED = ["power/power.tcl", "power/ports.sdc", "layout/final.odb", "layout/final.v", "report.json"]


def fail(text):
    print("clock tree: FAIL, " + text, flush=True)
    sys.exit(1)


def say(text):
    print("clock tree: " + text, flush=True)


def run_session(command, environment, log, expected):
    with open(log, "w") as stream:
        code = subprocess.call(command, env=dict(os.environ, **environment), stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        lines = stream.read().splitlines()
    failed = [line for line in lines if "FAIL" in line or line.startswith("Error") or "[ERROR" in line]
    if code != 0 or failed or not os.path.exists(expected):
        fail("%s stopped (exit %d): %s, see %s" % (command[0], code, "; ".join(failed[-3:]), log))
    return log


def level_name(row):
    stage, level = row["stage"], int(row["tree_level"])
    prefix = "reg_clk " if row["clock"] == "reg_clk" else ""
    if row["stage"] in ("gate",):
        return "clock gates"
    if row["gated"] == "1":
        prefix = "after the gates, "
    names = {"root": "root buffer", "feed": "trunk feeds", "delay": "trunk delay buffers", "leaf": "leaves",
             "dummy": "dummy loads"}
    if stage == "tree":
        return "%stree level %d" % (prefix, level)
    return prefix + names[stage]


def level_order(row):
    clock = 0 if row["clock"] == "clk" else 1
    gated = int(row["gated"]) if row["stage"] != "gate" else 0
    place = {"root": 0, "feed": 1, "delay": 2, "tree": 3, "leaf": 4, "gate": 5, "dummy": 6}[row["stage"]]
    if gated:
        place += 10
    return (clock, place, int(row["tree_level"]) if row["stage"] == "tree" else 0)


def summarize(rows):
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: (level_order(row), row["cell"])):
        groups.setdefault((level_name(row), row["cell"]), []).append(row)
    lines = []
    for (level, cell), members in groups.items():
        fanouts = [int(row["fanout"]) for row in members]
        lines.append({
            "level": level, "cell": cell, "count": len(members),
            "fanout": "%d / %.1f / %d" % (min(fanouts), sum(fanouts) / len(fanouts), max(fanouts)),
            "sinks": sum(int(row["sinks"]) for row in members),
            "wire_pf": sum(float(row["wire_pf"]) for row in members),
            "length_mm": sum(float(row["length_um"]) for row in members) / 1e3,
            "pin_pf": sum(float(row["pin_pf"]) for row in members),
            "internal": sum(float(row["internal_w"]) for row in members) * 1e3,
            "switching": sum(float(row["switching_w"]) for row in members) * 1e3,
            "leakage": sum(float(row["leakage_w"]) for row in members) * 1e3})
    return lines


def write_rst(path, run, lines, rows, sinks, reference, total):
    columns = ["Level", "Cell", "Drivers", "Fanout (min / mean / max)", "Clock pins", "Wire (pF)", "Wire (mm)",
               "Pins (pF)", "Internal (mW)", "Switching (mW)", "Leakage (uW)"]
    body = []
    for line in lines + [{"level": "total", "cell": "", "count": sum(line["count"] for line in lines),
                          "fanout": "", "sinks": sum(line["sinks"] for line in lines),
                          **{key: sum(line[key] for line in lines) for key in
                             ("wire_pf", "length_mm", "pin_pf", "internal", "switching", "leakage")}}]:
        body.append([line["level"], line["cell"], "%d" % line["count"], line["fanout"], "%d" % line["sinks"],
                     "%.3f" % line["wire_pf"], "%.2f" % line["length_mm"], "%.3f" % line["pin_pf"],
                     "%.4f" % line["internal"], "%.4f" % line["switching"], "%.3f" % (line["leakage"] * 1e3)])
    kinds = collections.Counter()
    for sink in sinks:
        if sink["cell"].startswith("RM_IHPSG13"):
            kinds["SRAM clock pins"] += 1
        elif sink["cell"] == power_split.PARTITION:
            kinds["partition clock pin"] += 1
        elif sink["pin"].startswith("spare_"):
            kinds["spare flops"] += 1
        else:
            kinds["registers"] += 1
    clk_pins = sum(sink["clock"] == "clk" for sink in sinks)
    with open(path, "w") as stream:
        stream.write("Clock tree of edge_eq by level\n==============================\n\n")
        stream.write("The sign-off run in %s gives the top's clock trees %d drivers and %d dummy loads, which reach "
                     "%d clock pins of ``clk`` and %d of ``reg_clk`` (%s). Levels run from the clock port down. Power "
                     "is the power check's, with its activity on the sustained workload at the typical corner. Wire "
                     "capacitance comes from the typical SPEF, and wire length is the routed centerline from the "
                     "database.\n\n" % (run, sum(row["stage"] != "dummy" for row in rows),
                                       sum(row["stage"] == "dummy" for row in rows), clk_pins, len(sinks) - clk_pins,
                                       ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
        stream.write(".. list-table::\n   :header-rows: 1\n\n")
        for cells in [columns] + body:
            stream.write("   * - " + "\n     - ".join(cells) + "\n")
        stream.write("\nThe trees draw %.4f mW in all, and the clock tree kind of tests/power/power_split.py gives "
                     "%.4f mW for the same run (%+.3f%%).\n" % (total, reference, 100 * (total - reference) / reference))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--work", required=True, help="scratch folder for the sessions")
    parser.add_argument("--rst", required=True, help="table to write")
    parser.add_argument("--tsv", required=True, help="one row for each driver")
    arguments = parser.parse_args()
    run = os.path.abspath(arguments.run)
    work = os.path.abspath(arguments.work)
    for name in REQUIRED:
        if not os.path.isfile(os.path.join(run, name)):
            fail("%s has no %s" % (run, name))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Walk the tree, and split the same run by kind
    say("walking the trees of %s, with power_split.tcl's two sessions beside it" % run)
    sessions = {"tree": (["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "clock_tree.tcl")],
                         {"CLOCK_RUN": run, "CLOCK_OUT": os.path.join(work, "tree")},
                         os.path.join(work, "tree.log"), os.path.join(work, "tree", "sinks.tsv"))}
    for stage in power_split.STAGES:
        sessions[stage] = (["sta", "-no_splash", "-exit", os.path.join(HERE, "power_split.tcl")],
                           {"POWER_RUN": run, "POWER_TOP": "edge_eq", "POWER_STAGE": stage,
                            "POWER_OUT": os.path.join(work, stage)},
                           os.path.join(work, stage + ".log"), os.path.join(work, stage, "spare_clock_nets.tsv"))
    with concurrent.futures.ThreadPoolExecutor(len(sessions)) as pool:
        work_items = {pool.submit(run_session, *session): name for name, session in sessions.items()}
        for done in concurrent.futures.as_completed(work_items):
            say("%s session done (%s)" % (work_items[done], done.result()))

    with open(os.path.join(work, "tree", "drivers.tsv")) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    with open(os.path.join(work, "tree", "sinks.tsv")) as stream:
        sinks = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not sinks:
        fail("the walk found no clock tree")

    # Sum the clock tree kind as power_split.py sorts it
    power = power_split.read_table(os.path.join(work, "signoff", "instances.tsv"))
    clocked = power_split.read_table(os.path.join(work, "clocked", "instances.tsv"))
    kind_members = {name for name, row in power.items()
                    if power_split.kind(dict(row, group=clocked[name]["group"])) == "clock tree"}
    reference = sum(power_split.milliwatts(power[name]) for name in kind_members)
    total = sum(float(row[column]) for row in rows for column in ("internal_w", "switching_w", "leakage_w")) * 1e3
    walked = {row["instance"] for row in rows}
    say("walk: %d instances, %.4f mW; power_split clock tree kind: %d instances, %.4f mW"
        % (len(walked), total, len(kind_members), reference))
    if walked != kind_members:
        say("instances only in the walk: %s" % sorted(walked - kind_members)[:10])
        say("instances only in the kind: %s" % sorted(kind_members - walked)[:10])

    # Write the rows and the table
    lines = summarize(rows)
    with open(arguments.tsv, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(list(rows[0].keys()))
        for row in sorted(rows, key=lambda row: (level_order(row), row["cell"], row["instance"])):
            writer.writerow(row.values())
    write_rst(arguments.rst, run, lines, rows, sinks, reference, total)
    for line in lines:
        print("  %-32s %-15s %4d  %-16s %5d %8.3f pF %7.2f mm %8.3f pF %8.4f %8.4f mW"
              % (line["level"], line["cell"], line["count"], line["fanout"], line["sinks"], line["wire_pf"],
                 line["length_mm"], line["pin_pf"], line["internal"], line["switching"]))
    say("wrote %s and %s in %.0f s" % (arguments.rst, arguments.tsv, time.time() - started))

    difference = abs(total - reference) / reference
    if difference > TOLERANCE:
        fail("the trees draw %.4f mW against the clock tree kind's %.4f mW (%.2f%%, at most %.0f%%)"
             % (total, reference, 100 * difference, 100 * TOLERANCE))
    say("PASS, %.4f mW against %.4f mW (%.3f%%)" % (total, reference, 100 * difference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
