# Split of the gap between the ECO patch step's soft-value slack and sign-off's
# The patch step times the frozen nets on the base partition's sign-off parasitics and the nets that it touched on the
# global route's estimate. This diagnosis loads the ECO's final database with the flow's constraints, as the step
# does, and times the changed registers four ways, one way a session (PARASITICS_CASE):
#   step     base sign-off parasitics for the frozen nets, the step's estimate for the touched nets
#   signoff  the ECO's own sign-off parasitics for every net
#   frozen   the ECO's sign-off parasitics for the frozen nets, the step's estimate for the touched nets
#   touched  base sign-off parasitics for the frozen nets, the ECO's sign-off parasitics for the touched nets
# The touched nets are those that the step listed beside its frozen parasitics (5_0_frozen_nets.spef.skip).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set case $::env(PARASITICS_CASE)
set results $::env(RESULTS_DIR)
set skip $results/5_0_frozen_nets.spef.skip
set eco_spef $::env(PARASITICS_ECO_SPEF)
set work $::env(PARASITICS_DIR)
foreach file [list $skip $eco_spef $results/5_0_frozen_nets.spef $results/5_0_touched_nets.spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "parasitics: $file is missing or empty"
  }
}

# The changed registers' data pins, found as the step finds them: the soft-value registers
set endpoints {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[string match {sv_data\[*} $plain] && [[$inst getMaster] isSequential]} {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}
if {[llength $endpoints] != 15} {
  error "parasitics: [llength $endpoints] soft-value registers found, 15 expected"
}

# Part of the ECO's sign-off parasitics: the touched nets (want 1) or the frozen ones (want 0)
proc part {want out} {
  global skip eco_spef
  exec awk -v want=$want {
    FNR == NR { skip[$1] = 1; next }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*(PORTS|D_NET)/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in skip) touched[$1] = 1 }
    /^\*D_NET/ { name = $2; gsub(/\\/, "", name); is = (($2 in touched) || (name in skip)); keep = (want ? is : !is); in_net = 1 }
    !in_net || keep { print }
    /^\*END/ { in_net = 0 }
  } $skip $eco_spef > $out
  return $out
}

switch -- $case {
  step {
    set files [list $results/5_0_frozen_nets.spef $results/5_0_touched_nets.spef]
  }
  signoff {
    set files [list $eco_spef]
  }
  frozen {
    set files [list [part 0 $work/eco_frozen_nets.spef] $results/5_0_touched_nets.spef]
  }
  touched {
    set files [list $results/5_0_frozen_nets.spef [part 1 $work/eco_touched_nets.spef]]
  }
  default {
    error "parasitics: unknown case $case"
  }
}
foreach file $files {
  read_spef $file
}

set worst [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
if {![string is double -strict $worst]} {
  error "parasitics: no setup slack on the soft-value registers"
}
puts [format "parasitics: %s worst soft value %+.3f ns" $case $worst]
report_checks -path_delay max -to $endpoints -fields {fanout cap slew} -digits 3
report_checks -path_delay max -through [get_pins $::env(PARASITICS_THROUGH)] -to $endpoints -fields {fanout cap slew} \
  -digits 3
