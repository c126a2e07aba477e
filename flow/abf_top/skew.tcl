# USEFUL SKEW: the capturing registers of the worst setup paths are clocked
# later, by a buffer on their leaf net, where the paths that they launch and
# the hold paths that they capture leave room for it.
#
# At 30a7014 sign-off read setup -0.737 ns at slow in the functional mode
# (runs/abf_top_chains_paths.txt). On the worst path, from one engine's
# read_select[12] to its scaler's adder register, the capturing register's
# clock arrives 0.236 ns before the launching one's, and the top's registers
# spread from 3.705 to 4.594 ns in the tree. The cells on the failing paths
# are at their largest size, so the skew between the two ends is what is
# left to use. The top's registers are also early against the lanes' (flat
# insertion 5.428 ns), so a later top register moves towards the clock plan,
# not away from it.
#
# Each round takes the endpoints that fail setup, and for each register that
# captures one it reads the room for a later clock: the worst setup slack of
# the paths that the register launches, less SKEW_SETUP_KEEP, and the worst
# hold slack at its data and reset inputs over both corners, less
# SKEW_HOLD_KEEP. The scan inputs (SCD, SCE) do not count: on the sizing
# stage's result at 30a7014 their hold slack was 0.06 to 0.36 ns at the
# failing registers, against 0.34 to 0.86 ns at D, and a short scan path
# carries no functional path, so the hold repair that follows pads it
# without slowing a setup path. A register with at least SKEW_STEP of room joins the group
# of its leaf net, and each group gets one buffer beside its registers,
# which drives their clock pins alone. Each round adds one buffer's delay at
# most, and the next round reads the timing again, so a register that needs
# more gets a second buffer below the first. Clock gates and the lanes are
# left alone: their clock pins also time enables and links.
#
# An SRAM is clocked later in the same way, by a buffer ahead of its A_CLK,
# where its read paths and the hold at its inputs leave room. On the layout
# of a6d57a2 each bank SRAM was clocked 0.74 ns before the engine registers
# that write it: its clock hangs beside the leaf of the register that takes
# its read data (post_cts.tcl), and the engines' registers lie behind their
# clock gates. Sign-off read -0.70 and -1.10 ns at the banks' data inputs,
# with +0.87 and +0.73 ns on their read paths. The hold at the inputs with
# more than SKEW_SRAM_PAD_SETUP of setup slack (the address, enables and
# some data bits) does not bound the room, since the hold repair that
# follows pads them without slowing a failing path; at a6d57a2 the banks'
# least hold slack at fast was 0.11 and 0.14 ns, at A_ADDR[3] and
# A_DIN[34].
#
# A register's late clock arrival also stays under SKEW_CEILING at slow.
# The first run of this stage (flow of f73f1b0) had no ceiling and clocked
# one engine's adder registers at up to 5.591 ns, later than the lanes'
# latest registers (5.428 ns), so the flat check's skew rose from 1.132 to
# 1.293 ns and its insertion from 5.428 to 5.591 ns. A ceiling of 5.0 ns,
# under the flat insertion limit of 5.1 ns, left the worst path as it was
# (-0.740 ns in the flow's timing, flow of 2c7e63a): late arrivals carry
# the OCV and aging derates, and the top's registers already reach about
# 4.9 ns. The ceiling therefore sits just under the lanes' latest register,
# so that no delayed register sets the flat design's latest clock arrival.
#
# Must run before the clock nets are held (eco_nets.tcl), since a held net
# takes no buffer.

# Room kept on the paths that a delayed register launches, at slow, in ns
set ::skew_setup_keep 0.10
# Room kept on its hold paths, over both corners, in ns; the hold stage's
# repair aims 0.05 ns above zero, so no new hold repair should be needed
set ::skew_hold_keep 0.10
# Least room for which a buffer is inserted, in ns; a buffer with up to
# eight register clock pins nearby takes about 0.1 ns at slow
set ::skew_step 0.15
set ::skew_rounds 6
set ::skew_ceiling 5.4
set ::skew_cell sg13g2_buf_4
# Setup slack at an SRAM input, in ns, from which its hold does not bound
# the SRAM's later clock. A later clock by d at slow gains d of setup there,
# and a hold pad costs about 2.8 times its delay at fast (an
# sg13g2_dlygate4sd3_1 took 0.691 ns at slow and 0.249 ns at fast on the
# layout of a6d57a2), so a pin with this much slack keeps it.
set ::skew_sram_pad_setup 0.15
# A later clock's delay at fast over its delay at slow, for the SRAMs' hold
set ::skew_sram_fast_share 0.4

# Worst slack over a cell's pins in one direction; min or max; {} if none
proc ::skew_pin_slack {cell direction kind skip} {
  set worst {}
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[lsearch -exact $skip [get_full_name $pin]] >= 0} continue
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The register clock pin of a standard cell or an SRAM, {} for a lane, a
# clock gate or a cell with none
proc ::skew_clock_pin {cell} {
  set db_inst [sta::sta_to_db_inst $cell]
  if {$db_inst eq "NULL"} { return {} }
  if {[::skew_is_sram $db_inst]} { return [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"] }
  if {[[$db_inst getMaster] isBlock]} { return {} }
  if {[string match *lgcp* [[$db_inst getMaster] getName]]} { return {} }
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { lappend found $pin }
  }
  if {[llength $found] != 1} { return {} }
  return [lindex $found 0]
}

proc ::skew_is_sram {db_inst} {
  return [string match RM_IHPSG13_* [[$db_inst getMaster] getName]]
}

# Room for a later clock at a register: {room limit clock_pin} with limit
# "launch", "hold" or "ceiling", or {} for a cell that takes none
proc ::skew_room {cell} {
  set clock_pin [::skew_clock_pin $cell]
  if {$clock_pin eq ""} { return {} }
  set launch [::skew_pin_slack $cell output max {}]
  set skip [list [get_full_name $clock_pin]]
  set sram [::skew_is_sram [sta::sta_to_db_inst $cell]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SCD SCE}} { lappend skip [get_full_name $pin] }
    # An SRAM input with setup room to spare takes hold padding without
    # slowing a failing path, so its hold sets no bound
    if {$sram} {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup > 1e20 || $setup >= $::skew_sram_pad_setup} {
        lappend skip [get_full_name $pin]
      }
    }
  }
  if {$sram} {
    set by_hold [::skew_sram_hold_room $cell $skip]
    set hold $by_hold
  } else {
    set hold [::skew_pin_slack $cell input min $skip]
    if {$hold ne ""} { set by_hold [expr {$hold - $::skew_hold_keep}] }
  }
  if {$launch eq "" || $hold eq ""} { return {} }
  set by_launch [expr {$launch - $::skew_setup_keep}]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { return {} }
  set by_ceiling [expr {$::skew_ceiling - $arrival}]
  if {$by_ceiling < min($by_launch, $by_hold)} { return [list $by_ceiling ceiling $clock_pin] }
  if {$by_launch < $by_hold} { return [list $by_launch launch $clock_pin] }
  return [list $by_hold hold $clock_pin]
}

# Room for a later SRAM clock by the hold at its inputs, in ns at slow; {}
# if no input is timed. A later clock shortens the hold paths at the fast
# corner by only SKEW_SRAM_FAST_SHARE of its delay at slow, so each corner's
# hold slack counts at its own scale. The path search returns seconds.
proc ::skew_sram_hold_room {cell skip} {
  set room {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact $skip [get_full_name $pin]] >= 0} continue
    foreach scene {slow fast} share [list 1.0 $::skew_sram_fast_share] {
      set ends [find_timing_paths -to $pin -path_delay min -scenes $scene]
      if {![llength $ends]} continue
      set slack [expr {[[lindex $ends 0] slack] * 1e9}]
      set by [expr {($slack - $::skew_hold_keep) / $share}]
      if {$room eq "" || $by < $room} { set room $by }
    }
  }
  return $room
}

# A register whose own launched paths leave it too little room gets it from
# the registers that capture those paths: each of them that has room is
# clocked later in the same round, and the next round reads the first
# register's room again (SKEW_PULL, how far below the failing register's
# launched slack a capturing register's path may lie).
set ::skew_pull 0.3

proc ::useful_skew {block} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set total 0
  for {set round 1} {$round <= $::skew_rounds} {incr round} {
    set groups [dict create]
    set seen [dict create]
    set failing 0
    set worst 0.0
    set pulled 0
    # Every path's endpoint is read before any property: a property read
    # between path reads stopped OpenROAD (Signal 11), as in size.tcl
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0] {
      lappend ends [lindex [[$end path] pins] 0]
    }
    set short {}
    foreach end $ends {
      incr failing
      set slack [get_property $end slack_max]
      if {$slack < $worst} { set worst $slack }
      set cell [get_cells -of_objects $end]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set found [::skew_room $cell]
      if {![llength $found]} continue
      lassign $found room limit clock_pin
      if {$room >= $::skew_step} {
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
      } elseif {$limit eq "launch"} {
        lappend short $clock_pin [expr {$room + $::skew_setup_keep + $::skew_pull}]
      }
    }
    # The capturing registers of the short ones' launched paths
    set captures {}
    foreach {clock_pin bound} $short {
      set pins {}
      foreach end [find_timing_paths -from $clock_pin -path_delay max -group_path_count 64 \
                     -endpoint_path_count 1 -slack_max $bound] {
        lappend pins [lindex [[$end path] pins] 0]
      }
      lappend captures {*}$pins
    }
    foreach end $captures {
      set cell [get_cells -of_objects $end]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set found [::skew_room $cell]
      if {![llength $found]} continue
      lassign $found room limit clock_pin
      if {$room < $::skew_step} continue
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
      incr pulled
    }
    puts [format "skew: round %d, %d failing endpoints, worst %.3f ns, %d leaf nets with registers that have room, %d registers taken for the launch room of others" \
      $round $failing $worst [dict size $groups] $pulled]
    if {![dict size $groups]} break
    set inserted 0
    dict for {net pins} $groups {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set n [llength $pins]
      insert_buffer -load_pins $pins -buffer_cell $::skew_cell -buffer_name skew_buffer \
        -net_name skew_net -location [list [expr {$x / $n / $unit}] [expr {$y / $n / $unit}]]
      incr inserted
    }
    # The new leaf nets are clock nets, like the net they came from
    foreach net [$block getNets] {
      if {[string match skew_net* [$net getName]] && [$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
      }
    }
    puts "skew: round $round, $inserted buffers inserted"
    report_wns
    incr total $inserted
  }
  puts "skew: $total buffers inserted in all"
  return $total
}
