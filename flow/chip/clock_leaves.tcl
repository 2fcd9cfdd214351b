# Long clock leaves

# The port registers sit at their pads, hundreds of microns from the nearest leaf of the tree, and the tree
# builder leaves those wires unbuffered. It also hangs a few registers straight on branch nets that cross the
# die. Give each group of distant registers a buffer of its own near them, and leave the tree's own buffers
# and the planes' clock pins, which the builder balanced against the planes' insertion delay, alone.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(CLOCK_LEAF_LIMIT)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend nets $net
}

set added 0
foreach net $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [$master isCore] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue

  # Registers beyond the limit, in groups that each fit within it
  lassign [pin_point $driver] driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} { lappend far [list $x $y $iterm] }
  }
  set groups {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $far]] {
    lassign $entry x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $limit / 2 && [llength $members] < 8} {
        lappend members $iterm
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }

  # One buffer at the centre of each group
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [$net getName]_leaf_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "clock leaves: $added buffers for registers over $::env(CLOCK_LEAF_LIMIT) um from their clock driver"
