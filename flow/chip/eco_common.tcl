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

# Size up the drivers of the pins that report_check_types lists over their capacitance limit
proc eco_size_overloaded {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set sized 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set pin_object [sta::find_pin $pin]
    if {$pin_object eq "NULL"} {
      error "eco: no pin $pin, which report_check_types lists"
    }
    set cell_object [$pin_object instance]
    set inst [sta::sta_to_db_inst $cell_object]
    if {![[$inst getMaster] isCore]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
      error "eco: no drive strength in the name of $master at $pin"
    }
    set stronger ""
    foreach candidate [lsort -integer -unique [lmap cell [get_lib_cells ${base}_*] {
      expr {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> value] ? $value : [continue]}
    }]] {
      if {$candidate > $drive && $stronger eq ""} {
        set stronger ${base}_$candidate
      }
    }
    if {$stronger eq ""} {
      error "eco: $pin is over its capacitance limit and $master has no stronger drive"
    }
    puts "eco: $pin over its capacitance limit, $name from $master to $stronger"
    replace_cell $cell_object $stronger
    incr sized
  }
  puts "eco: $sized drivers sized up for their loads"
}
