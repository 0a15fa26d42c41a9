# Spare cells of one database

import csv
import json
import sys

import odb

path, record_path, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None or db.getChip() is None:
    print("spares: cannot read " + path)
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
SUPPLY = {"POWER", "GROUND"}
SHOWN = 10


def microns(value):
    return value / units


def pin_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def kind(master):
    if master.getType() == "CORE_ANTENNACELL":
        return "diode"
    if master.isSequential():
        return "flop"
    return "gate"


def loads(iterm):
    net = iterm.getNet()
    if net is None:
        return 0
    count = sum(1 for other in net.getITerms() if other != iterm and other.getIoType() in ("INPUT", "INOUT"))
    return count + len(list(net.getBTerms()))


def driver(net):
    # Driver of a net as a short text: tie low, tie high, port NAME, cell NAME (MASTER), none or several
    if net is None:
        return "no net"
    drivers = ["port " + bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getIoType() == "INOUT":
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_tielo"):
                drivers.append("tie low")
            elif master.startswith("sg13g2_tiehi"):
                drivers.append("tie high")
            else:
                drivers.append("cell %s (%s)" % (iterm.getInst().getName(), master))
    if not drivers:
        return "none"
    return drivers[0] if len(drivers) == 1 else "several: " + ", ".join(drivers)


def clock_root(net):
    # Port behind a clock pin through the tree's buffers, or the cell where the trace stops
    steps = 0
    while net is not None and steps < 100:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port " + bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "%d drivers on %s" % (len(drivers), net.getName())
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return "cell %s (%s)" % (inst.getName(), inst.getMaster().getName())
        net = inst.findITerm("A").getNet()
        steps += 1
    return "no net" if net is None else "a loop"


def size(master, orientation):
    width, height = microns(master.getWidth()), microns(master.getHeight())
    return (height, width) if orientation in ("R90", "R270", "MXR90", "MYR90") else (width, height)


# Spares in the database
print("spares: %s read, %d instances" % (block.getName(), len(list(block.getInsts()))), flush=True)
spares = []
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    master = inst.getMaster()
    x, y = inst.getLocation()
    entry = {"name": inst.getName(), "cell": master.getName(), "kind": kind(master), "x": x, "y": y,
             "orientation": inst.getOrient(), "status": inst.getPlacementStatus(), "dont_touch": inst.isDoNotTouch(),
             "area": microns(master.getWidth()) * microns(master.getHeight()),
             "outputs": [], "inputs": [], "clocks": [], "diodes": []}
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        if iterm.isOutputSignal():
            entry["outputs"].append([pin_name(iterm), loads(iterm)])
        elif entry["kind"] == "diode":
            net = iterm.getNet()
            entry["diodes"].append([pin_name(iterm), net.getName() if net else None])
        elif iterm.getSigType() == "CLOCK":
            entry["clocks"].append([pin_name(iterm), driver(iterm.getNet()), clock_root(iterm.getNet())])
        else:
            entry["inputs"].append([pin_name(iterm), iterm.getMTerm().getName(), driver(iterm.getNet())])
    spares.append(entry)
print("spares: %d spares in the database" % len(spares), flush=True)

# Cluster centres from the record
clusters = {}
unknown = []
with open(record_path, newline="") as handle:
    for row in csv.DictReader(handle):
        master = db.findMaster(row["cell"])
        if master is None:
            unknown.append(row["cell"])
            continue
        width, height = size(master, row["orientation"])
        centre = (microns(int(row["x"])) + width / 2, microns(int(row["y"])) + height / 2)
        clusters.setdefault(row["cluster"], []).append(centre)
centres = {name: (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
           for name, points in clusters.items()}

# Distance of every standard cell to its nearest cluster
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]
print("spares: measuring %d standard cells against %d cluster centres" % (len(cells), len(centres)), flush=True)
points = list(centres.items())
farthest = {"cell": None, "distance": 0.0, "cluster": None}
beyond = []
unplaced = []
for inst in cells:
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    if not points:
        break
    box = inst.getBBox()
    x, y = microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2
    distance, cluster = min((abs(x - centre[0]) + abs(y - centre[1]), name) for name, centre in points)
    if distance > farthest["distance"]:
        farthest = {"cell": inst.getName(), "distance": distance, "cluster": cluster}
    if distance > reach:
        beyond.append([inst.getName(), inst.getMaster().getName(), distance, cluster])
beyond.sort(key=lambda item: -item[2])

print("SPARES " + json.dumps({"path": path, "design": block.getName(), "units": units, "spares": spares,
                              "centres": centres, "unknown_cells": unknown, "cells": len(cells),
                              "unplaced": unplaced[:SHOWN], "unplaced_count": len(unplaced),
                              "farthest": farthest, "beyond": beyond[:SHOWN], "beyond_count": len(beyond)}))
