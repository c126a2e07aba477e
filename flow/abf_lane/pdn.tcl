# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The Metal1 rails join the TopMetal1 straps, which are also the supply pins,
# through via stacks where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# Metal5 runs east to west like the rails. In the core grid it would be the
# rails' next layer up, which they never cross, and pdngen then takes every
# rail as unjoined and fails its channel repair (PDN-0179). A second grid of the
# same domain holds the Metal5 straps and ties them to TopMetal1 alone. Each
# strap is centred on a rail of its own net, VSS five rows above VDD, so no
# rail's via stack meets a strap of the other net.
#
# A strap on the core's first or last rail is cut in half at the core edge, and
# its TopVia1 array then overlaps the rail's own (TV1.a). The straps stand on
# rails 1 and 6 of every ten, and the pattern moves up by two rows where one
# of them would be the last rail.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set rails [expr {round([[$block getCoreArea] dy] / double([$block getDbUnitsPerMicron]) / $row_height)}]
set first_rail 1
if {($rails - 1) % 10 in {0 5}} {
  set first_rail 3
}
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width 2.0 -spacing [expr {5 * $row_height - 2.0}] \
  -pitch [expr {10 * $row_height}] -offset [expr {$first_rail * $row_height}] -starts_with POWER
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north to south on Metal4, VDD! below VDDARRAY! in the
# same columns. Metal5 straps every 20 um cross both parts of each column.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
