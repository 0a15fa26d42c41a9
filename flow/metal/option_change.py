# Metal option of the design version

import os
import sys

import odb

held_layers = set(os.environ["METAL_HELD_LAYERS"].split())
option = os.environ["METAL_OPTION"]
out_prefix = os.environ["METAL_OUT"]
instance = os.environ["METAL_OPTION_INSTANCE"]
tie_cells = {"high": os.environ["TIE_HIGH_CELL"], "low": os.environ["TIE_LOW_CELL"]}
if option not in tie_cells:
    sys.exit("option: FAIL unknown option %s, neither high nor low" % option)

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["METAL_BASE_DB"])
block = db.getChip().getBlock()
print("option: %s on %s" % (option, os.environ["METAL_BASE_DB"]))


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    sys.exit("option: FAIL %s has no output" % inst.getName())


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers.add(via.getName())
            layers |= {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}


# Find the option's two tie cells
cells = {}
for inst in block.getInsts():
    for side, master in tie_cells.items():
        if instance in inst.getName() and inst.getMaster().getName() == master:
            if side in cells:
                sys.exit("option: FAIL two %s cells under %s" % (master, instance))
            cells[side] = inst
if len(cells) != 2:
    sys.exit("option: FAIL %d tie cells under %s, not 2" % (len(cells), instance))
for side, inst in cells.items():
    if not inst.isDoNotTouch() or inst.getPlacementStatus() != "FIRM":
        sys.exit("option: FAIL %s is not dont_touch and fixed" % inst.getName())
    print("option: tie-%s cell %s" % (side, inst.getName()))

# Find the pins that read the option today
nets = {}
for side, inst in cells.items():
    iterm = output_iterm(inst)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_option")
        iterm.connect(net)
    nets[side] = net
target = option
source = "low" if option == "high" else "high"
readers = [iterm for iterm in nets[source].getITerms() if iterm.isInputSignal()]
if not readers:
    sys.exit("option: FAIL no pin reads the tie-%s cell, so the option is already %s" % (source, option))
if any(iterm.isInputSignal() for iterm in nets[target].getITerms()):
    sys.exit("option: FAIL the tie-%s cell already has loads" % target)

# Keep the change below Via2
for net in nets.values():
    layers = wire_layers(net)
    print("option: %s routed on %s" % (net.getName(), " ".join(sorted(layers)) or "nothing"))
    if layers & held_layers:
        sys.exit("option: FAIL %s has wires on held layers %s" % (net.getName(), " ".join(sorted(layers & held_layers))))

# Remove the blockage that kept Metal2 up to the tie-high cell free
# It is routing data alone and no mask shape, and it lies over the tie-high cell, between the reading pins and the
# top of the cell.
high_box = cells["high"].getBBox()
pin_boxes = [iterm.getBBox() for iterm in readers]
low_y = min(box.yMin() for box in pin_boxes)
removed = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal2":
        continue
    if box.xMax() > high_box.xMin() and box.xMin() < high_box.xMax() and box.yMin() >= low_y and \
       box.yMax() <= high_box.yMax():
        print("option: removing the Metal2 blockage (%.2f, %.2f) to (%.2f, %.2f) um" % (
            box.xMin() / 1000.0, box.yMin() / 1000.0, box.xMax() / 1000.0, box.yMax() / 1000.0))
        odb.dbObstruction.destroy(obstruction)
        removed += 1
if removed != 1:
    sys.exit("option: FAIL %d Metal2 blockages between the reading pins and the tie-high cell, not 1" % removed)

# Move each reading pin to the other cell
target_box = cells[target].getBBox()
for iterm in readers:
    box = iterm.getInst().getBBox()
    reach = (abs(box.xMin() - target_box.xMin()) + abs(box.yMin() - target_box.yMin())) / 1000.0
    iterm.disconnect()
    iterm.connect(nets[target])
    print("option: %s/%s moves from %s to %s, %.1f um from the cell" %
          (iterm.getInst().getName(), iterm.getMTerm().getName(), nets[source].getName(), nets[target].getName(), reach))

# Remove the wire of the net that lost its loads
# The router leaves a net of one pin alone, so its old wire would stay in the patched database and short the new one.
if nets[source].getWire() is not None:
    odb.dbWire.destroy(nets[source].getWire())
    print("option: wire of %s removed, which now drives no pin" % nets[source].getName())

# Results
with open(out_prefix + "_nets.txt", "w") as handle:
    handle.write("".join(net.getName() + "\n" for net in sorted(nets.values(), key=lambda net: net.getName())))
odb.write_db(db, out_prefix + ".odb")
odb.write_def(block, out_prefix + ".def")
print("option: %d pins moved to the tie-%s cell" % (len(readers), target))
print("option: PASS")
