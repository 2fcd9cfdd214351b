# Floorplan and scan check

# Run in openroad within the flow's environment (make floorplan-check), on a placed database
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
puts "floorplan check: $design from $odb"

set passed 0
set failed 0
proc report {name ok detail} {
  global passed failed
  if {[string trim $detail] eq ""} {
    set detail "as designed"
  }
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of each level
switch $design {
  ret_plane {
    set routing_layers {Metal2 Metal4}
    set utilization {25 70}
    set scan_ports {scan_in scan_out scan_en test_mode}
  }
  sezana_chip {
    set routing_layers {Metal2 Metal5}
    set utilization {1 40}
    set scan_ports {SCAN_IN[0] SCAN_IN[1] SCAN_IN[2] SCAN_IN[3] SCAN_OUT[0] SCAN_OUT[1] SCAN_OUT[2] SCAN_OUT[3] SCAN_EN TEST_MODE}
  }
  default {
    puts "FAIL design: no floorplan targets for $design"
    exit 1
  }
}

# Every instance placed
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
report placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# Routing layers of the flow against the level's targets
set flow_layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
report routing_layers [expr {$flow_layers eq $routing_layers}] "flow routes on [join $flow_layers -], target [join $routing_layers -]"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  # The chip's ports are its bond pads, on the top metal by design
  if {[$bterm getSigType] in {POWER GROUND} || $design eq "sezana_chip"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
report signal_layers [expr {![llength $high]}] "[llength $high] signal pins or wires above [lindex $routing_layers 1] [lrange $high 0 4]"

# Cell utilization of the rows, and of the core with macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row_utilization [expr {100.0 * $cell_area / $row_area}]
lassign $utilization low high_limit
report utilization [expr {$row_utilization >= $low && $row_utilization <= $high_limit}] \
  [format "cells fill %.1f%% of the rows (target %s to %s%%), cells and macros %.1f%% of the core" \
    $row_utilization $low $high_limit [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macro keep-outs: no cell within the halo of a macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set intruders {}
foreach macro $macros {
  set keep_out [odb::Rect]
  set box [$macro getBBox]
  $keep_out init [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$keep_out xMax] && [$keep_out xMin] < [$cell xMax] && [$cell yMin] < [$keep_out yMax] && [$keep_out yMin] < [$cell yMax]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
report keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells inside a ${halo_x} x ${halo_y} um macro halo [lrange $intruders 0 2]"

# Macros inside the core and clear of each other
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$macro getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$macro getName] [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
report macros_legal [expr {![llength $bad]}] "[llength $macros] macros, [llength $bad] problems [lrange $bad 0 2]"

# Pins on their sides
proc side_of {block box} {
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

if {$design eq "ret_plane"} {
  # Plane: every signal pin on the west edge, beside the logic band
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[side_of $block $box] ne "west" || [$box xMin] != [$die xMin]} {
        lappend wrong "[$bterm getName] at [box_text $box]"
      }
    }
  }
  report pin_sides [expr {![llength $wrong]}] "$count signal pins, [llength $wrong] off the west edge [lrange $wrong 0 2]"

  # Plane: one SRAM along each long edge with its pins facing the band, the upper one R0 and the lower one MX
  set bad {}
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  if {[llength $sorted] != 2} {
    lappend bad "[llength $sorted] macros, expected two SRAMs"
  } else {
    lassign $sorted lower upper
    if {[$lower getOrient] ne "MX"} { lappend bad "lower SRAM [$lower getName] is [$lower getOrient]" }
    if {[$upper getOrient] ne "R0"} { lappend bad "upper SRAM [$upper getName] is [$upper getOrient]" }
    if {[[$lower getBBox] yMin] != [$core yMin]} { lappend bad "lower SRAM is off the core's south edge" }
    if {[[$upper getBBox] yMax] != [$core yMax]} { lappend bad "upper SRAM is off the core's north edge" }
    set band [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    puts [format "note: the logic band between the SRAMs is %.2f um tall" $band]
  }
  report macro_orientation [expr {![llength $bad]}] "[join $bad {; }]"
} else {
  # Chip: each pad on the side that the plan gives its port
  set sides {
    west {VCLK VID_C VID_M VID_Y VID_K VID_LSYNC VID_PSYNC LREQ CLK RST_N SPI_SCK SPI_CS_N SPI_MOSI SPI_MISO IRQ}
    east {PCLK CODE_C* CODE_M* FCLK0}
    north {CODE_Y* CODE_K* FCLK1}
    south {TEST_MODE SCAN_EN SCAN_IN* SCAN_OUT*}
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set want $side }
      }
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
    }
    incr count
    if {$pad eq ""} {
      lappend wrong "$name has no pad"
    } elseif {$want eq "" || [side_of $block [$pad getBBox]] ne $want} {
      lappend wrong "$name on the [side_of $block [$pad getBBox]] side, expected $want"
    }
  }
  report pin_sides [expr {$count == 52 && ![llength $wrong]}] "$count signal pads, [llength $wrong] misplaced [lrange $wrong 0 2]"

  # Chip: supply pads on every side, with a second IOVSS east and north
  set supplies [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
      dict lappend supplies [side_of $block [$inst getBBox]] $kind
    }
  }
  set bad {}
  foreach side {west east north south} {
    set kinds [lsort [expr {[dict exists $supplies $side] ? [dict get $supplies $side] : {}}]]
    set want [lsort [expr {$side in {east north} ? {Vdd Vss IOVdd IOVss IOVss} : {Vdd Vss IOVdd IOVss}}]]
    if {$kinds ne $want} { lappend bad "$side has {$kinds}" }
  }
  report supply_pads [expr {![llength $bad]}] "[join $bad {; }]"

  # Chip: each forwarded clock between its twelve codes
  set bad {}
  foreach {clock row} {FCLK0 east FCLK1 north} {
    set axis [expr {$row eq "east" ? "y" : "x"}]
    set positions {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $clock || ($row eq "east" && [regexp {^CODE_[CM]} $name]) || ($row eq "north" && [regexp {^CODE_[YK]} $name])} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend positions [list $name [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]]
      }
    }
    set order [lmap entry [lsort -integer -index 1 $positions] {lindex $entry 0}]
    if {[lsearch $order $clock] != 6} { lappend bad "$clock is at place [lsearch $order $clock] of [llength $order]" }
  }
  report forwarded_clocks [expr {![llength $bad]}] "[join $bad {; }]"

  # Chip: planes in one orientation, K south-west, C south-east, Y north-west, M north-east, with the plan's channels
  set planes [dict create]
  foreach macro $macros {
    if {[regexp {u_plane_([cmyk])$} [$macro getName] -> color]} { dict set planes $color $macro }
  }
  set bad {}
  if {[lsort [dict keys $planes]] ne {c k m y}} {
    lappend bad "planes found: [dict keys $planes]"
  } else {
    dict for {color plane} $planes {
      if {[$plane getOrient] ne "R0"} { lappend bad "u_plane_$color is [$plane getOrient]" }
    }
    set k [[dict get $planes k] getBBox]
    set c [[dict get $planes c] getBBox]
    set y [[dict get $planes y] getBBox]
    set m [[dict get $planes m] getBBox]
    if {!([$c xMin] > [$k xMax] && [$m xMin] > [$y xMax] && [$y yMin] > [$k yMax] && [$m yMin] > [$c yMax])} {
      lappend bad "planes are not K south-west, C south-east, Y north-west, M north-east"
    }
    set row_channel [um [expr {[$y yMin] - [$k yMax]}]]
    set column_channel [um [expr {[$c xMin] - [$k xMax]}]]
    set west_strip [um [expr {[$k xMin] - [$core xMin]}]]
    set north_port [um [expr {[$core yMax] - [$y yMax]}]]
    set east_port [um [expr {[$core xMax] - [$c xMax]}]]
    puts [format "note: row channel %.2f, column channel %.2f, west strip %.2f, north port %.2f, east port %.2f um" \
      $row_channel $column_channel $west_strip $north_port $east_port]
    if {$row_channel < 100 || $column_channel < 120 || $west_strip < 450} {
      lappend bad "channels or west strip below the plan's 100, 120 and 450 um"
    }
    if {$north_port < $::env(CODE_PORT_DEPTH) || $east_port < $::env(CODE_PORT_DEPTH)} {
      lappend bad "a code port is shallower than $::env(CODE_PORT_DEPTH) um"
    }
  }
  report macro_orientation [expr {![llength $bad]}] "[join $bad {; }]"
}

# Scan: ports present and every flop a scan flop
set missing {}
foreach port $scan_ports {
  if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
}
report scan_ports [expr {![llength $missing]}] "[llength $scan_ports] ports[expr {[llength $missing] ? ", missing [join $missing]" : ""}]"
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr {![llength $plain] && [llength $scan_flops]}] "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

# Scan chains, as far as they are stitched: each flop's scan enable comes from the scan enable port or not at all
set enable_port [lindex $scan_ports [expr {$design eq "ret_plane" ? 2 : 8}]]
# The core side of a port: the net behind its pad at the chip, the port's own net at the plane
proc core_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      foreach pin {p2c c2p} {
        set inner [$inst findITerm $pin]
        if {$inner ne "NULL" && [$inner getNet] ne "NULL"} { return [$inner getNet] }
      }
    }
  }
  return $net
}
set enable_net [core_net $block $enable_port]

# Trace a net back through the buffers that repair added
proc buffered_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The pins that a net reaches, through the buffers that repair added
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set stitched 0
set loose 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [buffered_source $net] eq $enable_net} { incr stitched } else { incr loose }
}

# Follow a chain from its scan input, through scan flops and through a plane from its scan_in to its scan_out
proc follow_chain {block start finish} {
  set net [core_net $block $start]
  set end_net [core_net $block $finish]
  set flops 0
  set seen [dict create]
  set end_source [buffered_source $end_net]
  while {$net ne $end_net && $net ne $end_source} {
    set next ""
    foreach iterm [buffered_loads $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Q] getNet]
        incr flops
      } elseif {$pin eq "scan_in" && [[$inst getMaster] getType] eq "BLOCK"} {
        set next [[$inst findITerm scan_out] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL" || [dict exists $seen [$next getName]]} {
      return [list $flops "breaks at net [$net getName]"]
    }
    dict set seen [$next getName] 1
    set net $next
  }
  return [list $flops ""]
}

if {$stitched || ([info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED))} {
  set chains [expr {$design eq "ret_plane" ? {{scan_in scan_out}} : {{SCAN_IN[0] SCAN_OUT[0]} {SCAN_IN[1] SCAN_OUT[1]} {SCAN_IN[2] SCAN_OUT[2]} {SCAN_IN[3] SCAN_OUT[3]}}}]
  set bad {}
  set on_chains 0
  foreach chain $chains {
    lassign [follow_chain $block {*}$chain] flops problem
    incr on_chains $flops
    if {$problem ne ""} { lappend bad "[lindex $chain 0] $problem" }
    puts "note: chain [lindex $chain 0] to [lindex $chain 1] holds $flops flops here"
  }
  if {$on_chains != [llength $scan_flops]} { lappend bad "[expr {[llength $scan_flops] - $on_chains}] scan flops on no chain" }
  if {$loose} { lappend bad "$loose scan flops with their enable off $enable_port" }
  report scan_chains [expr {![llength $bad]}] "$on_chains flops on [llength $chains] stitched chains [join $bad {; }]"
} else {
  puts "note: scan chains are not stitched yet at this stage ($loose scan flops with their enable tied off)"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
exit 0
