# Leaf balance. The builder and the channel branches leave the leaves of the
# tree spread by some tenths of a nanosecond, more once the wires are routed.
# A leaf is the cell that drives register or SRAM clock pins, timed by the mean
# arrival of its sinks. Before routing, a stage whose leaves are all late and
# that hangs below a delay buffer moves one delay up the chain. A stage whose
# leaves are all early gets buffers in front of its clock input, at the
# highest stage that can take them, so that one chain serves a whole branch.
# The caller has loaded parasitics and propagated the clocks.

proc leaf_sink {term} {
  set cell [[[$term getInst] getMaster] getName]
  expr {[string match sg13g2_sdf* $cell] && [[$term getMTerm] getName] eq "CLK"
        || [string match RM_* $cell] && [[$term getMTerm] getName] eq "A_CLK"}
}

proc is_stage {inst} {
  regexp {^sg13g2_(buf_|inv_|[a-z]*lgcp)} [[$inst getMaster] getName]
}

proc stage_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  return "NULL"
}

proc stage_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return "NULL"
}

proc sta_pin {term} {
  get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# A name that no cell or net of an earlier round holds
proc pad_name {block tag} {
  while 1 {
    set name ${tag}_pad_[incr ::clock_pad_count]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_clock] eq "NULL"} { return $name }
  }
}

# A buffer in front of the given clock inputs, all on one net, placed at x y
proc insert_pad {block master name terms x y} {
  set source [[lindex $terms 0] getNet]
  set pad [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  [$pad findITerm A] connect $source
  [$pad findITerm X] connect $net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# STAGES
# Buffers and clock gates from the clock port down, each with its own sinks
# and the stages that it drives
proc tree_stages {block} {
  set stages [dict create]
  set queue {}
  foreach term [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$term isInputSignal] && [is_stage [$term getInst]]} { lappend queue [list [$term getInst] ""] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst parent
    set name [$inst getName]
    if {[dict exists $stages $name]} continue
    set allowance 0.0
    if {$parent ne ""} { set allowance [dict get $stages $parent allowance] }
    if {[string match clock_channel* $name]} { set allowance $::clock_channel_allowance }
    set net [stage_output $inst]
    set sinks {}
    set children {}
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[leaf_sink $term]} {
          lappend sinks $term
        } elseif {[is_stage [$term getInst]]} {
          lappend children [[$term getInst] getName]
          lappend queue [list [$term getInst] $name]
        }
      }
    }
    dict set stages $name [dict create parent $parent sinks $sinks children $children allowance $allowance]
  }
  return $stages
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach term $sinks {
    set sum [expr {$sum + [get_property [sta_pin $term] arrival_max_rise]}]
  }
  expr {$sum / [llength $sinks]}
}

# A leaf's arrival with the allowance of its branch
proc leaf_arrival {stage} {
  expr {[mean_arrival [dict get $stage sinks]] + [dict get $stage allowance]}
}

# The latest leaf below each stage
proc latest_below {stages name memo_name} {
  upvar $memo_name memo
  if {[info exists memo($name)]} { return $memo($name) }
  set stage [dict get $stages $name]
  set latest -1e9
  if {[llength [dict get $stage sinks]]} { set latest [leaf_arrival $stage] }
  foreach child [dict get $stage children] {
    set latest [expr {max($latest, [latest_below $stages $child memo])}]
  }
  set memo($name) $latest
}

# The earliest leaf below each stage
proc earliest_below {stages name memo_name} {
  upvar $memo_name memo
  if {[info exists memo($name)]} { return $memo($name) }
  set stage [dict get $stages $name]
  set earliest 1e9
  if {[llength [dict get $stage sinks]]} { set earliest [leaf_arrival $stage] }
  foreach child [dict get $stage children] {
    set earliest [expr {min($earliest, [earliest_below $stages $child memo])}]
  }
  set memo($name) $earliest
}

# The stage moves from the delay's output to its input, one delay earlier.
# A delay left without loads goes. Only unrouted nets are changed: on the
# routed lane a stage moved onto the clock trunk left the trunk open after
# the incremental route.
proc retap {block inst delay} {
  set input [stage_input $inst]
  set source [[$delay findITerm A] getNet]
  set output [$input getNet]
  if {[$source getWire] ne "NULL" || [$output getWire] ne "NULL"} { return 0 }
  $input disconnect
  $input connect $source
  set loads [lmap term [$output getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {![llength $loads]} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
  return 1
}

# The arrival that all but a small share of the sinks reach
proc leaf_target {stages share} {
  set weighted {}
  dict for {name stage} $stages {
    set sinks [dict get $stage sinks]
    if {[llength $sinks]} { lappend weighted [list [leaf_arrival $stage] [llength $sinks]] }
  }
  set weighted [lsort -real -index 0 -decreasing $weighted]
  set total [tcl::mathop::+ {*}[lmap pair $weighted { lindex $pair 1 }]]
  set seen 0
  foreach pair $weighted {
    incr seen [lindex $pair 1]
    if {$seen > (1.0 - $share) * $total} { return [lindex $pair 0] }
  }
  return [lindex $weighted end 0]
}

proc leaf_spread {stages} {
  set values {}
  dict for {name stage} $stages {
    if {[llength [dict get $stage sinks]]} { lappend values [leaf_arrival $stage] }
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# A pass either moves late stages up, or puts up to four buffers in front of
# every highest stage that is early by at least three quarters of a step.
# Leaves below a channel mouth count as later by the allowance.
proc balance_leaves {tag passes share step allowance refresh} {
  set ::clock_channel_allowance $allowance
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster sg13g2_buf_2]
  set large [[ord::get_db] findMaster sg13g2_buf_8]
  set ::clock_pad_count 0
  set stages [tree_stages $block]
  set target [leaf_target $stages $share]
  lassign [leaf_spread $stages] count earliest latest
  puts [format "clock leaves: %d leaves from %.3f to %.3f ns, target %.3f ns" $count $earliest $latest $target]

  set added 0
  set removed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # Every arrival is read before the first buffer goes in, since each
    # read after a change times the whole design again
    set stages [tree_stages $block]
    array unset memo
    array unset first
    set own [dict create]
    dict for {name stage} $stages {
      latest_below $stages $name memo
      earliest_below $stages $name first
      if {[llength [dict get $stage sinks]]} { dict set own $name [leaf_arrival $stage] }
    }
    set padded 0

    # A stage whose leaves are all late, below a delay buffer or pad, moves
    # one delay up the chain, once on each path in a pass
    set shortened [dict create]
    dict for {name stage} $stages {
      set parent [dict get $stage parent]
      if {$parent ne "" && [dict exists $shortened $parent]} {
        dict set shortened $name 1
        continue
      }
      set excess [expr {[earliest_below $stages $name first] - $target}]
      if {$excess < $step || $excess > 10.0 || ![regexp {delaybuf_|_pad_} $parent]} continue
      set delay [$block findInst $parent]
      set source [[$delay findITerm A] getNet]
      set loads [lmap term [$source getITerms] { if {![$term isInputSignal]} continue; set term }]
      if {[llength $loads] >= 8} continue
      if {![retap $block [$block findInst $name] $delay]} continue
      dict set shortened $name 1
      incr removed
      incr padded
    }
    if {$padded} {
      eval $refresh
      continue
    }
    dict for {name stage} $stages {
      set slack [expr {$target - [latest_below $stages $name memo]}]
      if {$slack < 0.75 * $step || $slack > 10.0} continue
      set parent [dict get $stage parent]
      if {$parent ne "" && $target - [latest_below $stages $parent memo] >= 0.75 * $step} continue
      set inst [$block findInst $name]
      set input [stage_input $inst]
      if {$input eq "NULL"} continue
      lassign [$inst getLocation] x y
      set count [expr {max(1, min(4, int($slack / (1.5 * $step))))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_pad $block $small [pad_name $block $tag] [list $input] $x $y
        incr added
      }
      incr padded
    }

    # A stage that drives both sinks and further stages, and is late through
    # the stages, gets a buffer of its own for its early sinks. Later passes
    # pad that buffer like any leaf.
    dict for {name stage} $stages {
      set sinks [dict get $stage sinks]
      if {![llength $sinks] || ![llength [dict get $stage children]]} continue
      if {$target - [latest_below $stages $name memo] >= 0.75 * $step} continue
      if {$target - [dict get $own $name] < 0.75 * $step} continue
      lassign [[$block findInst $name] getLocation] x y
      insert_pad $block $large [pad_name $block $tag] $sinks $x $y
      incr added
      incr padded
    }
    if {!$padded} break
    eval $refresh
  }
  lassign [leaf_spread [tree_stages $block]] count earliest latest
  puts [format "clock leaves: %d buffers added, %d stages moved up a delay, now %.3f to %.3f ns" \
    $added $removed $earliest $latest]
}
