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

# Find where the old connection reached each reading pin
# The new connection lands on the same via, so the spacing to the reading gate's other pins and their nets stays
# as the truncating revision has it. Routed by the router from above, it landed beside the gate's output wire.
def vias_at(wire):
    found = []
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA and point is not None:
            found.append((decoder.getTechVia(), point[0], point[1]))


def inside(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


old_vias = vias_at(nets[source].getWire())
landings = []
for iterm in readers:
    box = iterm.getBBox()
    on_pin = [via for via in old_vias if via[0].getBottomLayer().getName() == "Metal1" and inside(box, via[1], via[2])]
    if len(on_pin) != 1:
        sys.exit("option: FAIL %d vias of the old connection on %s/%s, not 1" % (
            len(on_pin), iterm.getInst().getName(), iterm.getMTerm().getName()))
    landings.append(on_pin[0])

# Remove the wire of the net that lost its loads
# The router leaves a net of one pin alone, so its old wire would stay in the patched database and short the new one.
if nets[source].getWire() is not None:
    odb.dbWire.destroy(nets[source].getWire())
    print("option: wire of %s removed, which now drives no pin" % nets[source].getName())

# Draw the new connection: up the kept Metal2 column from each landing to the tie-high cell's output
# A via on the output, straight over the landing, joins it, and the router's own check then judges the result.
target_pin = output_iterm(cells[target]).getBBox()
metal1 = db.getTech().findLayer("Metal1")
wire = odb.dbWire.create(nets[target])
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for via, x, y in landings:
    if not target_pin.xMin() <= x <= target_pin.xMax():
        sys.exit("option: FAIL the landing at x %.3f um is not under the tie-%s output (%.3f to %.3f um)" % (
            x / 1000.0, target, target_pin.xMin() / 1000.0, target_pin.xMax() / 1000.0))
    grid = db.getTech().getManufacturingGrid()
    top_y = (target_pin.yMin() + target_pin.yMax()) // 2 // grid * grid
    encoder.newPath(metal1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.addPoint(x, top_y)
    encoder.addTechVia(via)
    print("option: %s drawn from (%.3f, %.3f) to (%.3f, %.3f) um on Metal2, with %s at both ends" % (
        nets[target].getName(), x / 1000.0, y / 1000.0, x / 1000.0, top_y / 1000.0, via.getName()))
encoder.end()

# Results
with open(out_prefix + "_nets.txt", "w") as handle:
    handle.write("".join(net.getName() + "\n" for net in sorted(nets.values(), key=lambda net: net.getName())))
odb.write_db(db, out_prefix + ".odb")
odb.write_def(block, out_prefix + ".def")
print("option: %d pins moved to the tie-%s cell" % (len(readers), target))
print("option: PASS")
