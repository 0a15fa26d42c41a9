# Top outline and metal option

# Derive the outline from the synthesized area, as at RTL freeze
source $::env(FLOW_DIR)/outline.tcl

# Hold the outline of the freeze
# A top with less logic would lose a site column or a row pair, and move the macros, pins, bands and grid with it.
set derived_core $::env(CORE_AREA)
set derived_die $::env(DIE_AREA)
set ::env(CORE_AREA) $::env(FIXED_CORE_AREA)
set ::env(DIE_AREA) $::env(FIXED_DIE_AREA)
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
puts [format "outline: fixed core %.2f x %.2f um (derived %s), die %s (derived %s)" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $derived_core $::env(DIE_AREA) $derived_die]
puts [format "outline: counted cells fill %.2f%% of the fixed core" \
  [expr {100.0 * $counted / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Rewrite the record with both outlines
set handle [open $::env(RESULTS_DIR)/outline.json w]
puts $handle [format "{\"logic_um2\": %.1f, \"flops\": %d, \"scan_growth_um2\": %.1f, \"cell_um2\": %.1f, \"macro_um2\": %.1f, \"block_cells_um2\": %.1f, \"counted_um2\": %.1f, \"density\": %s, \"core\": \[%s\], \"die\": \[%s\], \"derived_core\": \[%s\], \"derived_die\": \[%s\]}" \
  $logic_area $flops $scan_growth $cell_area $macro_area $block_cells $counted $::env(CELL_DENSITY) \
  [join $::env(CORE_AREA) ", "] [join $::env(DIE_AREA) ", "] [join $derived_core ", "] [join $derived_die ", "]]
close $handle

# Keep the metal option's tie cells
# The floorplan's tie repair replaces every tie cell that is not dont_touch, and the option needs both of its own.
set option_cells {}
foreach inst [$block getInsts] {
  if {[string match "*$::env(METAL_OPTION_INSTANCE)*" [$inst getName]] &&
      [[$inst getMaster] getName] in [list $::env(TIE_HIGH_CELL) $::env(TIE_LOW_CELL)]} {
    $inst setDoNotTouch 1
    lappend option_cells [$inst getName]
  }
}
if {[llength $option_cells] != 2} {
  utl::error FLW 990 "metal option: [llength $option_cells] tie cells under $::env(METAL_OPTION_INSTANCE), not 2"
}
puts "metal option: dont_touch on [join $option_cells {, }]"
