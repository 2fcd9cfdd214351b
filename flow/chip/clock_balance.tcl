# Plane clock balance

# The tree builder hangs the planes' clock pins on a macro tree of its own and counts less of their insertion
# delay than their views give, so the planes' flops were clocked 0.5 ns or more after the top's port registers
# at the slow corner. Take the planes' pins off the tree and feed them from a trunk of their own, repeated from
# the clock pad. A repeated wire to the east planes costs about 0.5 ns a millimetre, more than the top's tree
# leaves, so the top's register tree then starts behind a delay chain at its root, which moves every sink of
# it alike (the test clock muxes too), and a plane that would still be early gets further buffers at the end
# of its branch. The aim is each plane's flops level with the mean arrival at the top's port registers of that
# plane, in the mean of the slow and fast corners. A plane's insertion delay at a corner is the mean of the
# clock tree paths in its view of that corner. Only CLK paths between the top and the planes see the change:
# the functional crossings and the reset and status pins are constrained without clock latency. Sourced by
# post_cts.tcl, inside the flow's procedure, so the procedures share their state in ::clock_balance_*.
set ::clock_balance_master [[ord::get_db] findMaster $::env(PLANE_CLOCK_BUFFER)]
if {$::clock_balance_master eq "NULL"} {
  error "clock balance: no master $::env(PLANE_CLOCK_BUFFER)"
}

source $::env(PROJECT_ROOT)/flow/chip/clock_measure.tcl
estimate_parasitics -placement
clock_balance_report before $planes $port_registers $insertion

# Tree nets from a plane's clock pin up to the pad, each with its driver
proc clock_balance_tree_path {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
      break
    }
    lappend nets $net
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $nets
}

# A trunk of its own from the clock pad, repeated every PLANE_CLOCK_SEGMENT um: a root beside the pad, a
# junction between the west planes' pins, which feeds their branches and a run east to a junction between the
# east planes' pins. Each plane's pin leaves the tree and ends a branch.
proc clock_balance_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_balance_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  incr ::clock_balance_added
  return $net
}
proc clock_balance_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers from one point to another, along x and then y, no further apart than a segment; the last stands at
# the end point. Returns the last buffer's net.
proc clock_balance_run {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set segment [ord::microns_to_dbu $::env(PLANE_CLOCK_SEGMENT)]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [clock_balance_buffer ${name}_$index $x $y $net]
  }
  return $net
}

set old_path_nets [dict create]
set pad_net ""
foreach plane $planes {
  set pin [[$block findInst $plane] findITerm clk]
  set path [clock_balance_tree_path $pin]
  foreach net $path {
    dict set old_path_nets [$net getName] 1
  }
  if {$pad_net ne "" && [[lindex $path end] getName] ne [$pad_net getName]} {
    error "clock balance: the planes' clock pins lead to different pads"
  }
  set pad_net [lindex $path end]
}
set pad_pin ""
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pad_pin $iterm
  }
}
if {$pad_pin eq "" || ![string match sg13g2_IOPad* [[[$pad_pin getInst] getMaster] getName]]} {
  error "clock balance: the planes' clock pins lead to no pad"
}

# Planes by column, with their clock pins
set core [$block getCoreArea]
set ::clock_balance_columns [dict create west {} east {}]
foreach plane $planes {
  lassign [[$block findInst $plane] getLocation] x y
  dict lappend ::clock_balance_columns [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}] $plane
  dict set ::clock_balance_pins $plane [clock_balance_pin_centre [[$block findInst $plane] findITerm clk]]
}
foreach column {west east} {
  if {[llength [dict get $::clock_balance_columns $column]] != 2} {
    error "clock balance: expected two planes in the $column column"
  }
}

# A junction lies west of its column's pins, halfway between them
set ::clock_balance_clearance [ord::microns_to_dbu 20]
proc clock_balance_junction {column} {
  lassign [dict get $::clock_balance_pins [lindex [dict get $::clock_balance_columns $column] 0]] x0 y0
  lassign [dict get $::clock_balance_pins [lindex [dict get $::clock_balance_columns $column] 1]] x1 y1
  return [list [expr {min($x0, $x1) - $::clock_balance_clearance}] [expr {($y0 + $y1) / 2}]]
}
set ::clock_balance_added 0
lassign [clock_balance_pin_centre $pad_pin] pad_x pad_y
set edge [ord::microns_to_dbu 10]
set root [list [expr {min(max($pad_x, [$core xMin] + $edge), [$core xMax] - $edge)}] \
  [expr {min(max($pad_y, [$core yMin] + $edge), [$core yMax] - $edge)}]]
set trunk [clock_balance_buffer plane_clock_root {*}$root $pad_net]
set west_junction [clock_balance_junction west]
set east_junction [clock_balance_junction east]
set west_net [clock_balance_run plane_clock_west $trunk $root $west_junction]
set east_net [clock_balance_run plane_clock_east $west_net $west_junction $east_junction]
foreach column {west east} {
  set junction [set ${column}_junction]
  foreach plane [dict get $::clock_balance_columns $column] {
    lassign [dict get $::clock_balance_pins $plane] x y
    set end [list [expr {$x - $::clock_balance_clearance}] $y]
    set net [clock_balance_run ${plane}_clock [set ${column}_net] $junction $end]
    set pin [[$block findInst $plane] findITerm clk]
    $pin disconnect
    $pin connect $net
    dict set ends $plane $net
  }
}
estimate_parasitics -placement

# Remove the tree buffers that the planes' pins alone loaded, from the leaves up
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $old_path_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]} continue
    puts "clock balance: removing [$inst getName], which drove only the planes' clock pins"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

estimate_parasitics -placement

# Delay the top's register tree, every sink of the pad net but the trunk, by what the latest plane needs, in the
# mean of both corners
set late 0.0
foreach plane $planes {
  set late [expr {max($late, [lindex [clock_balance_offsets $plane [dict get $port_registers $plane] $insertion] 2])}]
}
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "plane_clock_root"} {
    lappend sinks $iterm
  }
}
if {![llength $sinks]} {
  error "clock balance: the pad net has no sink but the planes' trunk"
}
lassign [[[lindex $sinks 0] getInst] getLocation] tree_x tree_y
set all_registers [concat {*}[dict values $port_registers]]
proc clock_balance_both {registers} {
  return [expr {([clock_balance_mean $registers slow] + [clock_balance_mean $registers fast]) / 2.0}]
}
set start [clock_balance_both $all_registers]
set delay_net $pad_net
set stages 0
while {[clock_balance_both $all_registers] < $start + $late - 0.05 && $stages < 20} {
  incr stages
  set delay_net [clock_balance_buffer top_clock_delay_$stages $tree_x $tree_y $delay_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $delay_net
  }
  estimate_parasitics -placement
}
puts [format "clock balance: the latest plane was %.3f ns behind its port registers in the mean of both corners; %d stages at the top's tree\
  root move them by %.3f ns" $late $stages [expr {[clock_balance_both $all_registers] - $start}]]

# Delay a plane that arrives early by further buffers at the end of its branch
foreach plane $planes {
  set steps 0
  while {[lindex [clock_balance_offsets $plane [dict get $port_registers $plane] $insertion] 2] < -0.05 &&
         $steps < 20} {
    set pin [[$block findInst $plane] findITerm clk]
    set net [$pin getNet]
    lassign [dict get $::clock_balance_pins $plane] x y
    incr steps
    set delayed [clock_balance_buffer ${plane}_clock_delay_$steps [expr {$x - $::clock_balance_clearance}] $y $net]
    $pin disconnect
    $pin connect $delayed
    estimate_parasitics -placement
  }
  puts [format "clock balance: %s branch has %d delay buffers" $plane $steps]
}

estimate_parasitics -placement
puts [format "clock balance: %d buffers added, %d tree buffers removed" $::clock_balance_added $removed]
clock_balance_report after $planes $port_registers $insertion
