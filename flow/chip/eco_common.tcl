# Timing ECO procedures

# Read sign-off's parasitics, slow and fast
proc eco_read_parasitics {} {
  foreach corner {slow fast} {
    set spef $::env(ECO_PARASITICS_[string toupper $corner])
    if {![file readable $spef] || [file size $spef] == 0} {
      error "eco: missing parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Write each cell's master and location and each net's pins, as read before any change
proc eco_write_record {path} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  set file [open $path w]
  puts $file [list set ::eco_cells $cells]
  puts $file [list set ::eco_nets $nets]
  close $file
}

# Legalize new and resized cells only: every other placed cell is locked while the placer runs
proc eco_place_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_start $name] && [dict get $::eco_start $name] eq [[$inst getMaster] getName] \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Note each cell's master at the start of a session, for eco_place_changed
proc eco_note_start {} {
  set ::eco_start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_start [$inst getName] [[$inst getMaster] getName]
  }
}
