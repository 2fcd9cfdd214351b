# Signal layers of the routed chip

# Run by signal_layers.py in openroad, one step a session (SL_STEP): check, or inject for the self-test
set step $::env(SL_STEP)
if {$step ni {check inject}} {
  error "signal layers: unknown step $step"
}
read_db $::env(SL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "signal layers: $step step on [$block getName] from $::env(SL_ODB)"

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Layers in order, and those above the top signal layer
set order {}
set above {}
set found 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {$found} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $::env(SL_TOP_LAYER)} {
    set found 1
  }
  lappend order [$layer getName]
}
if {!$found || ![llength $above]} {
  error "signal layers: the technology has no layer above $::env(SL_TOP_LAYER)"
}
puts "signal layers: layers above $::env(SL_TOP_LAYER): $above"

# Add a short TopMetal1 run with its via to one routed signal net
if {$step eq "inject"} {
  set lower [$tech findLayer $::env(SL_TOP_LAYER)]
  set via NULL
  foreach candidate [$tech getVias] {
    if {[$candidate getBottomLayer] eq $lower} {
      set via $candidate
      break
    }
  }
  if {$via eq "NULL"} {
    error "signal layers: no via from $::env(SL_TOP_LAYER) upwards"
  }

  # Start from the first point on the top signal layer of any routed signal net
  set target NULL
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT && [$decoder getLayer] eq $lower} {
        lassign [$decoder getPoint] x y
        set target $net
        break
      }
    }
    if {$target ne "NULL"} break
  }
  if {$target eq "NULL"} {
    error "signal layers: no signal net reaches $::env(SL_TOP_LAYER)"
  }

  set encoder [odb::dbWireEncoder]
  $encoder append [$target getWire]
  $encoder newPath $lower ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via
  set end_x [expr {$x + 10 * $dbu}]
  $encoder addPoint $end_x $y
  $encoder end
  write_db $::env(SL_ODB_OUT)
  puts "SL injected [[$via getTopLayer] getName] [$via getName] [microns $x] [microns $y] [microns $end_x]\
    [microns $y] [$target getName]"
  puts "signal layers: inject step done"
  exit
}

# Tallies by kind and layer, and the offences in order
set counts [dict create]
set offences 0
set printed 0
proc tally {kind layer {excepted 0}} {
  dict incr ::counts "$kind $layer"
  if {$excepted} {
    dict incr ::counts "$kind-excepted $layer"
  }
}
proc offence {kind layer x0 y0 x1 y1 net} {
  incr ::offences
  if {$::printed < $::env(SL_PRINT_LIMIT)} {
    puts "SL offence $kind $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] [$net getName]"
    incr ::printed
  }
}

# Cut layer and layers of each via, by handle
set via_cuts [dict create]
proc via_layers {via} {
  if {![dict exists $::via_cuts $via]} {
    set cut ""
    set layers {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      if {[$layer getType] eq "CUT"} {
        set cut [$layer getName]
      }
    }
    if {$cut eq ""} {
      error "signal layers: via [$via getName] has no cut"
    }
    dict set ::via_cuts $via [list $cut [lsort -unique $layers]]
  }
  return [dict get $::via_cuts $via]
}
proc above_any {layers} {
  foreach layer $layers {
    if {$layer in $::above} {
      return 1
    }
  }
  return 0
}

# Bond pads by net, where the ports' pins may lie
set bond_boxes [dict create]
set pad_insts 0
set bond_insts 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SL_PAD_PATTERN) $master]} {
    incr pad_insts
  }
  if {$master ne $::env(SL_BOND_MASTER)} continue
  incr bond_insts
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set box [$inst getBBox]
      dict lappend bond_boxes [[$iterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "SL instances pads $pad_insts bond $bond_insts"

# Walk every net but the supplies
set net_count 0
set wired 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  incr net_count
  dict incr counts "net $type"

  # Routed wire: segments, patches and vias
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set virtual 0
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set virtual 0
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
        set virtual 1
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$last ne "" && !$virtual} {
          set layer [[$decoder getLayer] getName]
          tally segment $layer
          if {$layer in $above} {
            offence segment $layer {*}$last {*}$point $net
          }
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign [via_layers $via] cut layers
        tally via $cut
        if {[above_any $layers]} {
          offence via $cut {*}$last {*}$last $net
        }
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        # The patch offsets need reference arguments that Tcl can't pass, so the point locates it
        set layer [[$decoder getLayer] getName]
        tally patch $layer
        if {$layer in $above} {
          offence patch $layer {*}$last {*}$last $net
        }
      }
    }
  }

  # Special wiring that a signal net may carry
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_layers $via] layer layers
      } else {
        set layer [[$box getTechLayer] getName]
        set layers [list $layer]
      }
      tally special $layer
      if {[above_any $layers]} {
        offence special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net
      }
    }
  }

  # Port pins, excepted above the top layer only inside a bond pad of the same net
  set bonds {}
  if {[dict exists $bond_boxes [$net getName]]} {
    set bonds [dict get $bond_boxes [$net getName]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set inside 0
        foreach bond $bonds {
          lassign $bond x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
          }
        }
        set excepted [expr {$layer in $above && $inside}]
        tally port-pin $layer $excepted
        if {$layer in $above && !$inside} {
          offence port-pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net
        }
      }
    }
  }

  # Instance pins, excepted above the top layer on pad cells and bond pads
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set excused [expr {[string match $::env(SL_PAD_PATTERN) [$master getName]] ||
                       [$master getName] eq $::env(SL_BOND_MASTER)}]
    set bbox ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          lassign [via_layers [$box getTechVia]] layer layers
        } else {
          set layer [[$box getTechLayer] getName]
          set layers [list $layer]
        }
        set high [above_any $layers]
        tally cell-pin $layer [expr {$high && $excused}]
        if {$high && !$excused} {
          if {$bbox eq ""} {
            set bbox [$iterm getBBox]
          }
          offence cell-pin $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $net
        }
      }
    }
  }
}

# Tallies for the script, then the closing summary
puts "SL layers $order"
puts "SL above $above"
dict for {key value} $counts {
  puts "SL count $key $value"
}
puts "SL summary nets $net_count wired $wired offences $offences"
