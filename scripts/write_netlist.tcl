# Cells without logic (fill, decap, taps, antenna diodes) stay out, as in the flow's own netlist
read_db $::env(VIEW_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || 1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
