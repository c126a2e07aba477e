source $::env(CONSTRAINTS_DIR)/abf_top.func.sdc

# Placement and repair must see the shift paths and buffer the scan enable
# tree, so the flow leaves scan_en free. Sign-off holds it in each mode.
# scan_mode keeps its functional value, since the bypass of the reset
# synchronizers and stages would put the reset ports' budget on every reset
# pin.
unset_case_analysis [get_ports scan_en]
