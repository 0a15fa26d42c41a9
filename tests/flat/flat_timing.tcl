# Flat timing across both levels

# Read the libraries of one corner
source [file join [file dirname [info script]] corner_libraries.tcl]
set corner $::env(FLAT_CORNER)
read_corner_libraries $corner

set mode $::env(FLAT_MODE)
puts "flat: $mode at the $corner corner"

# Link both final netlists, the partition by its own netlist in place of its view
set top_out $::env(FLAT_TOP_OUT)
set partition_out $::env(FLAT_PARTITION_OUT)
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design edge_eq

# Annotate both levels with their extracted parasitics
foreach {out path} [list $top_out "" $partition_out u_trellis] {
  set spef [glob -nocomplain $out/parasitics/${corner}_*.spef]
  if {[llength $spef] != 1} {
    puts "flat: FAIL no single $corner SPEF in $out/parasitics"
    exit 1
  }
  if {$path eq ""} {
    read_spef [lindex $spef 0]
  } else {
    read_spef -path $path [lindex $spef 0]
  }
}

# Read the top's constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/edge_eq_$mode.sdc
set_propagated_clock [all_clocks]

# Count unannotated nets, which would time as ideal wires
report_parasitic_annotation

# Report the clock arrival at the registers on each side of the partition's boundary and at the SRAMs
set register_clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {[dict exists $::register_clock_pin $cell]} {
      lappend pins [dict get $::register_clock_pin $cell]
    }
  }
  return $pins
}

proc arrival_summary {label pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "flat: FAIL no clock arrival at the $label"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "flat: clock arrival at %-34s %5d pins, mean %.3f ns, from %.3f to %.3f ns" $label [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}

# The worst path through each boundary pin names one register on either side of it
set top_side {}
set partition_side {}
foreach pin [get_pins u_trellis/*] {
  if {[regexp {/(clk|rst_sync_n|scan_en|test_mode)$} [get_full_name $pin]]} {
    continue
  }
  foreach path [find_timing_paths -through $pin -path_delay max] {
    set start [get_cells -of_objects [get_property $path startpoint]]
    set end [get_cells -of_objects [get_property $path endpoint]]
    if {[get_property $pin direction] eq "input"} {
      lappend top_side $start
      lappend partition_side $end
    } else {
      lappend top_side $end
      lappend partition_side $start
    }
  }
}
set top_mean [arrival_summary "top registers at the partition" [clock_pins_of $top_side]]
set partition_mean [arrival_summary "partition registers at its boundary" [clock_pins_of $partition_side]]
arrival_summary "SRAM clock pins" [get_pins -hierarchical */A_CLK]
puts [format "flat: boundary skew, partition minus top, %.3f ns" [expr {$partition_mean - $top_mean}]]

# Report the partition's latency in place, midway between early and late as its views give it
# The boundary pin is hierarchical in the linked netlists, so the top's driver of the net stands in for it.
set clock_driver {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_trellis/clk]]] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
    set clock_driver $pin
  }
}
if {$clock_driver eq ""} {
  puts "flat: FAIL no driver of the partition's clock pin"
  exit 1
}
set pin_arrival [expr {([get_property $clock_driver arrival_max_rise] + [get_property $clock_driver arrival_min_rise]) / 2}]
set inside {}
dict for {cell pin} $register_clock_pin {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match u_trellis/* $cell] && [string is double -strict $late] && [string is double -strict $early]} {
    lappend inside [expr {($late + $early) / 2}]
  }
}
set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
puts [format "flat: partition clock driver %s at %.3f ns, its %d registers at %.3f ns, latency in place %.3f ns" \
  [get_full_name $clock_driver] $pin_arrival [llength $inside] $inside_mean [expr {$inside_mean - $pin_arrival}]]

# Compare the slew at the partition's clock pin with the setting that its views were written with
# The pin is hierarchical in the linked netlists, so the partition's tree root stands for it. The root's slew here,
# less the share of the partition's own wire from the pin as the views' session timed it, is the slew at the pin.
set record $::env(FLAT_VIEWS)/trellis_core_$corner.clock_slew
set setting $::env(VIEW_CLOCK_SLEW_$corner)
set tolerance $::env(VIEW_CLOCK_SLEW_TOLERANCE)
if {![file exists $record]} {
  puts "flat: FAIL no clock slew record $record"
  exit 1
}
set view_setting ""
set root ""
set handle [open $record]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    pin { set view_setting [lindex $line 2] }
    load {
      if {[string match clkbuf_0_* [lindex $line 1]]} {
        lassign $line _ root view_root
      }
    }
  }
}
close $handle
if {$view_setting eq "" || $root eq ""} {
  puts "flat: FAIL no pin setting or tree root in $record"
  exit 1
}
set flat_root [get_property [get_pins u_trellis/$root] slew_max_rise]
set pin_slew [expr {$flat_root - ($view_root - $view_setting)}]
set slew_ok [expr {abs($view_setting - $setting) < 1e-6 && abs($pin_slew - $setting) <= $tolerance}]
puts [format "flat: partition clock slew at %s %.3f ns, in the views %.3f ns" $root $flat_root $view_root]
puts [format "flat: partition clock pin slew %.3f ns, setting %.3f ns (views written with %.3f), tolerance %.3f ns, %s" \
  $pin_slew $setting $view_setting $tolerance [expr {$slew_ok ? "met" : "missed"}]]

# Report setup and hold with the worst paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns
puts [format "flat: %s %s setup %.3f ns hold %.3f ns" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {$setup < 0 || $hold < 0 || !$slew_ok} {
  puts "flat: FAIL $mode $corner"
  exit 1
}
puts "flat: PASS $mode $corner"
