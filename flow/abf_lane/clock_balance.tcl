# The tree builder balances the gated branches against the free ones with
# chains of whole buffers (delaybuf_*), and its own delay model overshoots: it
# padded free registers and SRAMs by up to 20 buffers, 0.4 to 0.6 ns past the
# registers that no chain delays. Those registers set the target here, and
# each chain is shortened from the root down, by as many buffers as the
# earliest group of sinks below it can give up. A chain is never lengthened.

proc is_delay_buffer {inst} {
  return [string match *delaybuf_* [$inst getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return "NULL"
}

proc is_clock_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]}]
}

proc pin_name {term} {
  return [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# A chain runs on while each buffer drives exactly one further delay buffer
proc delay_chain {head} {
  set chain [list $head]
  while 1 {
    set loads {}
    foreach term [[output_net [lindex $chain end]] getITerms] {
      if {[$term isInputSignal]} { lappend loads [$term getInst] }
    }
    if {[llength $loads] != 1 || ![is_delay_buffer [lindex $loads 0]]} break
    lappend chain [lindex $loads 0]
  }
  return $chain
}

proc chain_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]]
        && [output_net [lindex [delay_chain [$driver getInst]] end]] ne $input} continue
    lappend heads $inst
  }
  return $heads
}

# Register and SRAM clock pins below a net, split into those that no further
# delay buffer separates from it and the heads of the further chains
proc sink_groups {net} {
  set direct {}
  set nested {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_clock_sink $inst]} {
      lappend direct [pin_name $term]
    } elseif {[is_delay_buffer $inst]} {
      lappend nested $inst
    } elseif {[output_net $inst] ne "NULL"} {
      lassign [sink_groups [output_net $inst]] more heads
      lappend direct {*}$more
      lappend nested {*}$heads
    }
  }
  return [list $direct $nested]
}

proc clock_sinks {net} {
  lassign [sink_groups $net] direct nested
  foreach head $nested {
    lappend direct {*}[clock_sinks [output_net [lindex [delay_chain $head] end]]]
  }
  return $direct
}

proc sink_arrivals {} {
  set arrival [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match sg13g2_sdf* $cell] && ![string match RM_* $cell]} continue
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrival
}

proc mean_arrival {pins arrival} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [dict get $arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# The least excess over the target of any group of sinks below a net
proc least_excess {net arrival target} {
  lassign [sink_groups $net] direct nested
  set excess 1e9
  if {[llength $direct]} {
    set excess [expr {[mean_arrival $direct $arrival] - $target}]
  }
  foreach head $nested {
    set below [least_excess [output_net [lindex [delay_chain $head] end]] $arrival $target]
    set excess [expr {min($excess, $below)}]
  }
  return $excess
}

proc above_unsettled_chain {inst settled} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_delay_buffer $driver] && ![dict exists $settled [$driver getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# TARGET
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [sink_arrivals]
set padded [dict create]
foreach head [chain_heads $block] {
  foreach pin [clock_sinks [output_net [lindex [delay_chain $head] end]]] { dict set padded $pin 1 }
}
set free [lmap pin [dict keys $arrival] { if {[dict exists $padded $pin]} continue; set pin }]
set target [mean_arrival $free $arrival]
puts [format "clock balance: %d of %d sinks behind no delay chain, mean arrival %.3f ns" \
  [llength $free] [dict size $arrival] $target]

# SHORTEN THE CHAINS
# Each pass settles the chains that have no unsettled chain above them, on
# arrivals timed afresh.
set settled [dict create]
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set arrival [sink_arrivals]
  set heads [lmap head [chain_heads $block] {
    if {[dict exists $settled [$head getName]] || [above_unsettled_chain $head $settled]} continue
    set head
  }]
  if {![llength $heads]} break
  foreach head $heads {
    set chain [delay_chain $head]
    foreach inst $chain { dict set settled [$inst getName] 1 }
    set excess [least_excess [output_net [lindex $chain end]] $arrival $target]
    set gain 0.0
    foreach inst $chain {
      set name [string map {\\ {}} [$inst getName]]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise]
                       - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$gain + $delay / 2 > $excess} break
      set gain [expr {$gain + $delay}]
      bypass $inst
      incr removed
    }
  }
}
estimate_parasitics -placement
puts "clock balance: $removed delay buffers removed"
