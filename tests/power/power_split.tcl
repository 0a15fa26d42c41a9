# Power by group from a sign-off run

set run $env(POWER_RUN)
set top $env(POWER_TOP)
set stage $env(POWER_STAGE)
set out $env(POWER_OUT)
file mkdir $out

namespace eval ::so {}

# Read a variable that a script of the sign-off run sets
proc signoff_setting {script name} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} { error "$script sets no ::so::$name" }
  return [eval "set value $value"]
}

# Find a file that a moved build folder still holds
proc build_file {path} {
  if {[file exists $path] || ![regexp {/build/(.*)$} $path -> rest]} { return $path }
  return [file join [file dirname [file dirname $::run]] $rest]
}

# Take the power check's netlist, parasitics and activity
set spef [signoff_setting $run/power/power.tcl spef]
set activity [signoff_setting $run/power/power.tcl annotate]
if {$stage eq "signoff"} {
  set libraries [signoff_setting $run/power/power.tcl libs]
} else {
  set libraries [lmap library [signoff_setting $run/power/clocks.tcl libs] { build_file $library }]
}
puts "power split: $top, $stage stage, from $run"

foreach library $libraries { read_liberty $library }
read_verilog $run/layout/final.v
link_design $top
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $activity
puts "power split: netlist, parasitics and activity read"

# Add the mode's clocks and case analysis to find the clock network
if {$stage eq "clocked"} {
  set mode [open $run/power/mode.sdc]
  foreach line [split [read $mode] \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis) } $line]} { eval $line }
  }
  close $mode
}
report_power -digits 6 > $out/report_power.txt

# Write each instance with its power and clock pin
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set libraries_seen [sta::liberty_library_iterator]
set standard [[$libraries_seen next] name]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_net\tclock_driver\tpin_pf\twire_pf"
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set group clock
  set clock_net ""
  set clock_driver ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && ![llength [get_property $pin clocks]]} { set group data }
    if {[get_property $pin is_register_clock] && [$pin net] ne "NULL"} {
      set clock_net [get_full_name [$pin net]]
      foreach load [get_pins -quiet -of_objects [$pin net]] {
        if {[get_property $load direction] eq "output"} { set clock_driver [get_full_name [$load instance]] }
      }
    }
  }
  if {$group eq "data"} { set group [expr {[dict exists $registers [get_full_name $inst]] ? "sequential" : "combinational"}] }
  if {[[$cell liberty_library] name] ne $standard} { set group macro }

  # Give the load of each clock-tree output, pins and wire apart
  set pin_load ""
  set wire_load ""
  if {$group eq "clock"} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$pin net] eq "NULL"} continue
      set pin_load [expr {[[$pin net] pin_capacitance [sta::cmd_scene] max] * 1e12}]
      set wire_load [expr {[[$pin net] wire_capacitance [sta::cmd_scene] max] * 1e12}]
    }
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] $group {*}[sta::instance_power $inst [sta::cmd_scene]] \
    [string map {\\ {}} $clock_net] [string map {\\ {}} $clock_driver] $pin_load $wire_load] \t]
  incr count
}
close $table
puts "power split: $count instances written"

# Report the spare flops and their clock nets
set spares [get_cells -quiet spare_c*_flop]
if {[llength $spares]} { report_power -instances $spares -digits 6 > $out/report_power_spares.txt }
set nets [open $out/spare_clock_nets.tsv w]
puts $nets "flop\tnet\tloads\tflop_pin_pf\tpin_pf\twire_pf"
foreach flop $spares {
  set net [[get_pins [get_full_name $flop]/CLK] net]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set flop_pin [get_property [get_lib_pins */[get_property $flop ref_name]/CLK] capacitance]
  puts $nets [join [list [get_full_name $flop] [get_full_name $net] $loads $flop_pin \
    [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e12}] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]] \t]
}
close $nets
puts "power split: [llength $spares] spare flops reported"
