# Timing summary of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Report each corner and clock group
foreach corner $::env(CORNERS) {
  puts "== corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "instances: [llength [get_cells *]]"
