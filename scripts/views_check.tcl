# Hand-off views read back

set top $::env(VIEWS_TOP)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

# Compare the macro's pins with the ports of each corner's Liberty cell
if {$::env(VIEWS_TASK) eq "abstract"} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "views: no macro $top in [lindex $::env(VIEWS_LEFS) end]"
  }
  set pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
  set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  puts "views: LEF macro $top, $size, [llength $pins] pins"
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
    set cell [get_lib_cells -quiet [file rootname [file tail $lib]]/$top]
    if {![llength $cell]} {
      error "views: $lib has no cell $top"
    }
    set ports {}
    foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
      if {![$port is_bus]} {
        lappend ports [get_property $port name]
      }
    }
    set ports [lsort $ports]
    if {$ports ne $pins} {
      error "views: $lib has [llength $ports] ports, which differ from the [llength $pins] LEF pins"
    }
    puts "views: Liberty [file tail $lib], [llength $ports] ports as in the LEF"
  }
  exit
}

# Netlist, parasitics and constraints of one corner and mode
set session $::env(VIEWS_SESSION)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
set untimed {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend untimed [get_property $inst ref_name]
  }
}
set untimed [lsort -unique $untimed]
if {[llength $untimed] && $untimed ne "bondpad_70x70"} {
  error "views: cells without a timing view: $untimed"
}
puts "views: $session: [file tail $::env(VIEWS_NETLIST)] linked, [llength [get_cells *]] instances"

read_spef $::env(VIEWS_SPEF)

# Check the annotation. A driver without loads has no wire, and neither has the bond between a top port,
# its bond pad and its pad cell, since the bond pad lies on the pad cell's pin.
proc is_bond {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set cell [get_property [$pin instance] ref_name]
  return [expr {$cell eq "bondpad_70x70" || ([string match sg13g2_IOPad* $cell] && [$pin port_name] eq "pad")}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set bonds 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    error "views: $count partly annotated drivers"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set pins 0
  set wired 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr pins
      incr wired [expr {![is_bond $pin]}]
    }
  }
  $connected finish
  if {!$pins} {
    incr unloaded
  } elseif {[is_bond $driver] && !$wired} {
    incr bonds
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "views: [llength $unannotated] drivers without parasitics in [file tail $::env(VIEWS_SPEF)],\
         unannotated: [lrange $unannotated 0 4]"
}
puts "views: $session: [file tail $::env(VIEWS_SPEF)] annotates every loaded net ($unloaded drivers without loads,\
      $bonds bond connections)"

# Check that the sign-off helper is out of reach, and refuse any file that the constraints take from outside
# their own folder
if {[info exists ::env(VIEWS_HIDDEN)]} {
  if {[file exists $::env(VIEWS_HIDDEN)]} {
    error "views: $session: $::env(VIEWS_HIDDEN) is within reach of the read-back"
  }
  puts "views: $session: $::env(VIEWS_HIDDEN) is out of reach"
  set ::views_folder [file dirname [file normalize $::env(VIEWS_SDC)]]
  proc views_guard {command args} {
    set path [file normalize [lindex $args end]]
    if {[string first $::views_folder/ $path] != 0} {
      error "views: the constraints $command $path, outside the views folder"
    }
    uplevel 1 [list ::views_$command {*}$args]
  }
  foreach command {source read_sdc} {
    rename ::$command ::views_$command
    interp alias {} ::$command {} views_guard $command
  }
}

# Read the mode's constraints with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
puts "views: $session: [file tail $::env(VIEWS_SDC)] read, [llength [all_clocks]] clocks, worst setup $setup ns,\
      hold $hold ns"

# Report what the sign-off helper gave each variable, one option a line
if {[info exists ::env(VIEWS_RESOLVE)]} {
  foreach name $::env(VIEWS_RESOLVE) {
    foreach {option value} [set ::$name] {
      if {$option eq "-reference_pin"} {
        set value [get_full_name $value]
      }
      puts "views: $session: resolved $name $option $value"
    }
  }
}

# Write each port's worst setup and hold slack, to compare constraint files by
if {[info exists ::env(VIEWS_PORT_SLACK)]} {
  set channel [open $::env(VIEWS_PORT_SLACK) w]
  foreach port [get_ports *] {
    set figures [list [get_full_name $port]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set slack [format %.3f $slack]
      } else {
        set slack none
      }
      lappend figures $slack
    }
    puts $channel [join $figures "\t"]
  }
  close $channel
  puts "views: $session: port slacks in [file tail $::env(VIEWS_PORT_SLACK)]"
}
