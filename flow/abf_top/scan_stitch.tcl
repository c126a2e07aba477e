# CHAINS OF THE TOP
# Chains are stitched by location once the cells have a first place: the six
# clk_core chains each take a column of the spine, and every chain runs from
# the north edge (scan_in) to the south edge (scan_out) in a serpentine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_ports {
  clk_core {16 17 18 19 20 21}
  clk_fabric {22}
  clk_reg {23}
}
set ::scan_band [expr { 40 * $dbu }]

# CLOCK OF A FLOP
# Walks back from a clock pin through buffers, inverters and gating cells to
# the clock port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
    $q connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_ports $port] } {
    utl::error FLW 1 "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# SYNCHRONIZERS
# A first stage is always followed by its own second stage, the flop that it
# feeds, so that no chain ends on it and its output reaches no other flop.
set follower [dict create]
dict for {port flops} $domains {
  foreach inst $flops {
    if { ![string match *stage1* [$inst getName]] } {
      continue
    }
    foreach iterm [[output_net $inst] getITerms] {
      set next [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "D" && [[$next getMaster] isSequential] } {
        dict set follower [$inst getName] $next
      }
    }
    if { ![dict exists $follower [$inst getName]] } {
      utl::error FLW 2 "scan: no second stage found after [$inst getName]"
    }
  }
}

# ORDER BY LOCATION
proc serpentine { units } {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr { -int($y / $::scan_band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# STITCH
dict for {port flops} $domains {
  set seconds [dict values $follower]
  set units {}
  foreach inst $flops {
    if { [lsearch -exact $seconds $inst] >= 0 } {
      continue
    }
    if { [dict exists $follower [$inst getName]] } {
      lappend units [list $inst [dict get $follower [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }

  set bits [dict get $chain_ports $port]
  set columns [llength $bits]
  set units [lsort -command {apply {{a b} {
    expr { [lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0] }
  }}} $units]
  set per_column [expr { int(ceil(double([llength $units]) / $columns)) }]

  for { set column 0 } { $column < $columns } { incr column } {
    set bit [lindex $bits $column]
    set first [expr { $column * $per_column }]
    set chain [serpentine [lrange $units $first [expr { $first + $per_column - 1 }]]]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    set length 0
    foreach unit $chain {
      foreach inst $unit {
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_enable
        set net [output_net $inst]
        incr length
      }
    }

    # The port is tied low in the RTL until the chain exists. The tie cell goes
    # once no port reads it.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    if { $old_net != "NULL" } {
      $scan_out disconnect
      if { [llength [$old_net getBTerms]] == 0 } {
        foreach iterm [$old_net getITerms] {
          if { [string match *tielo* [[[$iterm getInst] getMaster] getName]] } {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if { [llength [$old_net getITerms]] == 0 } {
          odb::dbNet_destroy $old_net
        }
      }
    }
    $scan_out connect $net
    puts "scan: chain $bit on $port, $length flops"
  }
}
