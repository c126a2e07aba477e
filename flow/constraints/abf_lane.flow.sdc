# The flow repairs the link ports to 0.725 ns more than sign-off's budget,
# that is to 6.052 ns outside the lane, as the lane was built before the
# budget counted setup and derate apart. Repaired to the budget alone, a
# rebuild spent its effort elsewhere and left the beam unit at -0.092 ns, the
# link inputs in shift at -0.046 ns and three slew pins over 0.8 ns (lane
# rebuild at 411d372).
set ::link_margin 0.725
source $::env(CONSTRAINTS_DIR)/abf_lane.func.sdc

# Placement and repair must see the shift paths too, so the flow leaves scan_en
# free. Sign-off holds it in each mode. scan_mode keeps its functional value,
# since the bypass of the reset stages would put the port's budget on every
# reset pin.
unset_case_analysis [get_ports scan_en]
