# Trellis partition power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails joined straight to TopMetal1 stripes, which become the partition's supply pins
# Metal2 to Metal5 carry only signals here, so the top's nets and stripes never need to cross inside.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SUPPLY_WIDTH) -pitch $::env(SUPPLY_PITCH) \
  -offset $::env(SUPPLY_OFFSET) -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
