# Scan replacement

# Swap every flop for its scan twin while no grid exists, since scan_replace stops on this kit once the grid is built
scan_replace

# Check that no flop without scan is left
set block [ord::get_db_block]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $name]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $name]} {
    lappend scan_flops $inst
  }
}
if {[llength $plain]} {
  utl::error FLW 910 "scan: [llength $plain] flops without scan, first [lindex $plain 0]"
}
puts "scan: [llength $scan_flops] scan flops, none without scan"

# Join the scan enables to scan_en
# Until the chains are stitched after placement, each scan data input is held at scan_en as well, which is constant
# in both modes, so that no input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $scan_enable
    }
  }
}
