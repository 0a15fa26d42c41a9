# Routing of the changed nets with every other net held

import os
import sys

import odb
import openroad

changed = set(open(os.environ["METAL_NETS"]).read().split())
released_file = os.environ["METAL_RELEASED"]
released = open(released_file).read().split() if os.path.exists(released_file) else []
changed |= set(released)
top_layer = os.environ.get("METAL_TOP_LAYER", "Metal3")
bottom_layer = os.environ.get("METAL_BOTTOM_LAYER", "Metal2")
report_dir = os.environ["METAL_REPORTS"]
os.makedirs(report_dir, exist_ok=True)

# Scratch session from the patched DEF
# The detailed router rips up neighbouring wires of the nets that it routes, so every other net becomes special
# wiring here, which it only avoids. The routes of the changed nets are then copied into the patched database.
tech = openroad.Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.environ["METAL_PATCHED_DEF"])
block = design.getBlock()
print("route: %d changed nets of %d" % (len(changed), len(block.getNets())))

# Hold every other net as special wiring
held = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print("route: %d nets held as special wiring" % held)

# Clear the changed nets, released neighbours included
for name in changed:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

# Route the changed nets on the lower layers
# A route that can only end against a held neighbour releases that neighbour, provided that it has no wire on a
# held layer. The run then stops, and the next run routes the released nets with the changed ones.
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit("route: FAIL, changed nets missing from the DEF: %s" % " ".join(sorted(missing)))
base = odb.dbDatabase.create()
odb.read_db(base, os.environ["METAL_PATCHED_ODB"])
base_block = base.getChip().getBlock()
held_layers = set(os.environ.get("METAL_HELD_LAYERS", "Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2").split())
failures = []


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers |= {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}
            else:
                layers.add(shape.getTechLayer().getName())
    return layers


# Released neighbours must have no wire on a held layer
for name in released:
    layers = wire_layers(base_block.findNet(name))
    print("route: released %s, routed in the base on %s" % (name, " ".join(sorted(layers))))
    if layers & held_layers:
        sys.exit("route: FAIL released %s has wires on %s" % (name, " ".join(sorted(layers & held_layers))))
design.evalTclString("set_routing_layers -signal %s-%s" % (bottom_layer, top_layer))
design.evalTclString("global_route -allow_congestion")
design.evalTclString("detailed_route -droute_end_iter %s -output_drc %s/route_drc.rpt -verbose 1" %
                     (os.environ.get("METAL_ROUTE_ITERATIONS", "64"), report_dir))
design.evalTclString("check_antennas -report_file %s/antennas.rpt" % report_dir)
neighbours = set()
violations = 0
with open("%s/route_drc.rpt" % report_dir) as handle:
    for line in handle:
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            neighbours |= {source[4:] for source in line.split()[1:] if source.startswith("net:")} - changed
print("route: %d routing violations, %d held neighbours in them" % (violations, len(neighbours)))
if neighbours:
    releasable = []
    for name in sorted(neighbours):
        layers = wire_layers(base_block.findNet(name))
        if layers & held_layers:
            print("route: FAIL held neighbour %s has wires on %s" % (name, " ".join(sorted(layers & held_layers))))
            sys.exit(1)
        releasable.append(name)
        print("route: releasing %s, routed today on %s" % (name, " ".join(sorted(layers))))
    with open(released_file, "a") as handle:
        handle.write("".join(name + "\n" for name in releasable))
    print("route: RELEASE, route again with %d more nets" % len(releasable))
    sys.exit(3)

# Lengths by layer, and vias by name
routes = {}
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if sum(1 for iterm in net.getITerms()) + len(net.getBTerms()) > 1:
            failures.append("%s has no route" % name)
        continue
    lengths = {}
    vias = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias[via.getName()] = vias.get(via.getName(), 0) + 1
            layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() else \
                via.getBottomLayer().getName()
    routes[name] = (lengths, vias)
    print("route: %-44s %8.1f um %s %s" % (name, sum(lengths.values()) / 1000.0,
                                         " ".join("%s %.1f" % (key, value / 1000.0) for key, value in sorted(lengths.items())),
                                         " ".join("%s x%d" % item for item in sorted(vias.items()))))
layers_used = sorted({layer for lengths, vias in routes.values() for layer in lengths})
print("route: layers used %s" % " ".join(layers_used))
print("route: %d held neighbours released: %s" % (len(released), " ".join(released)))
if violations:
    failures.append("%d routing violations" % violations)

# Copy the routes into the patched database
# The routes travel as DEF text, since the decoder's Python binding cannot return a patch's rectangle.
scratch_def = "%s/routed.def" % report_dir
odb.write_def(block, scratch_def)
statements = {}
with open(scratch_def) as handle:
    in_nets = False
    current = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                statements[current] = [text]
            elif current is not None:
                statements[current].append(text)
target = base
target_block = base_block
target_tech = base.getTech()
for name in sorted(routes):
    tokens = " ".join(statements[name]).replace("(", " ( ").replace(")", " ) ").split()
    if "ROUTED" not in tokens:
        failures.append("%s has no ROUTED statement in %s" % (name, scratch_def))
        continue
    tokens = tokens[tokens.index("ROUTED") + 1:]
    net = target_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    x = y = None
    layer = None
    new_path = True
    while index < len(tokens) and tokens[index] not in (";", "+"):
        token = tokens[index]
        if token == "NEW":
            new_path = True
            index += 1
        elif new_path:
            layer = target_tech.findLayer(token)
            encoder.newPath(layer, "ROUTED")
            new_path = False
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) > 2:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = end + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            encoder.addRect(*values)
            index += 7
        elif token == "MASK":
            index += 2
        else:
            via = target_tech.findVia(token)
            if via is None:
                failures.append("%s uses via %s, which the technology does not define" % (name, token))
                break
            encoder.addTechVia(via)
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            index += 1
    encoder.end()
print("route: %d routes copied" % len(routes))

if failures:
    for failure in failures:
        print("route: FAIL " + failure)
    sys.exit("route: FAIL")
odb.write_db(target, os.environ["METAL_OUT_ODB"])
print("route: PASS")
