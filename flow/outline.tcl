# Outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the logic that stays once the floorplan removes ABC's buffers
set logic_area 0.0
set scan_growth 0.0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {$name ne $::env(HARD_BLOCK)} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set logic_area [expr {$logic_area + $area}]

  # Count each flop at the size of its scan twin
  if {[string match sg13g2_dfrbp* $name]} {
    set twin [$db findMaster [string map {sg13g2_d sg13g2_sd} $name]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}
set cell_area [expr {$logic_area + $scan_growth}]

# Add the hardened block's own cells, which the starting utilization counts in place of its outline
set block_cells 0.0
if {$::env(HARD_BLOCK) ne ""} {
  set handle [open $::env(HARD_BLOCK_AREA)]
  set block_cells [string trim [read $handle]]
  close $handle
}
set counted [expr {$cell_area + $macro_area + $block_cells}]

# Size the core at the stated density and aspect, on whole sites and row pairs
set row 3.78
set site 0.48
set core_area [expr {$counted / $::env(CELL_DENSITY)}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height [expr {$width * $::env(CORE_ASPECT)}]
set width [expr {ceil($width / $site) * $site}]
set height [expr {ceil($height / (2 * $row)) * 2 * $row}]
set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site) * $site}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row) * $row}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]

# Report the derivation
puts [format "outline: logic %.0f um2, %d flops grow %.0f um2 with scan, macros %.0f um2, hardened block cells %.0f um2" \
  $logic_area $flops $scan_growth $macro_area $block_cells]
puts [format "outline: %.0f um2 at density %.2f gives a core of %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $counted $::env(CELL_DENSITY) $width $height [expr {100.0 * $counted / ($width * $height)}] $die_width $die_height]

# Keep the figures for the level above and the floorplan check
set handle [open $::env(RESULTS_DIR)/cell_area.txt w]
puts $handle [format "%.1f" $cell_area]
close $handle
set handle [open $::env(RESULTS_DIR)/outline.json w]
puts $handle [format "{\"logic_um2\": %.1f, \"flops\": %d, \"scan_growth_um2\": %.1f, \"cell_um2\": %.1f, \"macro_um2\": %.1f, \"block_cells_um2\": %.1f, \"counted_um2\": %.1f, \"density\": %s, \"core\": \[%s\], \"die\": \[%s\]}" \
  $logic_area $flops $scan_growth $cell_area $macro_area $block_cells $counted $::env(CELL_DENSITY) \
  [join $::env(CORE_AREA) ", "] [join $::env(DIE_AREA) ", "]]
close $handle
