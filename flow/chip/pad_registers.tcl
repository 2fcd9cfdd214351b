# Registers at the pads

# Move each output pad's register, and each video pad's capture flop, to the core edge in front of its pad,
# and each forwarded clock's chain beside its pad, before repair and legalization.
# The video budget counts from the pins, and the codes must leave as nearly together as FCLK does.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 5.0]

proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return [$iterm getInst] }
  }
  return ""
}

# The point on the core edge nearest a pad
proc front_of {core pad inset} {
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc move_to {inst point} {
  if {[$inst isFixed]} return
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set pad [pad_of $block $port]
  if {$pad eq ""} continue
  set point [front_of $core $pad $inset]
  if {[regexp {^(CODE_|FCLK|LREQ|IRQ|SPI_MISO)} $port]} {
    # Follow the output back through any chain cells to its register
    set net [[$pad findITerm c2p] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        move_to $driver $point
        incr moved
        break
      }
      if {![regexp {^sg13g2_(inv|dlygate|buf)} $master]} break
      move_to $driver $point
      incr moved
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
  } elseif {[regexp {^VID_} $port]} {
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        move_to $inst $point
        incr moved
      }
    }
  }
}
puts "pad registers: $moved cells moved to their pads"

# Give every code and forwarded clock pad the same strong driver in front of it, so that all thirteen pads of
# a port see one input edge and take one delay into the board, whatever else loads the register.
# The code drivers are kept as they are; the forwarded ones sit on the clock path, which the tree builder edits.
set drivers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(CODE_|FCLK)} $port]} continue
  set pad [pad_of $block $port]
  set point [front_of $core $pad $inset]
  set name [$pad getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/c2p] \
    -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]] \
    -buffer_name ${name}_driver -net_name ${name}_drive
  incr drivers
}
puts "pad registers: $drivers pad drivers inserted"

# Connect the drivers' supplies before marking the code drivers, since global_connect skips untouchable cells
global_connect
foreach bterm [$block getBTerms] {
  if {![string match CODE_* [$bterm getName]]} continue
  foreach iterm [[[[pad_of $block [$bterm getName]] findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
