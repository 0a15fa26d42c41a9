# Top after the floorplan

source $::env(FLOW_DIR)/scan.tcl

# Clear dont_touch on the metal option's cells once the tie repair is done
# The grid stage's global_connect skips a dont_touch cell and would leave their supply pins open. They take it again
# after detailed placement, where they are fixed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*$::env(METAL_OPTION_INSTANCE)*" [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "metal option: dont_touch cleared on [$inst getName] until detailed placement"
  }
}
