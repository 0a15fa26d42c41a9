# Layout figures of one database

import json
import sys

import odb

# Physical-only cells, which no count or cell area includes
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

path = sys.argv[1]
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None or db.getChip() is None:
    print("figures: cannot read " + path)
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def master_area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


# Outline
die = block.getDieArea()
core = block.getCoreArea()
figures = {
    "path": path,
    "design": block.getName(),
    "die_um": [microns(die.dx()), microns(die.dy())],
    "core_um": [microns(core.dx()), microns(core.dy())],
}

# Standard cells and macros
cells = 0
placed = 0
cell_area = 0.0
physical = 0
tree_buffers = 0
tie_cells = 0
tie_area = 0.0
spare_cells = 0
spare_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros.append({"name": inst.getName(), "master": name, "area_um2": master_area(master),
                       "placed": inst.isPlaced()})
        continue
    # Spares count with their diodes, which stand in the rows like the rest
    if inst.getName().startswith("spare_"):
        spare_cells += 1
        spare_area += master_area(master)
    if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
        physical += 1
        continue
    cells += 1
    cell_area += master_area(master)
    if inst.isPlaced():
        placed += 1
    if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW") or name.startswith("sg13g2_tie"):
        tie_cells += 1
        tie_area += master_area(master)
    # Count the buffers of a built tree by the names that clock tree synthesis gives them
    if inst.getName().startswith("clkbuf_"):
        tree_buffers += 1
figures.update({"cells": cells, "placed_cells": placed, "cell_area_um2": cell_area, "physical_cells": physical, "tie_cells": tie_cells, "tie_area_um2": tie_area,
                "spare_cells": spare_cells, "spare_area_um2": spare_area,
                "tree_buffers": tree_buffers, "macros": macros})

# Routing
figures["routed_nets"] = sum(1 for net in block.getNets() if net.getWire() is not None)

print("FIGURES " + json.dumps(figures))
