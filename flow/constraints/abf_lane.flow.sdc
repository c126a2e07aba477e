source $::env(CONSTRAINTS_DIR)/abf_lane.func.sdc

# Placement and repair must see the shift paths too, so the flow leaves scan_en
# free. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
