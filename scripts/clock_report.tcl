# Clock arrivals on the flat die

# Link, annotate and constrain the die as flat timing does, in its own session folder
source [file join $::env(PROJECT_ROOT) scripts flat_timing.tcl]
puts "clock report: $mode mode at the $corner corner"

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Find the pin transition that clocks a register, empty for a cell with no clock-to-output arc
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# Collect the early and late arrival of each clock at a pin, from that clock's edge at its source
proc clock_arrivals {pin transition} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Collect the earliest and latest data arrival at a port launched by one clock's rising edge
proc data_arrivals {pin launch} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ clk_src} [$path tag] -> clock] || $clock ne $launch} {
          continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {[dict exists $found $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $side]]
        }
        dict set found $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Write the arrival of every clock at every register clock pin
set register_pins [dict create]
set register_of [dict create]
set unclocked 0
set channel [open $out_dir/clock_arrivals.tsv w]
puts $channel "clock\tpin\tcell\ttransition\tearly_ns\tlate_ns"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  dict set register_pins $name 1
  dict set register_of [get_full_name [$pin instance]] $name
  set transition [active_transition $pin]
  set arrivals [expr {$transition eq "" ? {} : [clock_arrivals $pin $transition]}]
  if {![dict size $arrivals]} {
    puts $channel "-\t$name\t$cell\t$transition\t-\t-"
    incr unclocked
    continue
  }
  dict for {clock sides} $arrivals {
    set early [expr {[dict exists $sides min] ? [ns [dict get $sides min]] : "-"}]
    set late [expr {[dict exists $sides max] ? [ns [dict get $sides max]] : "-"}]
    puts $channel "$clock\t$name\t$cell\t$transition\t$early\t$late"
  }
}
close $channel
puts "clock report: [dict size $register_pins] register clock pins, $unclocked reached by no propagated clock"

# Write the clocks
set channel [open $out_dir/clocks.tsv w]
puts $channel "clock\tperiod_ns\tgenerated\tsources"
foreach clock [all_clocks] {
  set sources [lmap source [$clock sources] {get_full_name $source}]
  puts $channel "[get_name $clock]\t[ns [$clock period]]\t[$clock is_generated]\t[join $sources " "]"
}
close $channel

# Find the registers that capture each input port and launch each output port. Bounds set by
# set_max_delay are left out, as they are not port budgets against a clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $out_dir/port_registers.tsv w]
puts $channel "port\tdirection\tclock\tpin"
set found 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports || [sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
    continue
  }
  set seen [dict create]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $object -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
        continue
      }
      set pin [get_full_name [[$end target_clk_path] pin]]
      dict set seen "[get_name [$end target_clk]] $pin" 1
    }
  } else {
    set ends [find_timing_paths -to $object -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_path_delay] || ![$end is_output_delay]} {
        continue
      }
      set instance [get_full_name [[get_property $end startpoint] instance]]
      set clock [get_property $end startpoint_clock]
      if {[dict exists $register_of $instance] && $clock ne "" && $clock ne "NULL"} {
        dict set seen "[get_name $clock] [dict get $register_of $instance]" 1
      }
    }
  }
  foreach key [dict keys $seen] {
    lassign $key clock pin
    puts $channel "$port\t$direction\t$clock\t$pin"
    incr found
  }
}
close $channel
puts "clock report: $found port register pairs"

# Measure the forwarded clocks against their codes, each from the PCLK edge at its pad
set channel [open $out_dir/forwarded.tsv w]
puts $channel "port\tcapture\tlaunch\tedge_ns\td_early_ns\td_late_ns\tf_early_ns\tf_late_ns\tsetup_slack_ns\thold_slack_ns"
set forwarded 0
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set source [lindex [$clock sources] 0]
  if {![$source is_top_level_port]} {
    continue
  }
  set arrivals [clock_arrivals $source rise]
  if {![dict exists $arrivals $name min] || ![dict exists $arrivals $name max]} {
    puts "clock report: $name has no propagated edge at its port"
    continue
  }
  set f_early [ns [dict get $arrivals $name min]]
  set f_late [ns [dict get $arrivals $name max]]
  set edge [ns [$clock time rise]]
  puts "clock report: $name rises $f_early to $f_late ns after its source edge at $edge ns"
  set captured {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -to $clock] {
    if {[$end is_output_delay]} {
      lappend captured [list [get_full_name [$end pin]] [get_name [get_property $end startpoint_clock]]]
    }
  }
  foreach pair [lsort -dictionary -index 0 $captured] {
    lassign $pair port launch
    set object [get_ports $port]
    set data [data_arrivals [sta::find_pin $port] $launch]
    if {![dict exists $data min] || ![dict exists $data max]} {
      puts "clock report: $port has no data arrival from $launch"
      continue
    }
    set setup [format %.4f [get_property $object slack_max]]
    set hold [format %.4f [get_property $object slack_min]]
    puts $channel "$port\t$name\t$launch\t$edge\t[ns [dict get $data min]]\t[ns [dict get $data max]]\t$f_early\t$f_late\t$setup\t$hold"
    incr forwarded
  }
}
close $channel
puts "clock report: $forwarded ports against forwarded clocks"

# The registers on each side of every plane pin but its clock: the top's registers that launch into a plane
# input or capture from a plane output, and the plane's own registers behind the same pin
set channel [open $out_dir/plane_port_registers.tsv w]
puts $channel "plane\tside\tpin"
set plane_pairs 0
foreach plane_cell [get_cells -filter "ref_name == ret_plane" *] {
  set plane [get_full_name $plane_cell]
  set sides [dict create]
  foreach pin [get_pins $plane/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] eq "$plane/clk" || $direction ni {input output}} {
      continue
    }
    set before [get_fanin -to $pin -flat -startpoints_only -only_cells]
    set after [get_fanout -from $pin -flat -endpoints_only -only_cells]
    foreach cell [concat $before $after] {
      set name [get_full_name $cell]
      if {![dict exists $register_of $name]} {
        continue
      }
      set side [expr {[string first "$plane/" $name] == 0 ? "plane" : "top"}]
      dict set sides "$side [dict get $register_of $name]" 1
    }
  }
  foreach key [dict keys $sides] {
    lassign $key side pin
    puts $channel "$plane\t$side\t$pin"
    incr plane_pairs
  }
}
close $channel
puts "clock report: $plane_pairs plane port registers"

# Mark the session complete
set channel [open $out_dir/clock_session.tsv w]
puts $channel "register_pins\t[dict size $register_pins]"
puts $channel "unclocked\t$unclocked"
puts $channel "port_registers\t$found"
puts $channel "forwarded_ports\t$forwarded"
puts $channel "seconds\t[expr {[clock seconds] - $start_time}]"
puts $channel "complete\t1"
close $channel
puts "clock report: done in [expr {[clock seconds] - $start_time}] s"
