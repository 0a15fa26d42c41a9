# Clock slew at every pin of the tree

# Read the corner's libraries, the layout and the mode
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_db $::env(SLEW_DB)
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLEW_RULES)

# Walk each clock from its sources to the registers
# The walk passes through buffers, inverters, muxes and clock gates, and stops at flops, latches and macros. A clock
# gate is a latch to the database, so it is told by its name.
set block [ord::get_db_block]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}
set seen [dict create]
set tree {}
while {[llength $frontier]} {
  set driver [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  # Find a port's net through the database, since the timer gives none for a top-level pin
  set port [$block findBTerm [get_full_name $driver]]
  if {$port ne "NULL"} {
    set nets [get_nets -quiet [[$port getNet] getName]]
  } else {
    set nets [get_nets -quiet -of_objects $driver]
  }
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      dict set seen $name 1
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        if {![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend tree $output
          lappend frontier $output
        }
      }
    }
  }
}

# Read the slew at every pin of the tree
set limit $::env(SLEW_LIMIT)
set worst 0.0
set worst_pin none
set over 0
foreach pin $tree {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "over %s %.3f ns" [get_full_name $pin] $slew]
    }
  }
}
puts [format "SLEW %d %.4f %s %d" [llength $tree] $worst $worst_pin $over]
