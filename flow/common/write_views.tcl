# Block views

# Read one corner only, since with several loaded every view gets the slow clock-to-output
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(VIEW_SDC)

# Propagate the clock only once a tree exists
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
  if {[file exists $::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Drop the clock driver, which write_timing_model would count into every arc
set_input_transition 0.0 [get_ports $::env(VIEW_CLOCK_PORT)]
set_clock_latency -source 0 [all_clocks]

puts "writing $::env(VIEW_LIB)"
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  puts "writing $::env(VIEW_LEF)"
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
