# Cell kinds of one database

import collections
import json
import re
import sys

import odb

# Physical-only cells, kept apart from the count by their LEF class or name
PHYSICAL_TYPES = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap", "CORE_ANTENNACELL": "antenna", "ENDCAP": "endcap",
                  "ENDCAP_PRE": "endcap", "ENDCAP_POST": "endcap"}
PHYSICAL_NAMES = {"sg13g2_fill_": "fill", "sg13g2_decap_": "decap", "sg13g2_antennanp": "antenna"}

# Functions of the kit's cells, by master name
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
DELAY = re.compile(r"sg13g2_dlygate")
REGISTER_HOLDS = {"RESET_B", "SET_B"}

# Buffers outside the clock tree, by the name that the tool inserting them gives
ORIGINS = [("ports", re.compile(r"(input|output)\d+$|.*_buffer$")),
           ("electrical", re.compile(r"(place|fanout|wire|max_cap|max_length|load_slew|load|eco_electrical_)\d+")),
           ("setup", re.compile(r"(rebuffer|split|clone)\d+"))]

path = sys.argv[1]
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None or db.getChip() is None:
    print("kinds: cannot read " + path)
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / units / units


def physical_kind(master):
    if master.getType() in PHYSICAL_TYPES:
        return PHYSICAL_TYPES[master.getType()]
    for prefix, kind in PHYSICAL_NAMES.items():
        if master.getName().startswith(prefix):
            return kind
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


# Find the clock nets
# Walk back from every clock pin through buffers, inverters and clock gates, then forward from those nets through
# buffers and inverters, so that the tree's dummy loads and the feeds of a hardened block are found as well.
clock_nets = set()
frontier = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
            frontier.append(iterm.getNet())
while frontier:
    net = frontier.pop()
    if net.getId() in clock_nets:
        continue
    clock_nets.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        name = driver.getMaster().getName()
        if BUFFER.match(name):
            frontier.extend(input_nets(driver))
        elif CLOCK_GATE.match(name):
            frontier.extend(iterm.getNet() for iterm in driver.getITerms()
                            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None)

tree = set()
growing = True
while growing:
    growing = False
    for inst in block.getInsts():
        if inst.getId() in tree or not BUFFER.match(inst.getMaster().getName()):
            continue
        if any(net.getId() in clock_nets for net in input_nets(inst)):
            tree.add(inst.getId())
            net = output_net(inst)
            if net is not None and net.getId() not in clock_nets:
                clock_nets.add(net.getId())
            growing = True


# Name what a tie cell holds
def held_kind(net, tie):
    kinds = set()
    pins = 0
    for iterm in net.getITerms():
        if iterm.getInst().getId() == tie.getId():
            continue
        pins += 1
        load = iterm.getInst().getMaster()
        if load.isBlock():
            kinds.add("macro_pins")
        elif REGISTER.match(load.getName()):
            kinds.add("register_resets" if iterm.getMTerm().getName() in REGISTER_HOLDS else "register_inputs")
        else:
            kinds.add("logic_inputs")
    if net.getBTerms():
        pins += len(net.getBTerms())
        kinds.add("output_ports")
    if not kinds:
        kinds.add("unloaded")
    return (kinds.pop() if len(kinds) == 1 else "mixed"), pins


# Sort every instance
kinds = collections.Counter()
kind_area = collections.Counter()
ties = collections.Counter()
held_pins = 0
origins = collections.Counter()
physical = collections.Counter()
macros = collections.Counter()
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros[name] += 1
        continue
    physical_name = physical_kind(master)
    if physical_name:
        physical[physical_name] += 1
        continue
    if inst.isPlaced():
        placed += 1

    if inst.getName().startswith("spare_"):
        kind = "spares"
    elif REGISTER.match(name):
        kind = "registers"
    elif CLOCK_GATE.match(name):
        kind = "clock_gates"
    elif TIE.match(name):
        kind = "tie_cells"
        net = output_net(inst)
        held, pins = held_kind(net, inst) if net is not None else ("unloaded", 0)
        ties[held] += 1
        held_pins += pins
    elif inst.getId() in tree:
        kind = "clock_tree"
    elif DELAY.match(name) or inst.getName().startswith("hold"):
        kind = "hold_buffers"
    elif name.startswith("sg13g2_buf"):
        kind = "timing_buffers"
        origin = next((label for label, pattern in ORIGINS if pattern.match(inst.getName())), "other")
        origins[origin] += 1
    else:
        kind = "logic"
    kinds[kind] += 1
    kind_area[kind] += area(master)

# Report
figures = {
    "path": path,
    "design": block.getName(),
    "cells": sum(kinds.values()),
    "placed_cells": placed,
    "kinds": dict(kinds),
    "kind_area_um2": {kind: round(value, 2) for kind, value in kind_area.items()},
    "ties": dict(ties),
    "held_pins": held_pins,
    "timing_buffer_origins": dict(origins),
    "physical": dict(physical),
    "macros": dict(macros),
    "clock_nets": len(clock_nets),
}
print("KINDS " + json.dumps(figures))
