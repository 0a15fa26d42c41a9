# Equalizer top, implementation

# Functional constraints with scan_en left free
# Placement and the tree then time the shift paths into each scan data input beside the functional ones, and repair
# their hold. Sign-off holds scan_en by case analysis in each mode. test_mode stays at 0, because it only selects the
# reset bypass, whose pins are constant in shift.
source constraints/edge_eq_func.sdc
unset_case_analysis [get_ports scan_en]
