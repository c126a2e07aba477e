# No layer below Metal5 crosses an SRAM strip from north to south, so a tree
# net that joins a channel between two strips to the logic runs round a
# strip's end. Here the registers and SRAM clocks in each channel are taken
# off their clock net before the tree is built. Each side of a channel gets a
# buffer at the channel's mouth, beside the narrower strip's end, which drives
# that side's sinks. The builder sees a mouth as a sink on the logic side, and
# builds the tree below it inside the channel.

# The flow sources this file inside a procedure
global block scale db clock_buffer site row_height core

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_buffer [$db findMaster sg13g2_buf_8]
set site [expr {round(0.48 * $scale)}]
set row_height [expr {round(3.78 * $scale)}]
set core [$block getCoreArea]

# STRIPS AND CHANNELS
set strips [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set strips [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $strips]

# A channel reaches a little into the strips, where their clock pins lie
set pin_depth [expr {round(10.0 * $scale)}]
set channels {}
foreach upper [lrange $strips 0 end-1] lower [lrange $strips 1 end] {
  set narrow [expr {[[$upper getBBox] getDX] < [[$lower getBBox] getDX] ? $upper : $lower}]
  lappend channels [list [[$narrow getBBox] xMin] [expr {[[$lower getBBox] yMax] - $pin_depth}] \
                         [[$narrow getBBox] xMax] [expr {[[$upper getBBox] yMin] + $pin_depth}]]
}

proc in_box {box x y} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

proc snap_to_rows {x y} {
  global site row_height core
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  list $x $y
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc clock_loads {net} {
  lmap term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set term
  }
}

# CLOCK NETS
# The port's net and every gated net below it
set clock_nets [list [[$block findBTerm clk_core] getNet]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach term [clock_loads [lindex $clock_nets $index]] {
    set inst [$term getInst]
    if {![is_clock_gate $inst]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend clock_nets $output }
  }
}

proc make_buffer {name x y source loads} {
  global block clock_buffer
  set inst [odb::dbInst_create $block $clock_buffer $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  $inst setLocation {*}[snap_to_rows $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc term_x {term} { lindex [$term getAvgXY] 1 }
proc term_y {term} { lindex [$term getAvgXY] 2 }

# CHANNEL BRANCHES
set mouths 0
set channel_index 0
foreach channel $channels {
  incr channel_index
  lassign $channel x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2}]
  set level [expr {($y1 + $y2) / 2 - $row_height / 2}]
  foreach net $clock_nets {
    set found {}
    foreach term [clock_loads $net] {
      if {[in_box $channel [term_x $term] [term_y $term]]} { lappend found $term }
    }
    if {![llength $found]} continue
    set name [string map {/ _ \\ {} [ _ ] _} [$net getName]]
    foreach side {west east} {
      set group [lmap term $found {
        if {($side eq "west") != ([term_x $term] < $middle)} continue
        set term
      }]
      if {![llength $group]} continue
      set group [lsort -command {apply {{a b} {expr {[term_x $a] - [term_x $b]}}}} $group]

      # A mouth takes at most 64 sinks. Further mouths stack a row apart.
      set mouth_x [expr {$side eq "west" ? $x1 - round(14.0 * $scale) : $x2 + round(4.0 * $scale)}]
      for {set first 0} {$first < [llength $group]} {incr first 64} {
        set mouth_y [expr {$level + ($first / 64) * $row_height}]
        make_buffer clock_channel${channel_index}_${side}_${name}_[expr {$first / 64}] \
          $mouth_x $mouth_y $net [lrange $group $first [expr {$first + 63}]]
        incr mouths
      }
    }
  }
}
puts "clock plan: [llength $channels] channels, $mouths mouth buffers"
