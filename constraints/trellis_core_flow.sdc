# Trellis partition, implementation

# Functional constraints with scan_en left free
# Placement and the tree then time the shift paths into each scan data input beside the functional ones, and repair
# their hold. Sign-off holds scan_en by case analysis in each mode.
source constraints/trellis_core_func.sdc
unset_case_analysis [get_ports scan_en]
