# Placement hook of the lower-power level: every scan chain ends on a flop known after reset

# Move a known flop to the end of each chain that ends on another
# In the func mode scan_out shows the last flop of its chain, and the four-state reset check
# wants it known once reset ends. The stitch orders flops by place alone, so a chain can end on a
# flop that holds an unknown until the logic first writes it, such as a ring request register.
# A core flop with a synchronous reset, or a flop of the ring's input line, which loads from
# ring_in_data at every ring_clk edge, is known; the nearest such flop of the chain moves to its end.
set block [ord::get_db_block]

proc known_after_reset {inst} {
  set name [$inst getName]
  expr {[string match {*$_SDFF*} $name] || [string match {u_ring.line_data*} $name]}
}

# Follow a scan link from a driving net through buffers to the pin it feeds
proc scan_link {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_link [[$inst findITerm Y] getNet]]
    } elseif {[string match INV* $master]} {
      foreach pair [[[$inst findITerm Y] getNet] getITerms] {
        if {![$pair isOutputSignal] && [string match INV* [[[$pair getInst] getMaster] getName]]} {
          lappend found {*}[scan_link [[[$pair getInst] findITerm Y] getNet]]
        }
      }
    }
  }
  return $found
}

proc out_driver {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "lp: scan_out\[$chain\] has no driver"
}

# Walk a chain from its scan_in port to its scan_out buffer
proc chain_members {chain} {
  set members {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set end [out_driver $chain]
  while 1 {
    set links [scan_link $net]
    if {[llength $links] != 1} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"} }]
      error "lp: chain $chain branches or breaks after [llength $members] flops, at [$net getName] with loads [lrange $loads 0 5]"
    }
    set inst [[lindex $links 0] getInst]
    if {$inst eq $end} break
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $members
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set moved 0
for {set chain 0} {$chain < 9} {incr chain} {
  set members [chain_members $chain]
  set last [lindex $members end]
  if {[known_after_reset $last]} continue

  # Pick the known flop nearest the end
  set best ""
  set best_distance inf
  foreach inst $members {
    if {![known_after_reset $inst]} continue
    set d [distance $inst $last]
    if {$d < $best_distance} { set best $inst; set best_distance $d }
  }
  if {$best eq ""} { error "lp: chain $chain holds no flop known after reset" }

  # Close the gap that the flop leaves, then hang it after the old end
  set before [[$best findITerm SI] getNet]
  set after [scan_link [[$best findITerm QN] getNet]]
  if {[llength $after] != 1} { error "lp: [$best getName] feeds [llength $after] scan inputs" }
  set after [lindex $after 0]
  set link_net [$after getNet]
  $after disconnect
  $after connect $before
  set link_driver [lindex [lmap iterm [$link_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {[string match BUF* [[[$link_driver getInst] getMaster] getName]] && [llength [$link_net getITerms]] == 1} {
    set dangling [$link_driver getInst]
    odb::dbInst_destroy $dangling
    odb::dbNet_destroy $link_net
  }

  set end [out_driver $chain]
  set tail [[$end findITerm A] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $tail
  [$end findITerm A] disconnect
  [$end findITerm A] connect [[$best findITerm QN] getNet]
  incr moved
  puts [format "lp: chain %d ended on %s, now on %s, %.1f um from it" $chain [$last getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "lp: $moved scan chains given a known last flop"

# Check every chain's end again
for {set chain 0} {$chain < 9} {incr chain} {
  set members [chain_members $chain]
  if {![known_after_reset [lindex $members end]]} { error "lp: chain $chain still ends on [[lindex $members end] getName]" }
}
