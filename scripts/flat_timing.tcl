# Flat timing of the die

# Read the session's settings
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# The plane level times the plane alone with its own constraints, for comparison
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "chip"}]
set out_dir $::env(FLAT_OUT)
set project $::env(PROJECT_ROOT)
set planes {u_plane_c u_plane_m u_plane_y u_plane_k}
file mkdir $out_dir
set start_time [clock seconds]
puts "flat timing: $level in $mode mode at the $corner corner"

# Open the figures for the driver, one per line
set figures [open $out_dir/figures.tsv w]
proc figure {key value} {
  puts $::figures "$key\t$value"
  flush $::figures
}
figure level $level
figure mode $mode
figure corner $corner

# Read the corner's libraries
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist
switch $corner {
  slow {
    set libraries [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     ${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     ${sram}_fast_1p32V_m55C.lib]
  }
  default {
    error "flat timing: unknown corner $corner"
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    error "flat timing: missing library $library"
  }
  read_liberty $library
}

# Link the chip with the plane's gate netlist in place of its black box
set inputs [list $::env(PLANE_NETLIST) $::env(PLANE_SPEF)]
if {$level eq "chip"} {
  lappend inputs $::env(CHIP_NETLIST) $::env(CHIP_SPEF)
}
foreach input $inputs {
  if {![file readable $input] || [file size $input] == 0} {
    error "flat timing: missing or empty input $input"
  }
}
if {$level eq "chip"} {
  read_verilog $::env(CHIP_NETLIST)
  read_verilog $::env(PLANE_NETLIST)
  link_design sezana_chip
  foreach plane $planes {
    set instance [get_cells -quiet $plane]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
      error "flat timing: $plane is not linked to the plane's netlist"
    }
    puts "flat timing: $plane holds [llength [get_cells -quiet $plane/*]] cells"
  }
} else {
  read_verilog $::env(PLANE_NETLIST)
  link_design ret_plane
}

# Stop on any black box left by the link
set cells 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    error "flat timing: [get_full_name $instance] ([get_property $instance ref_name]) has no timing view"
  }
  incr cells
}
puts "flat timing: $cells cells linked"
figure cells $cells

# Add the cells that a SPEF connects and the netlist leaves out. The flow's netlist omits some antenna
# diodes, and a missing node splits its net's RC tree. Only cells without outputs are added, since they
# change loads and never logic.
proc restore_spef_cells {spef prefix} {
  set names [dict create]
  set net ""
  set restored 0
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      # Keep only the escapes that the timer's own names carry, before brackets and dividers
      dict set names $index [regsub -all {\\([^][/])} $name {\1}]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      if {[regexp {^\*(\d+)$} $net -> index]} {
        set net [dict get $names $index]
      }
    } elseif {[regexp {^\*I\s+(\S+):(\S+)\s+\S+.*\*D\s+(\S+)} $line -> instance pin cell]} {
      if {[regexp {^\*(\d+)$} $instance -> index]} {
        set instance [dict get $names $index]
      }
      set path $prefix$instance
      if {[sta::find_instance $path] ne "NULL"} {
        continue
      }
      set library_cell [get_lib_cells -quiet */$cell]
      if {![llength $library_cell]} {
        error "flat timing: $spef connects $path of unknown cell $cell"
      }
      foreach port [get_lib_pins -quiet */$cell/*] {
        if {[get_property $port direction] ne "input"} {
          error "flat timing: $spef connects $path ($cell), which drives a net and is missing from the netlist"
        }
      }
      if {[sta::find_net $prefix$net] eq "NULL"} {
        error "flat timing: $spef connects $path to net $prefix$net, which the netlist lacks"
      }
      make_instance $path [lindex $library_cell 0]
      connect_pin $prefix$net $path/$pin
      incr restored
    }
  }
  close $channel
  return $restored
}

# Read the corner's parasitics of the chip and of each plane instance
puts "flat timing: parasitics of the $corner corner from $::env(PLANE_SPEF)\
      [expr {$level eq "chip" ? "and $::env(CHIP_SPEF)" : ""}]"
set restored 0
if {$level eq "chip"} {
  incr restored [restore_spef_cells $::env(CHIP_SPEF) ""]
  foreach plane $planes {
    incr restored [restore_spef_cells $::env(PLANE_SPEF) $plane/]
  }
  read_spef $::env(CHIP_SPEF)
  foreach plane $planes {
    read_spef -path $plane $::env(PLANE_SPEF)
  }
} else {
  incr restored [restore_spef_cells $::env(PLANE_SPEF) ""]
  read_spef $::env(PLANE_SPEF)
}
puts "flat timing: $restored diodes added from the SPEF"
figure restored_cells $restored

# Read the mode's constraints with the built clock tree
set ::clock_tree_built 1
if {$level eq "chip"} {
  read_sdc $project/constraints/chip_$mode.sdc
} else {
  read_sdc $project/constraints/plane_$mode.sdc
}
set_propagated_clock [all_clocks]

# Check the annotation: every driver with loads must have its net's parasitics, except the bond connection
# between a top port and its pad, which has no wire in the layout
proc is_pad_pin {pin} {
  return [expr {[$pin is_leaf] && [$pin port_name] eq "pad"
                && [string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set bond 0
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {unannotated drivers} $line]} {
    set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
      continue
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      lappend unannotated $driver
      continue
    }
    set others {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[get_full_name $other] ne $driver && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend others $other
      }
    }
    $connected finish
    if {![llength $others]} {
      incr unloaded
    } elseif {[llength $others] == 1 && (([$pin is_top_level_port] && [is_pad_pin [lindex $others 0]])
                                         || ([is_pad_pin $pin] && [[lindex $others 0] is_top_level_port]))} {
      incr bond
    } else {
      lappend unannotated $driver
    }
  }
}
puts "flat timing: [llength $unannotated] unannotated and [llength $partial] partly annotated nets,\
      $bond bond connections and $unloaded unloaded outputs without parasitics"
foreach driver [lrange [concat $unannotated $partial] 0 19] {
  puts "flat timing: not annotated: $driver"
}
figure unannotated [llength $unannotated]
figure partially_annotated [llength $partial]
figure bond_connections $bond
figure unloaded_outputs $unloaded
figure unannotated_names [join [lrange [concat $unannotated $partial] 0 9] " "]

# Find the worst path of each check
proc path_summary {path_end} {
  set start [get_full_name [sta::path_end_property $path_end startpoint]]
  set end [get_full_name [sta::path_end_property $path_end endpoint]]
  return "$start to $end"
}
set worst [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set role [$path_end check_role]
    foreach check {setup hold} {
      if {[string match *$check $role]} {
        set role $check
      }
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [path_summary $path_end]]
    }
  }
}
foreach role {setup hold recovery removal} {
  if {![dict exists $worst $role]} {
    dict set worst $role [list none ""]
  }
}
dict for {role found} $worst {
  lassign $found slack summary
  if {$slack ne "none"} {
    set slack [format %.3f $slack]
  }
  puts "flat timing: worst $role slack $slack ns, $summary"
  figure ${role}_ns $slack
  figure ${role}_path $summary
}

# Count failing endpoints
set failing_max [sta::endpoint_violation_count max]
set failing_min [sta::endpoint_violation_count min]
puts "flat timing: $failing_max endpoints fail setup or recovery, $failing_min fail hold or removal"
figure failing_max $failing_max
figure failing_min $failing_min

# Write the worst paths of each group
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $out_dir/paths_max.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $out_dir/paths_min.rpt
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0 > $out_dir/failing_max.rpt
report_checks -path_delay min -group_path_count 20 -format end -slack_max 0 > $out_dir/failing_min.rpt

# Count slew, capacitance and fanout misses, those at the pads' board side apart
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set electrical [dict create]
foreach kind {max_slew max_capacitance max_fanout} {
  dict set electrical $kind 0
  dict set electrical ${kind}_pad 0
}
set kind ""
set channel [open $out_dir/electrical.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
    set kind max_$name
  } elseif {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    dict incr electrical $kind
    if {[string match */pad $pin]} {
      dict incr electrical ${kind}_pad
    }
  }
}
close $channel
dict for {kind count} $electrical {
  figure $kind $count
}
puts "flat timing: [dict get $electrical max_slew] slew, [dict get $electrical max_capacitance] capacitance and\
      [dict get $electrical max_fanout] fanout misses, of which\
      [expr {[dict get $electrical max_slew_pad] + [dict get $electrical max_capacitance_pad]}] at pad pins"

# Find the worst slack inside each plane, for comparison with the plane alone
proc inner_worst {prefix} {
  set worst {max "" min ""}
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port] || ![string match $prefix* [get_full_name $pin]]} {
      continue
    }
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      set current [dict get $worst $side]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($current eq "" || $slack < $current)} {
        dict set worst $side $slack
      }
    }
  }
  return [dict values $worst]
}
if {$level eq "chip"} {
  foreach plane $planes {
    lassign [inner_worst $plane/] setup hold
    figure inner_${plane}_setup_ns $setup
    figure inner_${plane}_hold_ns $hold
  }
} else {
  lassign [inner_worst ""] setup hold
  figure inner_setup_ns $setup
  figure inner_hold_ns $hold
}

# Write each port's worst slack. A data port's comes from the paths that start or end at it, a clock
# port's from the paths that its clocks launch or capture, and a port held by case analysis has none.
set port_file [open $out_dir/port_slack.tsv w]
puts $port_file "port\tdirection\tkind\tsetup_ns\thold_ns"
proc worst_of {value_list} {
  set worst ""
  foreach value $value_list {
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set clocks {}
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks]} {
    set kind clock
    set found {max {} min {}}
    foreach side {max min} {
      foreach clock $clocks {
        foreach filter {-from -to} {
          foreach path_end [find_timing_paths -path_delay $side $filter $clock -group_path_count 1] {
            dict lappend found $side [expr {[$path_end slack] * 1e9}]
          }
        }
      }
    }
    set setup [worst_of [dict get $found max]]
    set hold [worst_of [dict get $found min]]
  } elseif {[sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
    set kind constant
    set setup none
    set hold none
  } else {
    set kind data
    set setup [worst_of [get_property $object slack_max]]
    set hold [worst_of [get_property $object slack_min]]
  }
  puts $port_file "$port\t$direction\t$kind\t$setup\t$hold"
}
close $port_file

# Mark the session complete
set elapsed [expr {[clock seconds] - $start_time}]
puts "flat timing: done in $elapsed s"
figure seconds $elapsed
figure complete 1
close $figures
