# REBUFFER CHAINS: repair_timing can string dozens of single-load buffers
# (rebuffer*) in series on one net, each pass adding one, and then fail on
# the path through them. On the tree stage of the build of 7c5145a's RTL
# (flow of 2be9e0f) 466 such buffers stood in 184 chains, the longest of 47
# sg13g2_buf_1, and the path from one engine's tag5[43] to its acc_re[1]
# ran through 19 of them.
#
# ::remove_rebuffer_chains block min_length label
#   takes out every buffer of each chain of at least MIN_LENGTH rebuffer*
#   cells, each driving the next alone, joins the chain's loads to the net
#   ahead of it, and returns how many buffers it took out. The edit is made
#   in the database, since remove_buffers, given names that the timer does
#   not find, strips every buffer of the design, the clock tree too.
proc ::remove_rebuffer_chains {block min_length label} {
  set chains {}
  set longest 0
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    # A chain starts at a rebuffer cell that no rebuffer cell drives
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set current $inst
    while {[llength $chain] <= 1000} {
      set output [$current findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} break
      set loads [lmap term [[$output getNet] getITerms] { if {![$term isInputSignal]} continue; set term }]
      if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} break
      set next [[lindex $loads 0] getInst]
      if {![string match *rebuffer* [$next getName]]} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] < $min_length} continue
    # The last buffer's net must reach no port, so that its loads can join
    # the net ahead of the chain
    set last_net [[[lindex $chain end] findITerm X] getNet]
    if {$last_net eq "NULL" || [llength [$last_net getBTerms]] > 0} continue
    lappend chains $chain
    set longest [expr {max($longest, [llength $chain])}]
  }
  set removed 0
  foreach chain $chains {
    set ahead [[[lindex $chain 0] findITerm A] getNet]
    set last_net [[[lindex $chain end] findITerm X] getNet]
    set loads [lmap term [$last_net getITerms] { if {![$term isInputSignal]} continue; set term }]
    set nets {}
    foreach cell $chain {
      lappend nets [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      incr removed
    }
    foreach term $loads {
      $term disconnect
      $term connect $ahead
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  puts "$label: [llength $chains] rebuffer chains of $min_length or more taken out, $removed buffers, longest $longest"
  return $removed
}

# ::bypass_buffers block insts label
#   takes each given buffer out in the database: its loads join the net
#   ahead of it. A buffer that drives a port, or whose input net is missing,
#   stays. Returns how many it took out.
proc ::bypass_buffers {block insts label} {
  set removed 0
  foreach inst $insts {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set ahead [$input getNet]
    set behind [$output getNet]
    if {$ahead eq "NULL" || $behind eq "NULL" || [llength [$behind getBTerms]] > 0} continue
    set loads [lmap term [$behind getITerms] { if {![$term isInputSignal]} continue; set term }]
    odb::dbInst_destroy $inst
    foreach term $loads {
      $term disconnect
      $term connect $ahead
    }
    odb::dbNet_destroy $behind
    incr removed
  }
  puts "$label: $removed buffers bypassed"
  return $removed
}
