# Placed design check

# Run in openroad within the flow's environment, once for each mode's SDC (CHECK_SDC) on CHECK_ODB
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "placed check: [$block getName] from $::env(CHECK_ODB) with $::env(CHECK_SDC)"

# Read the mode's constraints; a name that matches nothing is reported by the reader and counted by the caller
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

set failed 0

# Every endpoint constrained, every register clocked, no loop and no clock without a source
with_output_to_variable setup_report {
  check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  puts "FAIL check_setup reports problems"
  incr failed
} else {
  puts "PASS check_setup is clean"
}

# A forwarded clock's own output port counts as an unconstrained endpoint, so clock sources are left out
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable endpoint_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $endpoint_report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  puts "FAIL unconstrained endpoints: [llength $unconstrained], [lrange $unconstrained 0 9]"
  incr failed
} else {
  puts "PASS every endpoint is constrained"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$macro getName] leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "[$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$macro getName] [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[llength $bad]} {
  puts "FAIL macros: [join $bad {; }]"
  incr failed
} else {
  puts "PASS macros: [llength $macros] legal"
}

# Supplies: every supply pin of every instance on a net, and each supply net one connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts "FAIL supply pins: [llength $loose] unconnected, [lrange $loose 0 4]"
  incr failed
} else {
  puts "PASS supply pins: all connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message] || !$message} {
    puts "FAIL grid [$net getName]: $message"
    incr failed
  } else {
    puts "PASS grid [$net getName]: connected"
  }
}

# Cells on legal sites, once detailed placement has run
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failed
  } else {
    puts "PASS placement: legal"
  }
}

if {$failed} {
  puts "placed check: $failed failed"
  exit 1
}
puts "placed check: passed"
exit 0
