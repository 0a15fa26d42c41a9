#!/usr/bin/env python3
# Antenna ratios across the partition's edge

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a driver that only a higher metal joins as a diode for the layers below, and sign-off judges
# each level alone, so a net that crosses the partition's edge is judged whole by neither. This copy of the deck
# counts a diode on a layer only where that layer or one below already joins it.
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]

# The rule allows 200. Ratios up to 220 may stand, as the sign-off tool's notes for this deck say.
RULE_LIMIT = 200.0


def strict_deck(kit_deck, out):
    deck_dir = os.path.dirname(kit_deck)
    hits = [0] * len(SUBSTITUTIONS)
    lines = []
    with open(kit_deck) as handle:
        for line in handle:
            for index, (pattern, replacement) in enumerate(SUBSTITUTIONS):
                line, count = re.subn(pattern, replacement, line, count=1)
                hits[index] += count
            line, count = re.subn(r"^ *script_dir = .*", "script_dir = '%s'" % deck_dir, line)
            hits.append(count)
            lines.append(line)
    missing = [SUBSTITUTIONS[index][0] for index in range(len(SUBSTITUTIONS)) if hits[index] == 0]
    if missing or sum(hits[len(SUBSTITUTIONS):]) == 0:
        sys.exit("antenna: the kit's deck %s no longer has the lines that the strict copy changes: %s"
                 % (kit_deck, ", ".join(missing) or "script_dir"))
    with open(out, "w") as handle:
        handle.writelines(lines)


def gate_ratios(report):
    # Each marker's gate and ratio; a report that is not a whole report database, or a marker without a ratio, stops
    # the check, because the deck writes markers for gates over its rule only and an empty list must mean that.
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit("antenna: FAIL, unreadable report %s (%s)" % (report, error))
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit("antenna: FAIL, %s holds no marker list" % report)
    with open(report) as handle:
        text = handle.read()
    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    if len(items) != len(root.find("items")):
        sys.exit("antenna: FAIL, %d of %d markers in %s can be read" % (len(items), len(root.find("items")), report))
    gates = {}
    for item in items:
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        polygon = re.search(r"polygon: \(([^)]*)\)", item)
        if not category or not polygon:
            sys.exit("antenna: FAIL, unreadable marker in %s" % report)
        points = [tuple(float(value) for value in point.split(",")) for point in polygon.group(1).split(";")]
        corner = (min(x for x, _ in points), min(y for _, y in points))
        values = dict((name, float(value)) for name, value in re.findall(r"\[#(\w+)\] float: ([-+\d.eE]+)", item))
        if not values:
            sys.exit("antenna: FAIL, the %s marker at (%.2f, %.2f) um carries no ratio" % (category.group(1), *corner))
        sums = [value for name, value in values.items() if name.startswith("sum")]
        ratio = max(sums) if sums else max(values.values())
        if ratio > gates.get(corner, ("", 0.0))[1]:
            gates[corner] = (category.group(1), ratio)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge this report of the strict deck instead of running it")
    args = parser.parse_args()
    if not args.gds and not args.report:
        parser.error("give --gds, or --report to judge a report already written")

    if args.report:
        report = args.report
        if not os.path.isfile(report):
            sys.exit("antenna: FAIL, no report %s" % report)
        print("antenna: judging the report %s" % report, flush=True)
    else:
        # Write the strict copy of the kit's deck
        kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        os.makedirs(args.work, exist_ok=True)
        deck = os.path.join(args.work, "strict_antenna.drc")
        strict_deck(kit_deck, deck)
        print("antenna: strict copy of %s in %s" % (os.path.basename(kit_deck), deck), flush=True)

        # Run it on the merged GDS
        if not os.path.isfile(args.gds):
            sys.exit("antenna: FAIL, no GDS %s" % args.gds)
        report = os.path.join(args.work, "antenna.lyrdb")
        log = os.path.join(args.work, "antenna.log")
        if os.path.exists(report):
            os.remove(report)
        start = time.time()
        print("antenna: running on %s, %d threads" % (args.gds, args.threads), flush=True)
        with open(log, "w") as handle:
            status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds),
                                      "-rd", "topcell=" + args.top, "-rd", "report=" + os.path.abspath(report),
                                      "-rd", "threads=%d" % args.threads], stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.isfile(report):
            sys.exit("antenna: FAIL, the deck stopped (status %d) without a report, see %s" % (status, log))
        print("antenna: deck ran in %.0f s" % (time.time() - start), flush=True)

    # Report every gate over the rule, and fail on any over the limit
    gates = gate_ratios(report)
    categories = collections.Counter(category for category, _ in gates.values())
    print("antenna: %d gate%s in the deck's report%s" % (len(gates), "s" * (len(gates) != 1),
                                                          "".join(", %d %s" % (count, name) for name, count in sorted(categories.items()))))
    over = 0
    for (x, y), (category, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        if ratio <= RULE_LIMIT:
            continue
        over += ratio > args.limit
        print("antenna: %-6s ratio %6.1f  %-16s gate at (%.2f, %.2f) um"
              % ("over" if ratio > args.limit else "stands", ratio, category, x, y))
    if over:
        worst = max(ratio for _, ratio in gates.values())
        print("antenna: FAIL, %d gate polygons over %.0f, worst ratio %.1f" % (over, args.limit, worst))
        sys.exit(1)
    above = [ratio for _, ratio in gates.values() if ratio > RULE_LIMIT]
    if above:
        print("antenna: PASS, %d gate%s over %.0f, worst ratio %.1f, at most %.0f" % (
            len(above), "s" * (len(above) != 1), RULE_LIMIT, max(above), args.limit))
    else:
        print("antenna: PASS, no gate over %.0f in the deck's report" % RULE_LIMIT)


if __name__ == "__main__":
    main()
