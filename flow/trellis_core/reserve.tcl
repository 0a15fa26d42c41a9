# Free area for the soft-value change

source $::env(FLOW_DIR)/stitch.tcl

# Find where global placement put the soft-value formation
set block [ord::get_db_block]
set soft_cells 0
set x_sum 0.0
set y_sum 0.0
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {![$master isSequential]} {
    incr logic_cells
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {[string match u_soft* [$inst getName]]} {
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set y_sum [expr {$y_sum + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr soft_cells
  }
}
if {$soft_cells == 0} {
  utl::error FLW 940 "reserve: no instance of u_soft found"
}

# Block a square for 250 cells at half density in the middle of it
# Detailed placement then clears it, and the soft-value change removes the blockage and fills it. A hard blockage also
# keeps the tree builder and the repairs out until then.
set mean [expr {$logic_area / $logic_cells}]
set side [expr {sqrt(250 * $mean / 0.5)}]
set x_low [expr {$x_sum / $soft_cells - $side / 2}]
set y_low [expr {$y_sum / $soft_cells - $side / 2}]
odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
  [ord::microns_to_dbu [expr {$x_low + $side}]] [ord::microns_to_dbu [expr {$y_low + $side}]]
puts [format "reserve: %.0f um2 for 250 cells of %.1f um2 at half density, centred on %d soft-value cells at (%.1f, %.1f)" \
  [expr {$side * $side}] $mean $soft_cells [expr {$x_low + $side / 2}] [expr {$y_low + $side / 2}]]

# Create the spares, which keep out of the reserve
# ORFS sources this hook inside a procedure, and the spare stage's procedures share its variables at the global level.
uplevel #0 [list source $::env(FLOW_DIR)/spares.tcl]
