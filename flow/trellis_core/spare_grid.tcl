# Spare cluster points on a checkerboard

# Take every other point of a square grid over the core
# The diamonds of an x + y reach tile the plane on a checkerboard. The pitch is the reach less the margin and the
# search range of a cluster's shift, so that every row point is within reach with the clusters where they land.
set spare_cover 0
set pitch [expr {$limit - $search}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set levels [expr {int(ceil(double($core_height) / $pitch))}]
for {set level 0} {$level <= $levels} {incr level} {
  for {set column 0} {$column <= $columns} {incr column} {
    if {($level + $column) % 2} continue
    lappend points [list [expr {$core_x + $column * $core_width / $columns}] \
                         [expr {$core_y + $level * $core_height / $levels}]]
  }
}
puts [format "spares: checkerboard of %d by %d points at %.1f by %.1f um" [expr {$columns + 1}] [expr {$levels + 1}] \
  [expr {double($core_width) / $columns / $dbu}] [expr {double($core_height) / $levels / $dbu}]]
