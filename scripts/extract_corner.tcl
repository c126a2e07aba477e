# The kit's extraction rules hold one corner. The slow and fast views scale
# the extracted capacitance by 1.12 and 0.88, as sign-off scales it.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(VIEW_CORNER)]

read_db $::env(VIEW_ODB)
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_SPEF)
