# LIBRARIES AND LAYOUT
foreach library [glob {*}$::env(VIEW_LIBERTY)] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them at the slow corner,
# with the tree built, so that the port budgets written out count from the
# routed tree's mean arrival and the late derate includes aging.
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)
