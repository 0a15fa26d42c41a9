# Spare cluster points by a cover of the rows

# The top's rows lie in narrow bands and channels, where a grid would leave most points off the rows, so its points
# come from a greedy cover of the row points, beginning beside the units that the configuration names. The spare
# stage then adds a cluster wherever a row point is still out of reach once the clusters stand on free sites.
set spare_cover 1

# Write the row points
set sample_file $::env(RESULTS_DIR)/spare_rows.txt
set handle [open $sample_file w]
foreach sample $samples {
  puts $handle [join $sample " "]
}
close $handle

# Seed a cluster beside each named unit, at its registers' centre
set seed_file $::env(RESULTS_DIR)/spare_seeds.txt
set handle [open $seed_file w]
foreach unit $::env(SPARE_UNITS) {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 982 "spares: no instance of $unit"
  }
  puts $handle [format "%.0f %.0f" [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  puts "spares: cluster beside $unit ($count registers)"
}
close $handle

# Cover the rows
set point_file $::env(RESULTS_DIR)/spare_points.txt
puts [exec python3 $::env(FLOW_DIR)/edge_eq/spare_cover.py --samples $sample_file --seeds $seed_file \
  --limit $limit --out $point_file]
set handle [open $point_file]
foreach line [split [string trim [read $handle]] "\n"] {
  lappend points [list [lindex $line 0] [lindex $line 1]]
}
close $handle
