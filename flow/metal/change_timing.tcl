# Timing of the metal change on the flow's extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set failed 0

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return [lsort -unique $found]
}

# Report the worst slack of the whole top
puts [format "change: top setup %.3f ns at slow, hold %.3f ns at fast" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Report each changed net's worst paths through it
proc worst {net corner delay} {
  sta::redirect_string_begin
  report_checks -through [get_nets $net] -corner $corner -path_delay $delay -digits 3
  set text [sta::redirect_string_end]
  if {[regexp {Endpoint: (\S+)} $text -> endpoint] && [regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return [list $slack $endpoint]
  }
  return {}
}

# Paths from reg_clk's registers have no hold check, since the constraints bound that crossing by a maximum delay alone
set nets [names [get_nets rev13_*]]
foreach net $nets {
  set setup [worst $net slow max]
  set hold [worst $net fast min]
  if {![llength $setup]} {
    puts "change: FAIL no timed path through $net"
    set failed 1
    continue
  }
  set hold_text [expr {[llength $hold] ? [format "%6.3f ns" [lindex $hold 0]] : "none from clk"}]
  puts [format "change: %-32s setup %7.3f ns to %-44s hold %s" $net {*}$setup $hold_text]
  if {[lindex $setup 0] < 0 || ([llength $hold] && [lindex $hold 0] < 0)} {
    set failed 1
  }
}

# Report SOFT_STALL's set path from the transmitter's registers
set stall_flop [get_cells -of_objects [get_pins -of_objects [get_nets rev13_soft_stall] -filter "direction == output"]]
puts "change: SOFT_STALL register [get_full_name $stall_flop]"
report_checks -through [get_nets rev13_pointer_moved] -to [get_pins -of_objects $stall_flop -filter "name == D"] \
  -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -through [get_nets rev13_offered_twice_n] -to [get_pins -of_objects $stall_flop -filter "name == D"] \
  -corner slow -path_delay max -digits 3

# Show that soft_ready still reaches only the output register's enable
set reached [get_fanout -from [get_ports soft_ready] -endpoints_only -flat]
set registers [names [get_cells -of_objects $reached]]
puts "change: soft_ready reaches [llength $reached] register inputs on [llength $registers] registers: [join $registers { }]"
foreach register $registers {
  if {![string match "u_soft_tx.soft_*" $register] && ![string match "u_soft_tx.output_erased*" $register] && \
      ![string match "u_soft_tx.read_pointer*" $register]} {
    puts "change: FAIL soft_ready reaches $register"
    set failed 1
  }
}
foreach pin [names [get_fanout -from [get_ports soft_ready] -flat]] {
  if {[string match "spare_*" $pin]} {
    puts "change: FAIL soft_ready reaches the spare pin $pin"
    set failed 1
  }
}

if {$failed} {
  puts "change: FAIL"
  exit 1
}
puts "change: PASS"
