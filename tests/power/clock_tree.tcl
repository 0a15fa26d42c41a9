# Clock tree drivers of a sign-off run

set run $env(CLOCK_RUN)
set out $env(CLOCK_OUT)
file mkdir $out

namespace eval ::so {}

# Read a variable that the power check's script sets
proc signoff_setting {script name} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} { error "$script sets no ::so::$name" }
  return [eval "set value $value"]
}

proc require {path what} {
  if {![file isfile $path]} {
    puts "clock tree: FAIL, no $what ($path)"
    exit 1
  }
  return $path
}

# Take the power check's database, libraries, parasitics and activity
set script [require $run/power/power.tcl "power check script"]
set database [require $run/layout/final.odb "final database"]
set spef [require [signoff_setting $script spef] "typical SPEF"]
set activity [require [signoff_setting $script annotate] "activity file"]
set libraries [lmap library [signoff_setting $script libs] { require $library "Liberty" }]
require $run/power/ports.sdc "port loads"
puts "clock tree: reading $database"

foreach library $libraries { read_liberty $library }
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $activity
puts "clock tree: database, parasitics and activity read"

set block [ord::get_db_block]

# Sum the centerline length of a routed net
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set next [$shape cget -point]
      set length [expr {$length + abs([$next getX] - $x) + abs([$next getY] - $y)}]
      set x [$next getX]
      set y [$next getY]
    }
  }
  return [ord::dbu_to_microns $length]
}

# Tell a clock cell from a sink by the pin that the net reaches
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_*lgcp_* $cell]} { return [expr {$pin eq "CLK"}] }
  if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} $cell]} { return [expr {$pin eq "A"}] }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# Walk each clock from its port, level by level
set table [open $out/drivers.tsv w]
puts $table [join {clock instance cell stage depth tree_level region gated net fanout sinks diodes pin_pf wire_pf \
  length_um internal_w switching_w leakage_w} \t]
set sinks [open $out/sinks.tsv w]
puts $sinks [join {clock pin cell driver} \t]
foreach clock {clk reg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock tree: FAIL, no port $clock"
    exit 1
  }
  set front [list [list [$port getNet] $clock 0 -1 "" 0]]
  set drivers 0
  set clock_pins 0
  set dummies {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net driver depth tree_level region gated
      set fanout 0
      set count 0
      set diodes 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_antennanp"} {
          incr diodes
          continue
        }
        incr fanout
        if {[passes_clock $iterm]} {
          set output [output_iterm $inst]
          if {$output eq "NULL"} {
            lappend dummies [list $inst $depth $tree_level $region $gated]
            continue
          }
          set name [$inst getName]
          set child_region $region
          set child_gated $gated
          set child_level [expr {$tree_level < 0 ? -1 : $tree_level + 1}]
          if {[regexp {^clock_feed_(.*)_\d+$} $name -> feed]} {
            set child_region $feed
          } elseif {[string match *lgcp* $cell]} {
            set child_gated 1
            set child_level 0
          } elseif {$tree_level < 0 && ![string match clock_* $name]} {
            set child_level 1
          }
          if {$child_region eq "" && $clock eq "reg_clk"} { set child_region reg_clk }
          lappend next [list [$output getNet] $inst [expr {$depth + 1}] $child_level $child_region $child_gated]
        } else {
          incr count
          set from [expr {$driver eq $clock ? $clock : [$driver getName]}]
          puts $sinks [join [list $clock [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] $cell \
            [string map {\\ {}} $from]] \t]
        }
      }
      incr clock_pins $count
      if {$driver eq $clock} continue

      # Give each driver its stage, loads and power
      set name [$driver getName]
      set cell [[$driver getMaster] getName]
      if {$name eq "clock_root"} {
        set stage root
      } elseif {[string match clock_feed_* $name]} {
        set stage feed
      } elseif {[string match clock_delay_* $name]} {
        set stage delay
      } elseif {[string match *lgcp* $cell]} {
        set stage gate
      } elseif {$count} {
        set stage leaf
      } else {
        set stage tree
      }
      set sta_net [sta::find_net [$net getName]]
      set pin_load [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] * 1e12}]
      set wire_load [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e12}]
      set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
      puts $table [join [list $clock [string map {\\ {}} $name] $cell $stage $depth $tree_level $region $gated \
        [string map {\\ {}} [$net getName]] $fanout $count $diodes $pin_load $wire_load [wire_length $net] \
        {*}[lrange $power 0 2]] \t]
      incr drivers
    }
    set front $next
  }

  # List the tree builder's dummy loads, which pass the clock to an open output
  foreach entry $dummies {
    lassign $entry inst depth tree_level region gated
    set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    puts $table [join [list $clock [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] dummy \
      [expr {$depth + 1}] $tree_level $region $gated "" 0 0 0 0 0 0 {*}[lrange $power 0 2]] \t]
  }
  puts "clock tree: $clock has $drivers drivers, [llength $dummies] dummy loads and $clock_pins clock pins"
}
close $table
close $sinks
puts "clock tree: tables written to $out"
