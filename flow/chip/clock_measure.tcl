# Plane clock measures

# The planes' insertion delay from their views, the late CLK arrival at a pin at a corner, the top's port
# registers of each plane, and how far each plane's flops lie from them. Sourced by clock_balance.tcl after
# the tree step and by clock_trim.tcl in the timing ECO, inside the flow's procedures; it sets block,
# insertion, planes and port_registers in the caller's scope.
set block [ord::get_db_block]

# Read the planes' insertion delay at each corner from their views
set insertion [dict create]
foreach corner {slow fast} {
  set view [open $::env(PLANE_VIEWS)/ret_plane_$corner.lib]
  set text [read $view]
  close $view
  set paths [regexp -all -inline {timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} $text]
  if {[llength $paths] != 6} {
    error "clock balance: expected a min and a max clock tree path in the plane's $corner view"
  }
  set sum 0.0
  foreach {match rise fall} $paths {
    set sum [expr {$sum + ($rise + $fall) / 4.0}]
  }
  dict set insertion $corner $sum
}

# Late CLK arrival at a pin at a corner, in ns
proc clock_balance_arrival {pin_name {corner slow}} {
  sta::find_timing_cmd 0
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "clock balance: no pin $pin_name"
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\^max CLK \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrival
}

proc clock_balance_mean {pins {corner slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_balance_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock balance: no CLK arrival at [llength $pins] register clock pins at the $corner corner"
  }
  return [expr {$sum / $count}]
}

# How far a plane's flops lie behind its top port registers at each corner, and the mean of both
proc clock_balance_offsets {plane registers insertion} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_balance_arrival $plane/clk $corner] + [dict get $insertion $corner] \
      - [clock_balance_mean $registers $corner]}]
  }
  return [concat $offsets [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]]
}

# Find the top's port registers: those whose data reach a plane input or come from a plane output, through
# combinational cells only
proc clock_balance_registers {iterm direction} {
  set found {}
  set seen [dict create]
  set front [list $iterm]
  for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      set net [$current getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {![$master isCore]} {
          continue
        }
        if {[$master isSequential]} {
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend found [$inst getName]/CLK
          }
          continue
        }
        foreach pin [$inst getITerms] {
          if {($direction eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
            lappend next $pin
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set planes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ret_plane" ? [$inst getName] : [continue]}
}]]
if {[llength $planes] != 4} {
  error "clock balance: found [llength $planes] planes"
}

# The top's port registers of each plane
set port_registers [dict create]
foreach plane $planes {
  set registers [dict create]
  foreach iterm [[$block findInst $plane] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
    foreach pin [clock_balance_registers $iterm $direction] {
      dict set registers $pin 1
    }
  }
  dict set port_registers $plane [dict keys $registers]
}
proc clock_balance_report {when planes port_registers insertion} {
  foreach plane $planes {
    lassign [clock_balance_offsets $plane [dict get $port_registers $plane] $insertion] slow fast
    puts [format "clock balance: %s, %s clock pin at %.3f ns slow, %.3f ns fast; its flops lie %+.3f ns slow and\
      %+.3f ns fast from the top's %d port registers" $when $plane [clock_balance_arrival $plane/clk slow] \
      [clock_balance_arrival $plane/clk fast] $slow $fast [llength [dict get $port_registers $plane]]]
  }
}
