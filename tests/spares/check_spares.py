#!/usr/bin/env python3
# Spare cells on the final databases

import argparse
import collections
import csv
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = ["instance", "cell", "cluster", "x", "y", "orientation", "dont_touch"]
USED_HEADER = ["revision", "instance", "cell", "cluster", "term"]
REACH_UM = 150.0
SHOWN = 10

# Flop pins held by tie cells, and the pins held high; every other held pin is tied low
FLOP_TIED = {"D", "SCD", "SCE", "RESET_B"}
TIED_HIGH = {"RESET_B"}


def read_record(path):
    if not os.path.isfile(path):
        raise RuntimeError("missing record " + path)
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise RuntimeError("%s is empty" % path)
        if header != HEADER:
            raise RuntimeError("%s starts with %s, not %s" % (path, header, ",".join(HEADER)))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise RuntimeError("%s line %d has %d fields" % (path, number, len(fields)))
            row = dict(zip(HEADER, fields))
            try:
                row["x"], row["y"] = int(row["x"]), int(row["y"])
            except ValueError:
                raise RuntimeError("%s line %d has no place in database units" % (path, number))
            if row["dont_touch"] not in ("0", "1") or not row["instance"].startswith("spare_") or not row["cluster"]:
                raise RuntimeError("%s line %d cannot be read: %s" % (path, number, ",".join(fields)))
            if row["instance"] in rows:
                raise RuntimeError("%s lists %s twice" % (path, row["instance"]))
            rows[row["instance"]] = row
    if not rows:
        raise RuntimeError("%s lists no spare" % path)
    return rows


def read_used(path, revision):
    # Spares that a metal change lists for one revision, with the cell and cluster that it names
    if not os.path.isfile(path):
        raise RuntimeError("missing change list " + path)
    rows = {}
    revisions = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != USED_HEADER:
            raise RuntimeError("%s starts with %s, not %s" % (path, header, ",".join(USED_HEADER)))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(USED_HEADER) or not all(field.strip() for field in fields):
                raise RuntimeError("%s line %d cannot be read: %s" % (path, number, ",".join(fields)))
            row = dict(zip(USED_HEADER, fields))
            revisions.add(row["revision"])
            if row["revision"] != revision:
                continue
            if row["instance"] in rows:
                raise RuntimeError("%s lists %s twice for %s" % (path, row["instance"], revision))
            rows[row["instance"]] = row
    if not rows:
        raise RuntimeError("%s lists no spare for %s (revisions %s)" % (path, revision, ", ".join(sorted(revisions)) or "none"))
    return rows


def in_use(spare):
    # Whether a change has connected a spare: a loaded output, a held pin off its tie or a diode on a net
    if any(count for _, count in spare["outputs"]) or any(net is not None for _, net in spare["diodes"]):
        return True
    for _, terminal, driver in spare["inputs"]:
        if spare["kind"] == "flop" and terminal not in FLOP_TIED:
            continue
        if driver != ("tie high" if terminal in TIED_HIGH else "tie low"):
            return True
    return False


def read_database(path, record_path):
    if not os.path.isfile(path):
        raise RuntimeError("missing database " + path)
    print("spares: reading %s" % path, flush=True)
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "spare_cells.py"), path,
               record_path, str(REACH_UM)]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = []
    for line in process.stdout:
        output.append(line.rstrip("\n"))
        if line.startswith("spares: "):
            print("      " + line[len("spares: "):].rstrip(), flush=True)
    status = process.wait(timeout=900)
    lines = [line for line in output if line.startswith("SPARES ")]
    if status != 0 or len(lines) != 1:
        raise RuntimeError("cannot read %s (exit %d)\n%s" % (path, status, "\n".join(output[-5:])))
    return json.loads(lines[0][len("SPARES "):])


def microns(value, figures):
    return value / figures["units"]


def judge(level, record, figures, used=None, revision=None):
    faults = []
    found = {spare["name"]: spare for spare in figures["spares"]}
    used = used or {}
    if not found:
        faults.append("the database holds no spare")
    for cell in figures["unknown_cells"]:
        faults.append("the record lists %s, which the library does not have" % cell)

    # Spares that the change list gives: recorded as listed, connected and free of dont_touch
    for name, row in sorted(used.items()):
        spare = found.get(name)
        if name not in record:
            faults.append("the change list gives %s, which the record does not have" % name)
            continue
        if (row["cell"], row["cluster"]) != (record[name]["cell"], record[name]["cluster"]):
            faults.append("the change list gives %s as %s in %s, recorded as %s in %s" % (
                name, row["cell"], row["cluster"], record[name]["cell"], record[name]["cluster"]))
        if spare is None:
            continue
        if not in_use(spare):
            faults.append("%s is listed for %s (%s) but left unused" % (name, revision, row["term"]))
        elif spare["kind"] != "diode" and not any(count for _, count in spare["outputs"]):
            faults.append("%s is listed for %s (%s) but drives no load" % (name, revision, row["term"]))
        if spare["dont_touch"]:
            faults.append("%s is listed for %s and keeps dont_touch" % (name, revision))

    # Recorded spares: cell, place and flags
    for name, row in sorted(record.items()):
        spare = found.get(name)
        if spare is None:
            faults.append("%s is missing" % name)
            continue
        if spare["cell"] != row["cell"]:
            faults.append("%s is %s, recorded as %s" % (name, spare["cell"], row["cell"]))
        if (spare["x"], spare["y"]) != (row["x"], row["y"]):
            faults.append("%s moved from (%.2f, %.2f) to (%.2f, %.2f) um" % (
                name, microns(row["x"], figures), microns(row["y"], figures),
                microns(spare["x"], figures), microns(spare["y"], figures)))
        if spare["orientation"] != row["orientation"]:
            faults.append("%s turned from %s to %s" % (name, row["orientation"], spare["orientation"]))
        if spare["status"] != "FIRM":
            faults.append("%s is %s, not FIRM" % (name, spare["status"]))
        if row["dont_touch"] == "1" and not spare["dont_touch"] and name not in used:
            faults.append("%s lost dont_touch" % name)
        if row["dont_touch"] == "0" and spare["kind"] != "flop":
            faults.append("%s is recorded without dont_touch" % name)

    # Spares that the record does not list
    for name in sorted(set(found) - set(record)):
        faults.append("%s is not in the record" % name)

    # Connections of every spare that the change list does not give
    for name, spare in sorted(found.items()):
        if name in used:
            continue
        if revision and in_use(spare):
            faults.append("%s is in use, but the change list does not give it for %s" % (name, revision))
        for pin, count in spare["outputs"]:
            if count:
                faults.append("%s drives %d load%s" % (pin, count, "s" * (count > 1)))
        for pin, net in spare["diodes"]:
            if net is not None:
                faults.append("%s is connected to %s" % (pin, net))
        for pin, terminal, driver in spare["inputs"]:
            if spare["kind"] == "flop" and terminal not in FLOP_TIED:
                continue
            wanted = "tie high" if terminal in TIED_HIGH else "tie low"
            if driver.startswith("tie ") and driver != wanted:
                faults.append("%s is tied %s, not %s" % (pin, driver[4:], wanted[4:]))
            elif driver != wanted:
                faults.append("%s is driven by %s, not a tie cell" % (pin, driver))

    # Clock pins of every spare flop
    for name, spare in sorted(found.items()):
        for pin, driver, root in spare["clocks"]:
            if not (driver.startswith("port ") or (driver.startswith("cell ") and "(sg13g2_buf_" in driver)):
                faults.append("%s is driven by %s, not a clock buffer or port" % (pin, driver))
            elif not root.startswith("port "):
                faults.append("%s traces to %s, not a clock port" % (pin, root))
        if spare["kind"] == "flop" and not spare["clocks"]:
            faults.append("%s has no clock pin" % name)

    # Reach of the clusters
    for cell, master, distance, cluster in figures["beyond"]:
        faults.append("%s (%s) lies %.1f um from the nearest cluster %s" % (cell, master, distance, cluster))
    for cell in figures["unplaced"]:
        faults.append("%s is not placed" % cell)
    unlisted = figures["beyond_count"] - len(figures["beyond"]) + figures["unplaced_count"] - len(figures["unplaced"])
    count = len(faults) + unlisted

    # Report the level
    kinds = collections.Counter(spare["cell"] for spare in found.values())
    clusters = {row["cluster"] for row in record.values()}
    area = sum(spare["area"] for spare in found.values())
    farthest = figures["farthest"]
    print("spares: %s, %d spares in %d clusters, %.1f um2" % (level, len(found), len(clusters), area))
    for cell, number in sorted(kinds.items()):
        print("      %-20s %5d" % (cell, number))
    if revision:
        print("      %d listed for %s:" % (len(used), revision))
        for name, row in sorted(used.items()):
            state = "in use" if name in found and in_use(found[name]) else "unused"
            print("        %-22s %-18s %-10s %-6s %s" % (name, row["cell"], row["cluster"], state, row["term"]))
    print("      farthest of %d standard cells: %s at %.1f um of %.0f (x + y) from cluster %s" % (
        figures["cells"], farthest["cell"], farthest["distance"], REACH_UM, farthest["cluster"]))
    if figures["beyond_count"]:
        print("      %d cell%s beyond the reach" % (figures["beyond_count"], "s" * (figures["beyond_count"] > 1)))
    for fault in faults[:SHOWN]:
        print("      " + fault)
    if count > SHOWN:
        print("      and %d more" % (count - SHOWN))
    print("%s  %s: %d faults" % ("PASS" if not count else "FAIL", level, count))
    return not count


parser = argparse.ArgumentParser(description="Spare cells on the final databases")
parser.add_argument("--level", action="append", nargs=3, required=True, metavar=("LEVEL", "DATABASE", "RECORD"),
                    help="level, its final database and the spare record of its placement")
parser.add_argument("--used", metavar="FILE", help="change list of the spares that a metal change put to use")
parser.add_argument("--revision", help="revision whose rows of the change list apply")
args = parser.parse_args()
if bool(args.used) != bool(args.revision):
    parser.error("--used and --revision go together")
if args.used and len(args.level) != 1:
    parser.error("--used judges one level, so give one --level")

failed = []
for level, database, record_path in args.level:
    try:
        print("spares: %s, record %s" % (level, record_path), flush=True)
        record = read_record(record_path)
        print("      %d spares in the record" % len(record), flush=True)
        used = None
        if args.used:
            used = read_used(args.used, args.revision)
            print("      %d spares listed for %s in %s" % (len(used), args.revision, args.used), flush=True)
        ok = judge(level, record, read_database(os.path.abspath(database), os.path.abspath(record_path)), used,
                   args.revision)
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print("FAIL  %s could not be measured: %s" % (level, error))
        ok = False
    if not ok:
        failed.append(level)

if failed:
    print("spares: FAIL (%s)" % ", ".join(failed))
    sys.exit(1)
print("spares: PASS")
