# Metal-only change onto spare cells

import csv
import os
import sys

import odb

MAX_FANOUT = 8
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
HELD_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}

revision = os.environ["METAL_REVISION"]
out_prefix = os.environ["METAL_OUT"]

# Terms of the change
# Sources: "reg:NAME" is the Q output of the RTL register NAME, "d:NAME" the net that drives its D input today,
# "term:NAME" another term's output, "stall" the SOFT_STALL flop's Q and "zero" an input left on its tie-low net.
# A term whose sink names a register takes over that register's D input.
ADDRESS = ["reg:u_reg_port.fwd_addr[%d]" % bit for bit in range(6)]
TERMS = [
    ("address_bits_1_0_zero", "nor2", {"A": ADDRESS[0], "B": ADDRESS[1]}, None),
    ("address_bits_3_2_zero", "nor2", {"A": ADDRESS[2], "B": ADDRESS[3]}, None),
    ("address_bits_5_4_zero", "nor2", {"A": ADDRESS[4], "B": ADDRESS[5]}, None),
    ("address_high_nonzero", "nand2", {"A": "term:address_bits_3_2_zero", "B": "term:address_bits_5_4_zero"}, None),
    ("address_high_zero", "inv", {"A": "term:address_high_nonzero"}, None),
    ("request_open", "mux", {"S": "reg:u_reg_file.fwd_done", "A0": "reg:u_reg_file.u_request_sync.q", "A1": "zero"},
     None),
    ("access_low_address_n", "aoi", {"A1": "term:request_open", "A2": "term:address_high_zero", "B1": "zero"}, None),
    ("read_low_address", "nor2", {"A": "term:access_low_address_n", "B": "reg:u_reg_port.fwd_we"}, None),
    ("write_low_address", "mux", {"S": "term:access_low_address_n", "A0": "reg:u_reg_port.fwd_we", "A1": "zero"},
     None),
    ("read_data_9_n", "aoi", {"A1": "term:read_low_address", "A2": "term:address_bits_1_0_zero",
                              "B1": "d:u_reg_file.fwd_rdata[9]"}, None),
    ("read_data_9", "inv", {"A": "term:read_data_9_n"}, "u_reg_file.fwd_rdata[9]"),
    ("address_bit_0_zero", "inv", {"A": ADDRESS[0]}, None),
    ("status_address_n", "nand2", {"A": ADDRESS[1], "B": "term:address_bit_0_zero"}, None),
    ("status_stall", "mux", {"S": "term:status_address_n", "A0": "stall", "A1": "zero"}, None),
    ("read_data_3_n", "aoi", {"A1": "term:read_low_address", "A2": "term:status_stall",
                              "B1": "d:u_reg_file.fwd_rdata[3]"}, None),
    ("read_data_3", "inv", {"A": "term:read_data_3_n"}, "u_reg_file.fwd_rdata[3]"),
    ("clear_write_n", "nand2", {"A": "term:write_low_address", "B": "reg:u_reg_port.fwd_wdata[3]"}, None),
    ("stall_kept_n", "oai", {"A1": "term:clear_write_n", "A2": "term:status_address_n", "B1": "stall"}, None),
    ("pointer_moved", "xor", {"A": "reg:u_soft_tx.read_pointer[0]", "B": "reg:u_soft_tx.previous_pointer[0]"}, None),
    ("offered_twice_n", "nand2", {"A": "reg:u_soft_tx.previous_valid", "B": "reg:u_soft_tx.soft_valid"}, None),
    ("stall_next", "oai", {"A1": "term:pointer_moved", "A2": "term:offered_twice_n", "B1": "term:stall_kept_n"},
     "stall"),
]

# Design version 0x02 clears ID bit 8 of 1.2's 0x01, and 0x03 keeps it
if revision == "base13":
    TERMS += [
        ("read_data_8_kept_n", "inv", {"A": "d:u_reg_file.fwd_rdata[8]"}, None),
        ("read_data_8", "aoi", {"A1": "term:read_low_address", "A2": "term:address_bits_1_0_zero",
                                "B1": "term:read_data_8_kept_n"}, "u_reg_file.fwd_rdata[8]"),
    ]
elif revision != "eco13":
    sys.exit("map: unknown revision %s" % revision)

failures = []


def fail(message):
    print("map: FAIL " + message)
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


def micron(value):
    return value / 1000.0


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks(net):
    count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    return count + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def held_shapes(net):
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.add(via.getBottomLayer().getName())
            layers.add(via.getTopLayer().getName())
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())
    return layers & HELD_LAYERS


def tree(net):
    # Nets that carry the same signal through buffers, the given one first
    found = [net]
    index = 0
    while index < len(found):
        for iterm in found[index].getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                following = output_iterm(iterm.getInst()).getNet()
                if following is not None and following not in found:
                    found.append(following)
        index += 1
    return found


def root(net):
    # Walk up through buffers to the net that the signal's own cell drives
    while True:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()


def clock_port(net):
    for _ in range(64):
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("A") or inst.findITerm("CLK")
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    return None


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["METAL_BASE_DB"])
block = db.getChip().getBlock()
print("map: %s on %s" % (revision, os.environ["METAL_BASE_DB"]))

instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def register(name):
    found = [inst for plain_name, inst in instances.items()
             if plain_name.startswith(name + "$") and inst.getMaster().isSequential()]
    found += [instances[name]] if name in instances and instances[name].getMaster().isSequential() else []
    if len(found) != 1:
        sys.exit("map: register %s matches %d flops" % (name, len(found)))
    return found[0]


# Spares of the placement record, each still unused
spares = {}
with open(os.environ["METAL_SPARES"]) as handle:
    for row in csv.DictReader(handle):
        inst = instances[row["instance"]]
        kind = row["instance"].rsplit("_", 1)[1]
        kind = "inv" if kind in ("inv1", "inv2") else kind
        spares[row["instance"]] = {"inst": inst, "kind": kind, "cluster": row["cluster"]}
clusters = {}
for name, spare in spares.items():
    location = spare["inst"].getLocation()
    clusters.setdefault(spare["cluster"], []).append(location)
cluster_centre = {cluster: (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                  for cluster, points in clusters.items()}
print("map: %d spares in %d clusters" % (len(spares), len(clusters)))

changed_nets = set()
tapped = []
used = []


def tie_net(net):
    source = driver(net)
    return source is not None and source.getInst().getMaster().getName().startswith(("sg13g2_tielo", "sg13g2_tiehi"))


def connect(iterm, net, reason):
    previous = iterm.getNet()
    if previous is not None:
        changed_nets.add(previous.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())
    print("map:   %s/%s -> %s (%s)" % (plain(iterm.getInst().getName()), iterm.getMTerm().getName(),
                                     plain(net.getName()), reason))


def tap(signal_net, target, reason):
    # Take the signal from the nearest net of its buffer tree that has room for one more load
    candidates = []
    for net in tree(signal_net):
        if sinks(net) >= MAX_FANOUT:
            continue
        held = held_shapes(net)
        reach = min([distance(centre(iterm), centre(target)) for iterm in net.getITerms()] or [1 << 40])
        candidates.append((bool(held), reach, net.getName(), net))
    if not candidates:
        sys.exit("map: every net of %s has %d loads" % (plain(signal_net.getName()), MAX_FANOUT))
    candidates.sort(key=lambda entry: entry[:3])
    held, reach, _, net = candidates[0]
    if held:
        fail("%s carries wires on held layers %s" % (plain(net.getName()), sorted(held_shapes(net))))
    before = sinks(net)
    connect(target, net, reason)
    tapped.append((plain(net.getName()), before, sinks(net), micron(reach)))
    print("map:   tapped %s, fanout %d -> %d" % (plain(net.getName()), before, sinks(net)))


# SOFT_STALL flop: the spare flop on clk nearest to the register file's status logic
status_pins = [register(name.split(":")[1]).findITerm("Q") for name in ADDRESS[:2]]
status_pins += [register(name).findITerm("Q") for name in
                ("u_reg_port.fwd_we", "u_reg_port.fwd_wdata[3]", "u_reg_file.fwd_done", "u_reg_file.u_request_sync.q")]
status_pins.append(register("u_reg_file.fwd_rdata[3]").findITerm("D"))
anchor = (sum(centre(pin)[0] for pin in status_pins) // len(status_pins),
          sum(centre(pin)[1] for pin in status_pins) // len(status_pins))
flops = sorted((distance(cluster_centre[spare["cluster"]], anchor), name) for name, spare in spares.items()
               if spare["kind"] == "flop" and clock_port(spare["inst"].findITerm("CLK").getNet()) == "clk")
flop_name = flops[0][1]
flop = spares[flop_name]["inst"]
spares[flop_name]["used"] = "SOFT_STALL register"
print("map: SOFT_STALL register %s in %s, %.1f um from the status logic" %
      (flop_name, spares[flop_name]["cluster"], micron(flops[0][0])))

stall = block.findNet("rev13_soft_stall") or odb.dbNet.create(block, "rev13_soft_stall")
connect(flop.findITerm("Q"), stall, "SOFT_STALL")

# Reset from the clk domain's synchronized reset, as the register file's own flops
reset_root = root(register("u_reg_file.fwd_done").findITerm("RESET_B").getNet())
print("map: clk reset tree from %s, %d nets" % (plain(reset_root.getName()), len(tree(reset_root))))
tap(reset_root, flop.findITerm("RESET_B"), "synchronized reset")

# Output nets of the terms, then their spares, nearest first to what each connects
term_nets = {}
for name, kind, inputs, sink in TERMS:
    if sink == "stall":
        continue
    term_nets[name] = block.findNet("rev13_" + name) or odb.dbNet.create(block, "rev13_" + name)
term_nets["stall_next"] = None

term_spare = {}
placement_order = [term for term in TERMS if term[3] is not None] + [term for term in TERMS if term[3] is None]
for name, kind, inputs, sink in placement_order:
    points = []
    for source in inputs.values():
        if source.startswith(("reg:", "d:")):
            reg = register(source.split(":")[1])
            points.append(centre(reg.findITerm("Q" if source.startswith("reg:") else "D")))
        elif source.startswith("term:") and source[5:] in term_spare:
            points.append(spares[term_spare[source[5:]]]["inst"].getLocation())
        elif source == "stall":
            points.append(flop.getLocation())
    # A term that loads a register sits beside it
    if sink == "stall":
        points = [flop.getLocation()]
    elif sink is not None:
        points = [centre(register(sink).findITerm("D"))]
    point = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    choices = sorted((distance(spare["inst"].getLocation(), point), spare_name) for spare_name, spare in spares.items()
                     if spare["kind"] == kind and "used" not in spare)
    if not choices:
        sys.exit("map: no free %s for %s" % (kind, name))
    spare_name = choices[0][1]
    spares[spare_name]["used"] = name
    spares[spare_name]["inst"].setDoNotTouch(False)
    term_spare[name] = spare_name
    print("map: %-24s %-5s %s (%s), %.1f um from its pins" %
          (name, kind, spare_name, spares[spare_name]["cluster"], micron(choices[0][0])))

# Old D nets, taken before any register is moved off them
old_d = {}
for name, kind, inputs, sink in TERMS:
    for source in inputs.values():
        if source.startswith("d:"):
            old_d[source[2:]] = register(source[2:]).findITerm("D").getNet()

# Connections of every used spare
for name, kind, inputs, sink in TERMS:
    inst = spares[term_spare[name]]["inst"]
    for pin, source in inputs.items():
        iterm = inst.findITerm(pin)
        if source == "zero":
            if iterm.getNet() is None or not tie_net(iterm.getNet()) or \
                    not driver(iterm.getNet()).getInst().getMaster().getName().startswith("sg13g2_tielo"):
                fail("%s/%s is not on a tie-low net" % (term_spare[name], pin))
            continue
        if source.startswith("reg:"):
            tap(register(source[4:]).findITerm("Q").getNet(), iterm, name)
        elif source.startswith("d:"):
            tap(old_d[source[2:]], iterm, name)
        elif source.startswith("term:"):
            connect(iterm, term_nets[source[5:]], name)
        elif source == "stall":
            connect(iterm, stall, name)
    output = output_iterm(inst)
    if sink == "stall":
        net = block.findNet("rev13_stall_next") or odb.dbNet.create(block, "rev13_stall_next")
        connect(output, net, name)
        connect(flop.findITerm("D"), net, "SOFT_STALL next state")
    else:
        connect(output, term_nets[name], name)
        if sink is not None:
            connect(register(sink).findITerm("D"), term_nets[name], "%s next state" % sink)

# Scan: the chain element nearest to the flop, on its own clock leaf where one is near
def chain_step(net, depth=0):
    # Next chain net after this one, or the number of the scan_out port that it reaches
    for bterm in net.getBTerms():
        if plain(bterm.getName()).startswith("scan_out["):
            return int(plain(bterm.getName())[9:-1])
    for load in net.getITerms():
        pin = load.getMTerm().getName()
        if load.isInputSignal() and pin == "SCD":
            return load.getInst().findITerm("Q").getNet()
        if load.isInputSignal() and pin.startswith("scan_in["):
            return load.getInst().findITerm("scan_out" + pin[7:]).getNet()
    if depth < 4:
        for load in net.getITerms():
            if load.isInputSignal() and is_buffer(load.getInst()):
                found = chain_step(output_iterm(load.getInst()).getNet(), depth + 1)
                if found is not None:
                    return found
    return None


def chain_of(element):
    # Follow the chain from an element through the partition to its scan_out port
    net = element.findITerm("Q").getNet()
    for _ in range(20000):
        net = chain_step(net)
        if net is None or isinstance(net, int):
            return net
    return None


flop_clock = flop.findITerm("CLK").getNet()
elements = []
for inst in block.getInsts():
    if inst is flop or plain(inst.getName()).startswith("spare_") or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    scd = inst.findITerm("SCD")
    if scd is None or scd.getNet() is None or tie_net(scd.getNet()):
        continue
    clock = inst.findITerm("CLK").getNet()
    same_leaf = clock is not None and clock.getId() == flop_clock.getId()
    elements.append((not same_leaf, distance(inst.getLocation(), flop.getLocation()), plain(inst.getName()), inst))
elements.sort(key=lambda entry: entry[:3])
element = None
for _, reach, element_name, candidate in elements[:20]:
    if clock_port(candidate.findITerm("CLK").getNet()) == "clk" and chain_of(candidate) is not None:
        element = candidate
        break
if element is None:
    sys.exit("map: no clk chain element near %s" % flop_name)
chain = chain_of(element)
print("map: scan link before %s on chain %d, %.1f um away" %
      (plain(element.getName()), chain, micron(distance(element.getLocation(), flop.getLocation()))))
tap(element.findITerm("SCD").getNet(), flop.findITerm("SCD"), "scan data from the chain")
connect(element.findITerm("SCD"), stall, "scan data from SOFT_STALL")
tap(element.findITerm("SCE").getNet(), flop.findITerm("SCE"), "scan enable")

used = sorted(name for name, spare in spares.items() if "used" in spare)

# Every changed net is routed again, so none may carry held layers
for name in sorted(changed_nets):
    net = block.findNet(name)
    held = held_shapes(net)
    if held:
        fail("changed net %s carries wires on %s" % (plain(name), sorted(held)))
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    loads = sinks(net)
    if loads > MAX_FANOUT:
        fail("%s has %d loads" % (plain(name), loads))
print("map: %d nets changed, %d tapped, %d spares used" % (len(changed_nets), len(tapped), len(used)))
for name, before, after, reach in tapped:
    print("map: fanout %-40s %d -> %d, %.1f um to the new pin" % (name, before, after, reach))

# Results
with open(out_prefix + "_nets.txt", "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(changed_nets)))
with open(out_prefix + "_change.csv", "w") as handle:
    handle.write("revision,instance,cell,cluster,term\n")
    for name in sorted(used):
        spare = spares[name]
        handle.write("%s,%s,%s,%s,%s\n" % (revision, name, spare["inst"].getMaster().getName(), spare["cluster"],
                                            spare["used"]))
with open(os.environ["METAL_CHAINS"]) as source, open(out_prefix + "_chains.txt", "w") as handle:
    for line in source:
        fields = line.split()
        if fields and fields[0] == str(chain):
            line = "%s %s %d\n" % (fields[0], fields[1], int(fields[2]) + 1)
        handle.write(line)
odb.write_db(db, out_prefix + ".odb")
odb.write_def(block, out_prefix + ".def")
if failures:
    sys.exit("map: FAIL, %d problems" % len(failures))
print("map: PASS")
