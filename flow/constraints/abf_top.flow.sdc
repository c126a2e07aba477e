source $::env(CONSTRAINTS_DIR)/abf_top.func.sdc

# Placement and repair must see the shift paths and buffer the scan enable
# tree, so the flow leaves scan_en and scan_mode free. Sign-off holds them in
# each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
