#!/usr/bin/env python3
# Tie rule on the final databases

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# The tie rule of the specification
# A tie cell drives at most the library's default max fanout, and each load lies within the reach at which the tie
# net's whole wire, charged to its smallest gate, stays under the antenna ratio. The reach holds for held gates of at
# least GATE_UM2, as the library or the flow's SRAM antenna model gives them.
FANOUT = 8
REACH_UM = 100.0
GATE_UM2 = 0.10
SHOWN = 10


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError("missing database " + path)
    print("ties: reading %s" % path, flush=True)
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "tie_nets.py"),
                             path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.startswith("TIES ")]
    if result.returncode != 0 or len(lines) != 1:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise RuntimeError("cannot read %s (exit %d)\n%s" % (path, result.returncode, tail))
    return json.loads(lines[0][len("TIES "):])


def judge(level, figures, base=None, option=None):
    faults = []
    ties = figures["ties"]
    if not ties:
        faults.append("no tie cell")

    # The metal option's two tie cells
    # The revision's metal connects the option's reading pins to one of them, and the other stays without a load.
    spare_option = None
    if option is not None:
        cells = [tie for tie in ties if option in tie["name"]]
        loaded = [tie for tie in cells if tie["loads"]]
        if len(cells) != 2 or {tie["master"] for tie in cells} != {"sg13g2_tiehi", "sg13g2_tielo"}:
            faults.append("the metal option %s has %d tie cells, not one of each polarity" % (option, len(cells)))
        elif len(loaded) != 1:
            faults.append("the metal option %s drives from %d of its tie cells, not one" % (option, len(loaded)))
        else:
            spare_option = [tie for tie in cells if not tie["loads"]][0]["name"]
            print("ties: %s, metal option %s reads %s, %s stays without a load" % (
                level, option, loaded[0]["master"], spare_option))

    # Tie cells of the base revision, where this one was made from it by a metal-only change
    # Such a change cannot remove a tie cell whose last load it took, so that cell may stay without a load, exactly
    # as the base revision has it.
    kept = {}
    if base is not None:
        kept = {tie["name"]: (tie["master"], tie["place"]) for tie in base["ties"] if tie["placed"]}
    left = []

    # Each tie net on its own
    for tie in ties:
        name = tie["name"]
        loads = tie["loads"]
        if not tie["placed"]:
            faults.append("%s is not placed" % name)
        if not loads and kept.get(name) == (tie["master"], tie["place"]) and tie["placed"]:
            left.append(name)
        elif not loads and name == spare_option:
            pass
        elif not loads:
            faults.append("%s drives nothing" % name)
        if len(loads) > FANOUT:
            faults.append("%s drives %d pins, more than %d" % (name, len(loads), FANOUT))
        for load in loads:
            if load["distance"] > REACH_UM:
                faults.append("%s reaches %s at %.1f um, more than %.0f" % (name, load["pin"], load["distance"], REACH_UM))
            if load["pin"].startswith("port "):
                continue
            if load.get("gate_um2") is None:
                faults.append("%s holds %s, whose gate area the library does not give" % (name, load["pin"]))
            elif load["gate_um2"] < GATE_UM2 - 1e-6:
                faults.append("%s holds %s, a gate of %.4f um2 below the %.5f that the reach allows for" % (
                    name, load["pin"], load["gate_um2"], GATE_UM2))
        for driver in tie["other_drivers"]:
            faults.append("%s shares its net with the driver %s" % (name, driver))
        for pin, count in tie["pass_through"]:
            faults.append("%s holds %s, which hands the constant on to %d load%s" % (name, pin, count, "s" * (count > 1)))
        macros = {tuple(entry) for entry in tie["macros"]}
        if len(macros) > 1 or (macros and len(tie["macros"]) != len(loads)):
            faults.append("%s ties %s beside other loads" % (name, ", ".join(" ".join(entry) for entry in sorted(macros))))

    # Held pins that no tie cell drives
    for pin in figures["supply_inputs"]:
        faults.append("%s is held by a supply net" % pin)
    for pin in figures["undriven"]:
        faults.append("%s has no driver" % pin)

    # Report the level
    loads = sum(len(tie["loads"]) for tie in ties)
    widest = max((len(tie["loads"]) for tie in ties), default=0)
    farthest = max((load["distance"] for tie in ties for load in tie["loads"]), default=0.0)
    macro_pins = sum(len(tie["macros"]) for tie in ties)
    gates = [load["gate_um2"] for tie in ties for load in tie["loads"] if load.get("gate_um2") is not None]
    print("ties: %s, %d tie cells holding %d pins (%d on macros), largest fanout %d of %d, farthest %.1f um of %.0f (x + y), "
          "smallest gate %.4f um2" % (level, len(ties), loads, macro_pins, widest, FANOUT, farthest, REACH_UM,
                                      min(gates, default=0.0)))
    if base is not None:
        print("ties: %s, made from %s by a metal-only change, %d tie cell%s left without a load where the base has %s" % (
            level, base["path"], len(left), "s" * (len(left) != 1), "them" if len(left) != 1 else "it"))
    for fault in faults[:SHOWN]:
        print("      " + fault)
    if len(faults) > SHOWN:
        print("      and %d more" % (len(faults) - SHOWN))
    print("%s  %s: %d faults" % ("PASS" if not faults else "FAIL", level, len(faults)))
    return not faults


parser = argparse.ArgumentParser(description="Tie rule on the final databases")
parser.add_argument("--db", action="append", required=True, metavar="LEVEL=FILE", help="final database of a level")
parser.add_argument("--base", action="append", default=[], metavar="LEVEL=FILE",
                    help="base revision's final database of a level that a metal-only change made")
parser.add_argument("--option", action="append", default=[], metavar="LEVEL=INSTANCE",
                    help="instance of a level's metal option, whose unused tie cell may stay without a load")
args = parser.parse_args()


def pairs(values, option):
    found = {}
    for pair in values:
        level, _, path = pair.partition("=")
        if not level or not path:
            raise SystemExit("ties: %s takes LEVEL=FILE" % option)
        found[level] = path
    return found


databases = pairs(args.db, "--db")
bases = pairs(args.base, "--base")
options = pairs(args.option, "--option")
for level in list(bases) + list(options):
    if level not in databases:
        raise SystemExit("ties: %s is named by --base or --option, but no --db gives it" % level)

failed = []
for level, path in databases.items():
    try:
        base = read(os.path.abspath(bases[level])) if level in bases else None
        ok = judge(level, read(os.path.abspath(path)), base, options.get(level))
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print("FAIL  %s could not be measured: %s" % (level, error))
        ok = False
    if not ok:
        failed.append(level)

if failed:
    print("ties: FAIL (%s)" % ", ".join(failed))
    sys.exit(1)
print("ties: PASS")
