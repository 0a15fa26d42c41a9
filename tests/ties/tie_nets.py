# Tie nets of one database

import json
import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None or db.getChip() is None:
    print("ties: cannot read " + path)
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
SUPPLY = {"POWER", "GROUND"}


def microns(value):
    return value / units


def centre(iterm):
    box = iterm.getBBox()
    return (microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2)


def is_tie(master):
    return master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW") or master.getName().startswith(("sg13g2_tiehi", "sg13g2_tielo"))


def polarity(master):
    return "high" if master.getType() == "CORE_TIEHIGH" or "tiehi" in master.getName() else "low"


def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY and mterm.getIoType() == direction]


def output_loads(inst):
    # Input pins and ports on the nets of a cell's outputs
    count = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        count += sum(1 for other in net.getITerms() if other != iterm and other.getIoType() in ("INPUT", "INOUT"))
        count += len(list(net.getBTerms()))
    return count


def pass_through(inst):
    # A one-input, one-output cell hands the constant on only where its output has a load
    # An unused spare inverter or buffer has its output open, so it ends the tie net like any other gate.
    master = inst.getMaster()
    single = len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1
    return not master.isBlock() and single and output_loads(inst) > 0


def macro_edge(inst, point):
    box = inst.getBBox()
    x, y = point
    gaps = {"south": y - microns(box.yMin()), "north": microns(box.yMax()) - y,
            "west": x - microns(box.xMin()), "east": microns(box.xMax()) - x}
    return min(gaps, key=gaps.get)


# Each tie cell with its loads
ties = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_tie(master):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    x, y = inst.getLocation()
    record = {"name": inst.getName(), "master": master.getName(), "polarity": polarity(master),
              "placed": inst.isPlaced(), "place": [x, y, inst.getOrient()],
              "loads": [], "other_drivers": [], "pass_through": [], "macros": []}
    ties.append(record)
    if len(outputs) != 1 or outputs[0].getNet() is None:
        continue
    net = outputs[0].getNet()
    origin = centre(outputs[0])
    record["net"] = net.getName()
    for iterm in net.getITerms():
        if iterm == outputs[0]:
            continue
        load = iterm.getInst()
        name = load.getName() + "/" + iterm.getMTerm().getName()
        if iterm.isOutputSignal() or iterm.getIoType() == "INOUT":
            record["other_drivers"].append(name)
            continue
        point = centre(iterm)
        model = iterm.getMTerm().getDefaultAntennaModel()
        gates = model.getGateArea() if model else []
        record["loads"].append({"pin": name, "distance": abs(point[0] - origin[0]) + abs(point[1] - origin[1]),
                                "gate_um2": gates[0][0] if gates else None})
        if load.getMaster().isBlock():
            record["macros"].append([load.getName(), macro_edge(load, point)])
        elif pass_through(load):
            record["pass_through"].append([name, output_loads(load)])
    for bterm in net.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            record["other_drivers"].append("port " + bterm.getName())
            continue
        box = bterm.getBBox()
        point = (microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2)
        record["loads"].append({"pin": "port " + bterm.getName(),
                                "distance": abs(point[0] - origin[0]) + abs(point[1] - origin[1])})

# Signal inputs held by a supply net or by no driver at all
supply_inputs = []
undriven = []
for net in block.getNets():
    iterms = list(net.getITerms())
    if net.getSigType() in SUPPLY:
        for iterm in iterms:
            if iterm.isInputSignal():
                supply_inputs.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
        continue
    drivers = [iterm for iterm in iterms if iterm.isOutputSignal() or iterm.getIoType() == "INOUT"]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if not drivers:
        undriven += [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in iterms if iterm.isInputSignal()]

print("TIES " + json.dumps({"path": path, "design": block.getName(), "ties": ties,
                            "supply_inputs": supply_inputs, "undriven": undriven}))
