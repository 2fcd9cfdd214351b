# Picture of an ECO's new cells over the chip

# Read the cells of a database dump (lines: I name master ...)
proc dump_cells {path} {
  set cells [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "I"} {
      dict set cells [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  if {[dict size $cells] == 0} {
    error "eco picture: no cell in $path"
  }
  return $cells
}

# Find the cells that the release lacks, fill and decap cells apart
set release [dump_cells $::env(PICTURE_RELEASE_DUMP)]
set final [dump_cells $::env(PICTURE_FINAL_DUMP)]
set ::eco_added {}
dict for {name master} $final {
  if {![dict exists $release $name] && ![regexp {^sg13g2_(fill|decap)} $master]} {
    lappend ::eco_added $name
  }
}
puts "eco picture: [llength $::eco_added] new cells"
if {[llength $::eco_added] == 0} {
  error "eco picture: the final database adds no cell to the release"
}

read_db $::env(PICTURE_ODB)

# Size the picture to PICTURE_PIXELS across the die, 1,000 by default
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
set resolution [expr {$height / double($pixels)}]

# Draw the cells and macros without wires, and the new cells highlighted
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  foreach name \$::eco_added {
    gui::highlight_inst \$name 0
  }
  save_image -resolution $resolution $::env(PICTURE_FILE)
" false
