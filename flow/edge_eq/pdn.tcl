# Top power grid

# Supply nets, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the stripes' phase from the partition's first VSS pin, so that the stripes lie on its supply pins
set block [ord::get_db_block]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set partition [$block findInst u_trellis]
set pin [lindex [[lindex [[[$partition getMaster] findMTerm VSS] getMPins] 0] getGeometry] 0]
set centre [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2 + [lindex [$partition getLocation] 0]}]]
set offset [format %.3f [expr {fmod($centre - $core_lx, $::env(SUPPLY_PITCH))}]]
puts "grid: TopMetal1 stripes from [format %.2f [expr {$core_lx + $offset}]] um, on the partition's pins"

# Metal1 rails joined to TopMetal1 stripes, which are the top's supply pins
# The stripes keep the partition's pitch and its order of nets, VSS first, so that they join it through its pins.
# TopMetal2 is left to the chip's own supply.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SUPPLY_WIDTH) -pitch $::env(SUPPLY_PITCH) \
  -offset $offset -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Ring in the core margin on Metal5 and TopMetal1
# The partition and the halos of the macro rows cut every rail between the stripes east of the partition and the
# rest, so without the ring that part of the grid stands alone.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 2.2 -spacings 1.7 -core_offsets 1.5
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across each SRAM's Metal4 supply pins, joined up to TopMetal1
# The macros must lie on the 5 nm grid, or pdngen drops the Metal4 vias and then the straps as floating.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 19.8 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
