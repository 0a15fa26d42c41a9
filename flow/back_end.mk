# Settings from the clock tree on

# Clock tree
# Liberty caps fanout at 8 on every net, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Timing is repaired after the tree in the level's own hook, once the constraints are read again with the tree's
# latencies, to which the port budgets refer.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# Global routing
# Sign-off scales the extracted capacitance by 1.12 at the slow corner, so the repair on global-route wires keeps 15% of
# each pin's capacitance limit in hand. Without it, a 1,000 um scan net read 273 fF here and 305.5 fF of 300 at sign-off.
export CAP_MARGIN = 15

# Antenna repair
# Every standard-cell gate is judged at 190 against the rule's 200, since the flow's wire areas differ a little from
# the drawn ones. Release 1.1's top, repaired at 200, left one gate at 200.5 in the kit's deck.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_margin.tcl
export ANTENNA_GATE_RATIO = 190

# Routing and fill
# Fill takes filler cells only. Decap cells added after routing can break the spacing to wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
