# Synthesis ties the test enable of every inferred clock gate low. Join each one
# to scan_en, so that the gates open in shift and their enables are tested in
# capture.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  set old [$pin getNet]
  if {$old eq $scan_en} {
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr joined

  # Drop the tie cell once nothing else reads it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[[$driver getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}
puts "Joined the test enable of $joined clock gates to scan_en"
