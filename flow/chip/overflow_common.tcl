# Overflow ECO procedures, beside the timing ECO's own

source $::env(PROJECT_ROOT)/flow/chip/eco_common.tcl

# Record the cells and nets at the start of a session, for the wires to drop and the cells to lock
proc overflow_record {path} {
  eco_write_record $path
  uplevel #0 [list source $path]
  eco_note_start
}

# Make every cell and net of the release dont_touch, so that repair can neither size, move nor remove them.
# The cells whose endpoint pins the patch rewires stay free, since hold repair puts its buffers ahead of those
# pins; they are all scan flops or macros, and the scan flops are kept from resizing by dont_use. The nets of
# the buffers that take over a load of a full release net are held too, since that load is a release cell.
proc overflow_hold_release {} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $::overflow_rewired_cells {
    dict set free $name 1
  }
  set ::overflow_held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::overflow_release_cells $name] && ![dict exists $free $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::overflow_held $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {([dict exists $::overflow_release_nets $name] || $name in $::overflow_split_nets) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::overflow_held $net
    }
  }
  set_dont_use [get_lib_cells sg13g2_sdfrbp*]
  puts "overflow: [llength $::overflow_held] cells and nets of the release held dont_touch,\
    [llength $::overflow_rewired_cells] rewired cells free"
}

# Take the flags off again, leaving those that the release set itself
proc overflow_free_release {} {
  foreach object $::overflow_held {
    $object setDoNotTouch 0
  }
}

# Note the release's cell and net names from a dump written by overflow_dump.tcl
proc overflow_read_release {path} {
  set ::overflow_release_cells [dict create]
  set ::overflow_release_nets [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      I { dict set ::overflow_release_cells [lindex $fields 1] 1 }
      N { dict set ::overflow_release_nets [lindex $fields 1] 1 }
    }
  }
  close $file
}

# Drop the wires of every net whose pins changed or moved since overflow_record, and list those nets
proc overflow_drop_changed_wires {list_path} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne \
          [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
    }
  }
  set dropped {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      set touched [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend dropped $name
    }
  }
  set file [open $list_path w]
  puts $file [join $dropped "\n"]
  close $file
  puts "overflow: [dict size $moved] cells new, resized or moved, [llength $dropped] nets to route again"
  return [llength $dropped]
}

# Route the nets without wires and repair their antennas, three rounds at most
proc overflow_route {report} {
  set route_args [list -output_drc $report -verbose 1]
  if {[info exists ::env(dbProcessNode)]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
  }
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
