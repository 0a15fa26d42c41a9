# Power of a candidate top from its own database

set stage $env(ESTIMATE_STAGE)
set out $env(ESTIMATE_OUT)
file mkdir $out

foreach library $env(ESTIMATE_LIBERTY) { read_liberty $library }
read_db $env(ESTIMATE_DB)
set block [ord::get_db_block]
puts "estimate: [llength [$block getInsts]] instances in $env(ESTIMATE_DB)"

# Find the clock network from the clock ports down
proc passes_clock {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_*lgcp_* $cell]} { return [expr {$pin eq "CLK"}] }
  if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $cell]} { return [expr {$pin eq "A"}] }
  return 0
}
set clock_cells [dict create]
set clock_nets {}
foreach clock {clk reg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend clock_nets [string map {\\ {}} [$net getName]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![passes_clock $iterm]} continue
        set inst [$iterm getInst]
        dict set clock_cells [string map {\\ {}} [$inst getName]] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
}
puts "estimate: [dict size $clock_cells] cells and [llength $clock_nets] nets in the clock network"

# Write the netlist for the simulation
if {$stage eq "netlist"} {
  if {$env(ESTIMATE_SPEF) eq "" && ![grt::have_routes]} {
    puts "estimate: FAIL, $env(ESTIMATE_DB) holds no global route, so no parasitics can be estimated"
    exit 1
  }
  write_verilog $out/netlist.v
  set file [open $out/clock_nets.txt w]
  puts $file [join $clock_nets \n]
  close $file
  puts "estimate: netlist written to $out/netlist.v"
  exit 0
}

# Set the wire parasitics
source $env(ESTIMATE_RC)
if {$env(ESTIMATE_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(ESTIMATE_SPEF)] 1]
  read_spef $env(ESTIMATE_SPEF)
  sta::set_path_divider /
  puts "estimate: parasitics from $env(ESTIMATE_SPEF)"
} else {
  estimate_parasitics -global_routing
  puts "estimate: parasitics from the global route"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Take only the port loads and drivers from the candidate's constraints
set constraints [open $env(ESTIMATE_SDC)]
set ports 0
foreach line [split [read $constraints] \n] {
  if {[regexp {^(set_load|set_driving_cell) } $line]} {
    eval $line
    incr ports
  }
}
close $constraints
puts "estimate: $ports port loads and drivers from $env(ESTIMATE_SDC)"

# Read the simulated activity of every net
set activity [dict create]
set file [open $env(ESTIMATE_ACTIVITY)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file

# Annotate every pin of each simulated net
set annotated 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} continue
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr annotated
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "estimate: activity set on $annotated nets"

# Write each instance with its group and power
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [string map {\\ {}} [get_full_name $inst]] 1 }
set standard [[[sta::liberty_library_iterator] next] name]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set left 0
set missing [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[[$cell liberty_library] name] ne $standard} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list $name [get_property $inst ref_name] $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {$group eq "macro" && [get_property $inst ref_name] eq $env(ESTIMATE_PARTITION)} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      puts $missing [get_full_name $pin]
      incr left
    }
  }
}
close $table
close $missing
puts "estimate: UNANNOTATED $left of $pins pins"
puts "estimate: instances written to $out/instances.tsv"
