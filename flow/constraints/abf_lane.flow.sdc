source $::env(CONSTRAINTS_DIR)/abf_lane.func.sdc

# Placement and repair must see the shift paths too, so the flow leaves scan_en
# free. Sign-off holds it in each mode. scan_mode keeps its functional value,
# since the bypass of the reset stages would put the port's budget on every
# reset pin.
unset_case_analysis [get_ports scan_en]
