# Top settings from the clock tree on

# Clock tree
# The top's registers lie in a ring around the partition. A trunk in the bands feeds each region of the ring, the
# clock gates and the partition, and the tree builder builds trees on the region nets alone. The feeds are then
# delayed to the latest, with the partition's feed counted to its registers through the latency in its views.
export PRE_CTS_TCL = $(FLOW_DIR)/edge_eq/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/edge_eq/clock_balance.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_FEED_BUFFER = sg13g2_buf_8
# The root and the partition's feed keep sg13g2_buf_16, whose slew at the partition's clock pin its views were
# written with. The other feeds take sg13g2_buf_8 for their 250 um steps. The tree builder's buffers are then sized
# to their loads, each to the smallest cell that drives its load within 0.15 ns of transition at the slow corner.
# In the slow Liberty, sg13g2_buf_1 reaches 0.161 ns at 23.4 fF with 0.174 ns at its input, and each larger cell
# drives twice the load of the one before it at the same transition.
export CLOCK_SIZE_LOADS = sg13g2_buf_1=0.021 sg13g2_buf_2=0.043 sg13g2_buf_4=0.085 sg13g2_buf_8=0.17 \
                          sg13g2_buf_16=1000
# A buffer whose loads still see more than this at the slow corner takes the next cell. The first sized top read
# 0.369 ns at slow in the flow and 181 ps at typical in sign-off, whose bar is 150 ps.
export CLOCK_SIZE_SLEW = 0.2

# Hold repair
# The sized tree left one SRAM address 4 ps short of hold at the fast corner in sign-off, with the flow's margin of
# 0.03 ns met, so the top keeps more in hand.
export HOLD_SLACK_MARGIN = 0.05
export CLOCK_TRUNK_STEP = 250
export CLOCK_TRUNK_WEST_OFFSET = 40
export CLOCK_DELAY_BUFFER = sg13g2_buf_4
export CLOCK_DELAY_ESTIMATE = 0.15
export CLOCK_BALANCE_ROUNDS = 3
export HARD_BLOCK_INSTANCE = u_trellis
export HARD_BLOCK_LATENCY_SLOW = $(BLOCK_VIEWS)/trellis_core_slow.latency
export HARD_BLOCK_LATENCY_FAST = $(BLOCK_VIEWS)/trellis_core_fast.latency
# The flags repeat the cluster size, which these arguments replace. The clock nets take no wider rule, because the
# global router spent its rounds taking that rule off the whitening unit's gated clocks one net at a time in the
# crowded west band. Each SRAM's clock pin gets a leaf buffer of its own: clustered four to a leaf over up to
# 2,132 um, the raw-burst macros' clock pins saw 0.68 ns of slew against their limit of 0.595 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers 200 -balance_levels -apply_ndr none \
                  -macro_clustering_size 1 -macro_clustering_max_diameter 50

# Repair on global-route wires
# The flow's repair reads slew at each driver, and sign-off at each load after the wire. On the first routed top, 46
# SRAM inputs at the end of 500 um nets read up to 0.98 ns against their 0.595 ns limit, and buf_2 cells driving
# 350 fF left the whitening unit at -0.61 ns. The repair keeps 40% of every slew limit in hand.
export SLEW_MARGIN = 40

# Antenna protection across the partition's edge and at the SRAMs' inputs
# A diode beside each partition input and each top gate that a partition output drives, before the global route, since
# neither level's check sees these nets whole. Rows end 20 um from the partition (the macro halo), so an input's diode
# starts 21 um out. The SRAMs' inputs are judged with their own metal behind the pin, to 190, which leaves 5% of the
# rule for the difference between the flow's wire areas and the drawn ones.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/edge_eq/boundary_antennas.tcl
export BOUNDARY_DIODE_CELL = sg13g2_antennanp
export BOUNDARY_DIODE_OFFSET = 21
export SRAM_ANTENNA_RATIO = 190
