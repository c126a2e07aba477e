# LEGALIZE: the stages on the routed top (eco.tcl, size.tcl, hold.tcl and
# electrical.tcl) legalize only their new, resized and moved cells. Every
# unchanged cell is locked, so that its nets keep their wires.
#
# The spine is nearly full where it meets the lanes' channels: within 25 um
# of the east link receivers 100 to 105% of the sites hold cells, against
# 87% at the spine's centre (5_5_hold.odb of a6d57a2). A cell that grows there
# finds no free site near it. On that build the electrical stage resized
# gen_link[3].u_rx/u_receive/storage[216] to sg13g2_sdfrbpq_2, and the
# legalizer put it 249 um from where it stood. Its net then ran 562 um, and
# sign-off read 1.154 ns of slew at its loads against 0.8 ns, where the stage
# had judged 0.83 ns before the resize. The sizing stage had moved 58 resized
# cells more than 20 um, and 30 more than 50 um.
#
# So a resized cell whose nets the legalizer makes more than LEGALIZE_WIRE
# longer (half-perimeter, all its nets together) goes back to its old size
# and place, locked there, and the legalizer runs again for the cells that
# it had put in those places. A new buffer whose nets grow as much is made
# one size smaller (down to sg13g2_buf_2) at the place that its stage
# chose, and legalized again. A cell that a stage moved on purpose, a new
# clock buffer and a hold buffer, whose delay is what it was chosen for,
# keep their size. How far the legalizer took each kind of cell, and which
# went beyond LEGALIZE_REACH, is printed. An undone cell gets back its old
# orientation too: the legalizer flips a cell to suit the row that it moves
# to, and on the build of ef6ba8d's RTL 66 undone cells stood in their old
# rows flipped, with their supply pins on the other rail (PSM-0069 in the
# final report). The orientation is set ahead of the location, since
# setOrient keeps the origin: set after it, a flip to MX put the cell one
# row lower, over its neighbours (DPL-0033 on 35 cells in the tree stage of
# the build by the flow of 1f732cc).
#
# The first form of the rule undid every resize moved more than 20 um. On
# the build of ef6ba8d's RTL (flow of 7fd0a4a) the sizing stage then undid
# 118 resizes, one of them fanout60604 (sg13g2_buf_8 back to sg13g2_buf_1),
# which drives 396 fF to one engine's clock gate enables: moved 28 um, it
# lengthened no net by much, and undone it left 2.49 ns of slew and the
# worst setup path (-1.626 ns at slow) at the hold stage.
set ::legalize_reach 20.0
set ::legalize_wire 40.0

# Half-perimeter wire over a cell's signal nets, in database units
proc ::legalize_wire_of {inst} {
  set total 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    set total [expr {$total + [$box dx] + [$box dy]}]
  }
  return $total
}

# ::legalize_changed block before label
#   before: the master and location of every cell ahead of the stage
#   (::cell_places of eco_nets.tcl). Returns the number of resizes undone.
proc ::legalize_changed {block before label} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set db [ord::get_db]
  set wanted [dict create]
  set locked {}
  set resized {}
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    dict set wanted $name [$inst getLocation]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {$old eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
      if {[lindex $old 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        continue
      }
    }
    lappend placed $inst
  }
  set wire [dict create]
  set orient [dict create]
  foreach inst [concat $resized $placed] {
    dict set wire [$inst getName] [::legalize_wire_of $inst]
    dict set orient [$inst getName] [$inst getOrient]
  }
  detailed_placement

  # Resized cells taken beyond the reach go back
  set undone {}
  foreach inst $resized {
    set name [$inst getName]
    lassign [dict get $wanted $name] x y
    lassign [$inst getLocation] nx ny
    set moved [expr {(abs($nx - $x) + abs($ny - $y)) / $unit}]
    set grown [expr {([::legalize_wire_of $inst] - [dict get $wire $name]) / $unit}]
    if {$grown <= $::legalize_wire} continue
    lassign [dict get $before $name] master ox oy
    set old_master [$db findMaster $master]
    if {$old_master eq "NULL"} { error "$label: no master $master for $name" }
    puts "$label: [[$inst getMaster] getName] at $name moved [format %.1f $moved] um, its nets [format %.1f $grown] um longer; back to $master"
    $inst swapMaster $old_master
    $inst setOrient [dict get $orient $name]
    $inst setLocation $ox $oy
    lappend undone $inst
  }
  # The undone cells are locked at their old places, which were legal for
  # their old sizes, and the cells that the first pass put there move
  if {[llength $undone] > 0} {
    foreach inst $undone {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $undone {
      $inst setPlacementStatus PLACED
    }
  }
  # New buffers taken beyond the reach are made one size smaller at the
  # place that the stage chose, and legalized again with every other cell
  # locked: a smaller buffer needs fewer free sites in a row
  set shrunk {}
  foreach inst $placed {
    set name [$inst getName]
    if {[dict exists $before $name] || [string match hold* [lindex [split $name /] end]]} continue
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || $size <= 2} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    lassign [dict get $wanted $name] x y
    if {([::legalize_wire_of $inst] - [dict get $wire $name]) / $unit <= $::legalize_wire} continue
    $inst swapMaster [$db findMaster sg13g2_buf_[expr {$size / 2}]]
    $inst setLocation $x $y
    lappend shrunk $inst
  }
  if {[llength $shrunk] > 0} {
    set held {}
    foreach inst [concat $resized $placed] {
      if {[lsearch -exact $shrunk $inst] >= 0} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  puts "$label: [llength $shrunk] new buffers made one size smaller"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # How far the legalizer took the cells that move
  foreach {kind cells} [list resized $resized "new or moved" $placed] {
    set far 0
    set worst 0.0
    foreach inst $cells {
      lassign [dict get $wanted [$inst getName]] x y
      lassign [$inst getLocation] nx ny
      set moved [expr {(abs($nx - $x) + abs($ny - $y)) / $unit}]
      if {$moved > $worst} { set worst $moved }
      if {$moved > $::legalize_reach} {
        incr far
        puts "$label: [[$inst getMaster] getName] at [$inst getName] legalized [format %.1f $moved] um from [format {%.1f %.1f} [expr {$x / $unit}] [expr {$y / $unit}]]"
      }
    }
    puts "$label: [llength $cells] $kind cells legalized, $far beyond [format %.0f $::legalize_reach] um, farthest [format %.1f $worst] um"
  }
  puts "$label: [llength $undone] resizes undone"
  check_placement -verbose
  return [llength $undone]
}

# ::placeable_point block x y toward_x toward_y
# A point for a new cell, in microns: the given one, or, where that lies on
# a hard placement blockage or a macro, the first point outside them on the
# way to (toward_x, toward_y), in steps of PLACEABLE_STEP. On the layout of
# a6d57a2 the electrical stage put repeaters halfway from a driver in the
# spine to loads in a lane's channel, over the lane, and the legalizer took
# them 121 to 404 um from there.
set ::placeable_step 5.0
proc ::placeable_point {block x y toward_x toward_y} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  if {![info exists ::placeable_boxes]} {
    set ::placeable_boxes {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      lappend ::placeable_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::placeable_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set length [expr {hypot($toward_x - $x, $toward_y - $y)}]
  set steps [expr {int(ceil($length / $::placeable_step))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set share [expr {$steps == 0 ? 0.0 : double($step) / $steps}]
    set px [expr {$x + ($toward_x - $x) * $share}]
    set py [expr {$y + ($toward_y - $y) * $share}]
    set ux [expr {$px * $unit}]
    set uy [expr {$py * $unit}]
    set inside 0
    foreach box $::placeable_boxes {
      lassign $box x0 y0 x1 y1
      if {$ux >= $x0 && $ux <= $x1 && $uy >= $y0 && $uy <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} { return [list $px $py] }
  }
  return [list $toward_x $toward_y]
}
