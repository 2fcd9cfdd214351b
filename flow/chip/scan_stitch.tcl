# Scan chains

# Chain i runs from SCAN_IN[i] through a share of the top's flops into plane i, whose own chain ends at SCAN_OUT[i].
# The top's flops go to the chain of the nearest plane with room left, in shares of equal size, and each share is
# ordered from the scan input pad by nearest neighbour. Chains never end on a top flop, so never on a synchronizer.
set block [ord::get_db_block]
set colors {c m y k}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {inst} {
  return [dict get $::scan_centres $inst]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chain ends: the scan input pads and the planes' scan_in pins
set chains {}
foreach color $colors {
  set plane [$block findInst u_plane_$color]
  if {$plane eq "NULL"} {
    error "scan chains: no plane u_plane_$color"
  }
  set plane_in [$plane findITerm scan_in]
  set input_net [$plane_in getNet]
  set pad ""
  foreach iterm [$input_net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} {
    error "scan chains: the scan input of u_plane_$color comes from no pad"
  }
  set pin_box [$plane_in getBBox]
  dict set chains $color [dict create plane $plane input_net $input_net start [centre $pad] \
    anchor [list [$pin_box xMin] [$pin_box yMin]] flops {}]
}
set enable_net [[[dict get $chains c plane] findITerm scan_en] getNet]

# Top-level scan flops
set flops {}
set ::scan_centres [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set ::scan_centres $inst [centre $inst]
  }
}
set share [expr {([llength $flops] + [llength $colors] - 1) / [llength $colors]}]

# Share the flops out by distance to each plane's scan input
set pairs {}
foreach flop $flops {
  set here [centre_of $flop]
  foreach color $colors {
    lappend pairs [list [distance $here [dict get $chains $color anchor]] $color $flop]
  }
}
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length color flop
  if {[dict exists $taken $flop] || [llength [dict get $chains $color flops]] >= $share} continue
  dict set taken $flop 1
  set members [dict get $chains $color flops]
  lappend members $flop
  dict set chains $color flops $members
}

# Order each share from its pad by nearest neighbour, ending with the share's flop nearest to the plane,
# so that no long scan wire loads a register at the far side of the die
foreach color $colors {
  set left [dict get $chains $color flops]
  set anchor [dict get $chains $color anchor]
  set last [lindex [lsort -integer -index 0 [lmap flop $left {list [distance [centre_of $flop] $anchor] $flop}]] 0 1]
  set left [lsearch -all -inline -not -exact $left $last]
  set here [dict get $chains $color start]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_length -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set length [distance $here [centre_of [lindex $left $index]]]
      if {$best_length < 0 || $length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    lappend order [lindex $left $best]
    set here [centre_of [lindex $left $best]]
    set left [lreplace $left $best $best]
  }
  lappend order $last

  # Stitch the share from the pad's net into the plane
  set previous [dict get $chains $color input_net]
  foreach flop $order {
    foreach pin {SCD SCE} {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable_net
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_[$flop getName]]
    }
    set previous [$output getNet]
  }
  set plane_in [[dict get $chains $color plane] findITerm scan_in]
  $plane_in disconnect
  $plane_in connect $previous
  puts "scan chains: SCAN_IN to u_plane_$color through [llength $order] top flops"
}

# Keep the scan wires off the code registers' outputs: each code register drives its pad driver and, through a
# small buffer beside it, the next flop of its chain, so that every code leaves its register with the same load.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set isolated 0
foreach bterm [$block getBTerms] {
  if {![string match CODE_* [$bterm getName]]} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
  }
  set pad_driver ""
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set pad_driver [$iterm getInst] }
  }
  set register_net [[$pad_driver findITerm A] getNet]
  set register ""
  set others {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    } elseif {[$iterm getInst] ne $pad_driver} {
      lappend others $iterm
    }
  }
  if {![llength $others]} continue
  set name [$pad getName]_scan
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $register_net
  [$buffer findITerm X] connect $net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $net
  }
  set box [$register getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr isolated
}
puts "scan chains: $isolated code registers kept off long scan wires"
