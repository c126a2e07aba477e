# Nets that a repair or ECO round has changed, so that only their wires are
# destroyed and routed again. A net counts as changed when a cell on it is
# new, resized or moved, and also when its terminals differ from before: a
# repair that removes a buffer (UnbufferMove) or swaps a cell's input pins
# reconnects pins of cells that stay where they were. Judged by the cells
# alone, the last ECO at 67696a0 left two clock nets open, one of them
# (clknet_0_clk_fabric) with a load that its wire no longer reached.

# Master and location of every cell
proc ::cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Sorted cell and pin names on every signal net
proc ::net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

# Destroys the wires of every changed net and returns how many there were
proc ::reroute_changed_nets {block places terminals} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed [$net getName] $net
    }
  }
  set reconnected 0
  dict for {name now} [::net_terminals $block] {
    if {[dict exists $terminals $name] && [dict get $terminals $name] eq $now} continue
    if {![dict exists $changed $name]} { incr reconnected }
    dict set changed $name [$block findNet $name]
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "changed nets: [dict size $changed], of which $reconnected only by their terminals"
  return [dict size $changed]
}

# The repairs leave the clock tree alone: every clock net is held
# (dont-touch) through them and released after them. This was added when
# detailed routing stopped on a trunk net in the second repair round at
# b3b019a (DRT-0206, three of the five pins of clock_lanes_east_clk not
# reached), read then as a repair that had split the net. The net had kept
# its pins; its wire had been broken by the reroute of the round before
# (eco.tcl, trunk nets). Holding the clock nets changed nothing in the first
# round at a79964e, and it stays as a guard.
proc ::hold_clock_nets {block hold} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $hold
    incr count
  }
  puts "clock nets: [expr {$hold ? {held} : {released}}] $count"
}
