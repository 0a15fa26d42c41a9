# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

HALO = 20.0
CHANNEL = 80.0
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

# Pin sides by level, first match wins
SIDES = {
    "trellis_core": [
        ("tbl_*", "west"),
        ("sv_*", "east"),
        ("stg_valid", "north"), ("stg_first", "north"), ("stg_bank", "north"),
        ("stg_seed*", "north"), ("stg_shift*", "north"),
        ("stg_z*", lambda index: "north" if index >= 28 else "south"),
        ("*", "south"),
    ],
    "edge_eq": [
        ("burst_*", "west"), ("est_*", "west"),
        ("soft_*", "east"),
        ("reg_*", "north"),
        ("*", "south"),
    ],
}

failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def microns(value):
    return value / units


def box_text(box):
    return "(%.1f, %.1f) to (%.1f, %.1f)" % tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


def overlap_area(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return microns(dx) * microns(dy) if dx > 0 and dy > 0 else 0.0


def gap(a, b):
    dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
    dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
    return microns(max(dx, dy))


def expected_side(level, port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    for pattern, side in SIDES[level]:
        if fnmatch.fnmatchcase(port, pattern):
            return side(int(match.group(2))) if callable(side) else side
    return None


def pin_side(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def pin_edges(inst):
    # An SRAM has its pins on its bottom edge, on top once mirrored; a partition has pins on every edge
    if inst.getMaster().getName() == hard_block:
        return ["north", "south", "east", "west"]
    return ["south"] if inst.getOrient() == "R0" else ["north"]


def facing(inst, edge, other):
    # Whether other lies across the given edge of inst, overlapping it along that edge
    a, b = inst.getBBox(), other.getBBox()
    if edge in ("north", "south"):
        overlap = min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin())
        across = b.yMin() >= a.yMax() if edge == "north" else b.yMax() <= a.yMin()
    else:
        overlap = min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())
        across = b.xMin() >= a.xMax() if edge == "east" else b.xMax() <= a.xMin()
    return overlap and across


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def clock_port(net):
    # The clock port behind a clock pin, through buffers and clock gates
    while net is not None:
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if "lgcp_" in inst.getMaster().getName():
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def buffered_port(net):
    # The input port behind a net, through buffers
    while net is not None:
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def tied(term):
    net = term.getNet()
    return net is not None and any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith(TIE_CELLS)
                                   for other in net.getITerms())


def loaded(term):
    net = term.getNet()
    return net is not None and (len(net.getBTerms()) > 0 or any(not other.isOutputSignal() for other in net.getITerms()))


def spare_in_use(inst):
    # A spare flop is in use once its D or SCD leaves the tie nets or its Q drives a load
    return loaded(inst.findITerm("Q")) or not all(tied(inst.findITerm(pin)) for pin in ("D", "SCD"))


def read_chains(path):
    # Clock and length of each chain, as the stitching or a metal change wrote them
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError("%s line %d cannot be read: %s" % (path, number, line.strip()))
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        raise ValueError("%s lists no chain" % path)
    return chains


def scan_loads(net):
    # Scan inputs, partition scan pins and scan outputs on a net, looking through buffers
    loads = []
    for term in net.getBTerms() if net else []:
        match = re.match(r"scan_out\[(\d+)\]$", term.getName())
        if match and term.getIoType() == "OUTPUT":
            loads.append(("port", int(match.group(1))))
    for term in net.getITerms() if net else []:
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        match = re.match(r"scan_in\[(\d+)\]$", pin)
        if is_buffer(inst):
            loads += scan_loads(inst.findITerm("X").getNet())
        elif pin == "SCD" and inst.getMaster().getName().startswith("sg13g2_sdf"):
            loads.append(("flop", inst))
        elif match and inst.getMaster().getName() == hard_block:
            loads.append(("partition", int(match.group(1))))
    return loads


def trace_chain(chain):
    # Flops and partition segments from scan_in to a scan output, or the reason that the chain breaks
    elements = []
    seen = set()
    net = block.findBTerm("scan_in[%d]" % chain).getNet()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            kind, item = elements[-1] if elements else ("port", chain)
            after = item.getName() if kind == "flop" else "%s scan_out[%d]" % (kind, item) if kind == "partition" else "scan_in"
            return elements, None, "%d scan loads after %s" % (len(loads), after)
        kind, item = loads[0]
        if kind == "port":
            return elements, item, None
        if kind == "partition":
            elements.append(("partition", item))
            net = partition.findITerm("scan_out[%d]" % item).getNet()
            continue
        if item.getName() in seen:
            return elements, None, "a loop at " + item.getName()
        seen.add(item.getName())
        elements.append(("flop", item))
        net = item.findITerm("Q").getNet()


level = os.environ["DESIGN_NAME"]
hard_block = os.environ.get("HARD_BLOCK", "")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
units = tech.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if inst.getMaster().isCore()]
placed = sum(1 for inst in cells if inst.isPlaced()) > 0.9 * len(cells)
print("check: %s, %s, %d cells, %d macros, %s" % (level, os.path.basename(os.environ["CHECK_DB"]), len(cells), len(macros),
                                                  "placed" if placed else "not placed"))

# Utilization
core_area = area(core)
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells)
if level == "edge_eq":
    sram_area = sum(area(inst.getBBox()) for inst in macros if inst.getMaster().getName() != hard_block)
    with open(os.environ["HARD_BLOCK_AREA"]) as handle:
        block_cells = float(handle.read())
    utilization = (cell_area + block_cells + sram_area) / core_area
    print("      core %.1f x %.1f um, cells %.0f um2, partition cells %.0f um2, macros %.0f um2" % (
        microns(core.dx()), microns(core.dy()), cell_area, block_cells, sram_area))
    if not placed:
        check(0.51 <= utilization <= 0.55, "starting utilization %.1f%% is about 53%%" % (100 * utilization))
    else:
        print("      utilization after placement %.1f%%" % (100 * utilization))
    ratio = microns(die.dx()) / microns(die.dy())
    check(1.3 <= ratio <= 1.5, "die %.1f x %.1f um is about 1.4:1 (%.2f)" % (microns(die.dx()), microns(die.dy()), ratio))

    # Outline fixed at RTL freeze
    for name, box in (("FIXED_CORE_AREA", core), ("FIXED_DIE_AREA", die)):
        if name not in os.environ:
            check(False, "%s is not set, so the outline of the freeze is not held" % name)
            continue
        fixed = [round(float(value) * units) for value in os.environ[name].split()]
        found = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        check(found == fixed, "%s is %s um, the setting %s" % (
            name.split("_")[1].lower(), " ".join("%.2f" % microns(value) for value in found), os.environ[name]))
else:
    density = cell_area / core_area
    print("      core %.1f x %.1f um, cells %.0f um2" % (microns(core.dx()), microns(core.dy()), cell_area))
    if not placed:
        check(0.60 <= density <= 0.66, "cell density %.1f%% at the floorplan is 60 to 65%%" % (100 * density))
    else:
        check(density <= 0.75, "cell density %.1f%% after placement is under 75%%" % (100 * density))
    ratio = microns(core.dx()) / microns(core.dy())
    check(0.9 <= ratio <= 1.1, "outline %.1f x %.1f um is square (%.2f)" % (microns(die.dx()), microns(die.dy()), ratio))

# Macros: legal, R0 or MX, flush, halos and channels
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s is fixed (%s)" % (name, inst.getPlacementStatus()))
    check(inst.getOrient() in ("R0", "MX"), "%s is R0 or MX (%s)" % (name, inst.getOrient()))
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    check(inside, "%s lies in the core at %s" % (name, box_text(box)))
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    check(on_grid, "%s is on the %d nm grid" % (name, grid))
    if inst.getMaster().getName() == hard_block:
        on_tracks = box.xMin() % int(0.48 * units) == 0 and box.yMin() % int(0.42 * units) == 0
        check(on_tracks, "%s lies on the 0.48 x 0.42 um routing grid at %s" % (name, box_text(box)))
    if inst.getMaster().getName() != hard_block:
        flush = box.xMin() == core.xMin() or box.xMax() == core.xMax() or box.yMin() == core.yMin() or box.yMax() == core.yMax()
        check(flush, "%s is flush with a core edge" % name)
    for other in macros:
        if other is not inst and other.getName() > name:
            check(gap(box, other.getBBox()) > 0, "%s and %s do not overlap" % (name, other.getName()))
    for edge in pin_edges(inst):
        across = [(gap(box, other.getBBox()), other.getName()) for other in macros
                  if other is not inst and facing(inst, edge, other)]
        if across:
            distance, nearest = min(across)
            check(distance >= CHANNEL, "%s's %s pins are %.1f um from %s" % (name, edge, distance, nearest))

# Mouth of each estimate queue channel, open toward the whitening unit
if level == "edge_eq":
    for queue in [inst for inst in macros if inst.getName().startswith("u_estq_")]:
        across = [(gap(queue.getBBox(), other.getBBox()), other) for other in macros
                  if other is not queue and other.getMaster().getName() != hard_block
                  and facing(queue, pin_edges(queue)[0], other)]
        if not across:
            continue
        partner = min(across, key=lambda pair: pair[0])[1]
        q, p = queue.getBBox(), partner.getBBox()
        mouth = odb.Rect(p.xMax(), min(q.yMax(), p.yMax()), p.xMax() + int(CHANNEL * units), max(q.yMin(), p.yMin()))
        blocked = [other.getName() for other in macros if other is not queue and overlap_area(mouth, other.getBBox()) > 0]
        check(not blocked, "channel of %s opens east past %s%s" % (
            queue.getName(), partner.getName(), (", closed by " + blocked[0]) if blocked else ""))

# Keep-outs: no cell within a halo of a macro
if placed:
    for inst in macros:
        keepout = odb.Rect(inst.getBBox().xMin() - int(HALO * units), inst.getBBox().yMin() - int(HALO * units),
                           inst.getBBox().xMax() + int(HALO * units), inst.getBBox().yMax() + int(HALO * units))
        inside = [cell.getName() for cell in cells if cell.isPlaced() and overlap_area(keepout, cell.getBBox()) > 0]
        check(not inside, "no cell in the %.0f um halo of %s%s" % (HALO, inst.getName(), (", first " + inside[0]) if inside else ""))

# Pins: side and layer
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    pins = list(term.getBPins())
    if not pins or not pins[0].getBoxes():
        check(False, "port %s is placed" % name)
        continue
    shape = pins[0].getBoxes()[0]
    side = pin_side(shape, die)
    layer = shape.getTechLayer().getName()
    want = expected_side(level, name)
    if side != want or layer not in SIGNAL_LAYERS:
        check(False, "port %s is on the %s side on %s, wanted the %s side on Metal2 to Metal5" % (name, side, layer, want))
check(not [f for f in failures if f.startswith("port ")], "every port is on its side on Metal2 to Metal5")

# Routing layers and supply layers
check(os.environ.get("MIN_ROUTING_LAYER") == "Metal2" and os.environ.get("MAX_ROUTING_LAYER") == "Metal5",
      "signals route on Metal2 to Metal5 (%s to %s)" % (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER")))
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getWireShapeType() != "DRCFILL":
                    supply_layers.add(shape.getTechLayer().getName())
check("TopMetal2" not in supply_layers, "nothing on TopMetal2 (grid on %s)" % ", ".join(sorted(supply_layers)))
for name in ("VDD", "VSS"):
    term = block.findBTerm(name)
    layers = {box.getTechLayer().getName() for pin in (term.getBPins() if term else []) for box in pin.getBoxes()}
    check(layers == {"TopMetal1"}, "supply pins of %s on TopMetal1 (%s)" % (name, ", ".join(sorted(layers)) or "none"))

# Routing tracks on the cell grid
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tracks = block.findTrackGrid(tech.findLayer(name))
    pitches = (tracks.getGridPatternX(0)[2], tracks.getGridPatternY(0)[2]) if tracks else None
    check(pitches == (480, 420), "%s tracks are 0.48 um across and 0.42 um up" % name)

# Partition supply pins at the top's stripe pitch
if level == "trellis_core":
    pitch = float(os.environ["SUPPLY_PITCH"])
    for name in ("VDD", "VSS"):
        centres = sorted({(box.xMin() + box.xMax()) // 2 for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()})
        steps = {round(microns(b - a), 3) for a, b in zip(centres, centres[1:])}
        check(steps == {pitch}, "%s pins repeat every %.1f um (%s)" % (name, pitch, ", ".join("%.2f" % step for step in sorted(steps))))

# Supply connections of every instance
unconnected = [(inst.getName(), term.getMTerm().getName()) for inst in insts for term in inst.getITerms()
               if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None]
check(not unconnected, "every supply pin is on a supply net%s" % ((", first %s/%s" % unconnected[0]) if unconnected else ""))

# Partition supply pins under the top's stripes
if level == "edge_eq":
    for inst in macros:
        if inst.getMaster().getName() != hard_block:
            continue
        origin_x, origin_y = inst.getLocation()
        height = inst.getMaster().getHeight()
        for term in inst.getITerms():
            if term.getSigType() not in ("POWER", "GROUND"):
                continue
            stripes = [shape for wire in term.getNet().getSWires() for shape in wire.getWires()
                       if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1"]
            pins = [box for mpin in term.getMTerm().getMPins() for box in mpin.getGeometry()
                    if box.getTechLayer().getName() == "TopMetal1" and box.yMax() - box.yMin() == height]
            covered = 0
            for pin in pins:
                x_low, x_high = pin.xMin() + origin_x, pin.xMax() + origin_x
                y_low, y_high = pin.yMin() + origin_y, pin.yMax() + origin_y
                if any(s.xMin() <= x_low and s.xMax() >= x_high and s.yMin() <= y_low and s.yMax() >= y_high for s in stripes):
                    covered += 1
            check(pins and covered == len(pins), "%d of %d %s pins of %s lie under the top's %s stripes" % (
                covered, len(pins), term.getMTerm().getName(), inst.getName(), term.getNet().getName()))

# Scan: no flop without scan, every scan enable driven
# Spare flops are created after stitching and stay off the chains, so the scan items leave out a spare_ flop while
# it is unused. One that a metal change has put to use must join a chain, and is judged like any other flop.
flops = [inst for inst in cells if inst.getMaster().isSequential()]
spare_flops = {inst.getName() for inst in flops if inst.getName().startswith("spare_") and not spare_in_use(inst)}
used_spares = sorted(inst.getName() for inst in flops
                     if inst.getName().startswith("spare_") and inst.getName() not in spare_flops)
flops = [inst for inst in flops if inst.getName() not in spare_flops]
print("      %d unused spare flops left out of the scan items, %d in use judged as scan flops%s" % (
    len(spare_flops), len(used_spares), (" (" + ", ".join(used_spares) + ")") if used_spares else ""))
plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("sg13g2_dfrbp")]
check(not plain, "no flop without scan (%d sequential cells%s)" % (len(flops), (", first " + plain[0]) if plain else ""))
scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
floating = [inst.getName() for inst in scan for pin in ("SCE", "SCD") if inst.findITerm(pin).getNet() is None]
check(not floating, "every scan enable and scan input is driven (%d scan flops)" % len(scan))
off_enable = [inst.getName() for inst in scan if buffered_port(inst.findITerm("SCE").getNet()) != "scan_en"]
check(not off_enable, "every scan enable is on scan_en (%d of %d%s)" % (
    len(scan) - len(off_enable), len(scan), (", first off " + off_enable[0]) if off_enable else ""))

# Scan chains, stitched at global placement and lengthened by a metal change
# Chains 0 to 7 run on clk through the partition's chain of the same number, and chain 8 on reg_clk. Each must have
# the clock and length that the chains file gives.
chain_count = sum(1 for term in block.getBTerms() if term.getName().startswith("scan_in["))
if placed:
    listed = {}
    chains_file = os.environ.get("SCAN_CHAINS", "")
    try:
        listed = read_chains(chains_file)
        print("      chains file %s, %d chains" % (chains_file, len(listed)))
    except (OSError, ValueError) as error:
        check(False, "chains file is readable (%s)" % (error if chains_file else "SCAN_CHAINS is not set"))
    if listed:
        check(sorted(listed) == list(range(chain_count)), "chains file lists chains 0 to %d (%s)" % (
            chain_count - 1, ", ".join(str(chain) for chain in sorted(listed))))
    partition = next((inst for inst in macros if inst.getMaster().getName() == hard_block), None)
    partition_lengths = {}
    if partition:
        with open(os.environ["SCAN_BLOCK_CHAINS"]) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    partition_lengths[int(fields[0])] = int(fields[2])
        partition_clock = clock_port(partition.findITerm("clk").getNet())
        check(partition_clock == "clk", "partition is clocked from clk (%s)" % partition_clock)
    on_chain = set()
    lengths = {}
    for chain in range(chain_count):
        elements, end, broken = trace_chain(chain)
        flops_on = [item for kind, item in elements if kind == "flop"]
        segments = [item for kind, item in elements if kind == "partition"]
        on_chain.update(inst.getName() for inst in flops_on)
        clocks = sorted({clock_port(inst.findITerm("CLK").getNet()) or "none" for inst in flops_on} |
                        ({"clk"} if segments else set()))
        wanted = "reg_clk" if chain == 8 else "clk"
        length = len(flops_on) + sum(partition_lengths.get(item, 0) for item in segments)
        check(not broken and end == chain, "chain %d runs from scan_in[%d] to scan_out[%d]%s" % (
            chain, chain, chain, (", broken: " + broken) if broken else ("" if end == chain else ", ends at scan_out[%s]" % end)))
        check(clocks == [wanted], "chain %d stays on %s (%s)" % (chain, wanted, ", ".join(clocks)))
        if partition and chain < 8:
            check(segments == [chain], "chain %d passes through the partition's chain %d (%s)" % (
                chain, chain, ", ".join(str(item) for item in segments) or "none"))
        last = elements[-1] if elements else None
        synchronizer = last is not None and last[0] == "flop" and re.search(r"(^|\.)(meta|stage1)\$", last[1].getName())
        check(not synchronizer, "chain %d does not end on a synchronizer's first stage%s" % (
            chain, (" (" + last[1].getName() + ")") if synchronizer else ""))
        if chain in listed:
            check(listed[chain] == (wanted, length), "chain %d is %d flops on %s, as the chains file gives (%d on %s)" % (
                chain, length, wanted, listed[chain][1], listed[chain][0]))
        lengths.setdefault(wanted, []).append(length)
        print("      chain %d: %d flops%s" % (chain, length, (", %d of them in the partition" % (length - len(flops_on))) if segments else ""))
    missing = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    check(not missing, "every scan flop is on a chain (%d of %d%s)" % (
        len(scan) - len(missing), len(scan), (", first missing " + missing[0]) if missing else ""))
    for clock, values in sorted(lengths.items()):
        spread = (max(values) - min(values)) / max(values)
        check(spread <= 0.10, "chains on %s are %d to %d flops long, within 10%% (%.1f%%)" % (
            clock, min(values), max(values), 100 * spread))
else:
    print("      chains are stitched at global placement, so none is traced on this database")

# Free area for the soft-value change
if level == "trellis_core" and placed:
    reserves = list(block.getBlockages())
    check(len(reserves) == 1, "one blockage reserves free area")
    if reserves:
        box = reserves[0].getBBox()
        logic = [inst for inst in cells if not inst.getMaster().isSequential()]
        mean = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in logic) / len(logic)
        check(area(box) >= 0.99 * 2 * 250 * mean, "reserve of %.0f um2 holds 250 cells of %.1f um2 at half density" % (area(box), mean))
        taken = sum(overlap_area(box, c.getBBox()) for c in cells if c.isPlaced())
        if os.path.basename(os.environ["CHECK_DB"]).startswith("3_3"):
            print("      reserve is %.0f%% free before detailed placement" % (100 - 100 * taken / area(box)))
        else:
            check(taken == 0, "reserve is %.0f%% free" % (100 - 100 * taken / area(box)))
        soft = [c for c in cells if c.getName().startswith("u_soft")]
        x = sum(c.getBBox().xMin() + c.getBBox().xMax() for c in soft) / 2 / len(soft)
        y = sum(c.getBBox().yMin() + c.getBBox().yMax() for c in soft) / 2 / len(soft)
        distance = microns(abs(x - (box.xMin() + box.xMax()) / 2) + abs(y - (box.yMin() + box.yMax()) / 2))
        check(distance <= 100, "reserve is %.0f um from the centre of %d soft-value cells" % (distance, len(soft)))

# Settings that the floorplan and scan rely on
check(int(os.environ.get("CTS_CLUSTER_SIZE", "99")) <= 8, "clock tree leaves drive 8 at most")
tree_arguments = os.environ.get("CTS_ARGS", "").split()
if tree_arguments:
    cluster = tree_arguments[tree_arguments.index("-sink_clustering_size") + 1] \
        if "-sink_clustering_size" in tree_arguments else "99"
    check(int(cluster) <= 8, "clock tree arguments keep leaves to 8 at most")
check(not any("decap" in cell for cell in os.environ.get("FILL_CELLS", "").split()), "fill uses no decap cells")

if failures:
    print("check: %d failed" % len(failures))
    sys.exit(1)
print("check: passed")
