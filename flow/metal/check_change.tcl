# Design rules around the changed nets

# The scratch session held its neighbours as special wiring, whose spacing the router judges more loosely than a
# signal net's, so the patched database is checked again with every net as it will be signed off.
read_db $::env(METAL_CHECK_DB)
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(METAL_NETS)]]] "\n"]
if {[file exists $::env(METAL_RELEASED)]} {
  set changed [concat $changed [split [string trim [read [open $::env(METAL_RELEASED)]]] "\n"]]
}

# Bound the changed nets' pins, 20 um around
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set box {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {![llength $box]} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
puts "check: [llength $changed] changed nets within [lmap edge $box {expr {$edge / 1000.0}}] um"

# Check the box with the router's own checker
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die [$block getDieArea]
  set step [expr {4200}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
set die [$block getDieArea]
set box [list [expr {max([lindex $box 0], [$die xMin])}] [expr {max([lindex $box 1], [$die yMin])}] \
  [expr {min([lindex $box 2], [$die xMax])}] [expr {min([lindex $box 3], [$die yMax])}]]
drt::check_drc -box $box -output_file $::env(METAL_CHECK_REPORT) -marker_name change
set markers [[$block findMarkerCategory change] getMarkerCount]
puts "check: $markers violations"

# Release every held net in a violation for the next round
# The checker prints names without the database's escapes, so both sides are compared without them.
set stored [dict create]
foreach net [$block getNets] {
  dict set stored [string map {"\\" ""} [$net getName]] [$net getName]
}
set plain_changed [lmap name $changed {string map {"\\" ""} $name}]
set neighbours {}
set report [open $::env(METAL_CHECK_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[string match "net:*" $source]} {
        set name [string map {"\\" ""} [string range $source 4 end]]
        if {[lsearch -exact $plain_changed $name] < 0 && [dict exists $stored $name]} {
          set name [dict get $stored $name]
          if {[lsearch -exact $neighbours $name] < 0} {
            lappend neighbours $name
          }
        }
      }
    }
  }
}
close $report
if {$markers == 0} {
  puts "check: PASS"
} elseif {[llength $neighbours]} {
  set handle [open $::env(METAL_RELEASED) a]
  foreach name $neighbours {
    puts $handle $name
    puts "check: releasing $name"
  }
  close $handle
  puts "check: RELEASE, route again with [llength $neighbours] more nets"
} else {
  puts "check: FAIL, violations between changed nets alone"
}
