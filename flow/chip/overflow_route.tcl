# Overflow ECO on the routed chip, patch and route

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OVERFLOW_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/chip/overflow_common.tcl
overflow_read_release $::env(OVERFLOW_RELEASE_DUMP)
overflow_record $::env(RESULTS_DIR)/6_0_overflow_record.tcl

# Copy the cones, rewire the changed registers and take out the dead cells and the fill around the new ones
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(RESULTS_DIR)/6_0_overflow_edits.tcl
puts "overflow: [llength $::overflow_new_cells] cells added, [llength $::overflow_dead_cells] dead cells removed"

# Buffer the copied cones' nets, which synthesis leaves unbuffered, with the flow's own margins
overflow_hold_release
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
overflow_free_release

# Place the new cells, every other cell locked
eco_place_changed

# Take out the rest of the fill ahead of routing: with its 127,000 fill and decap cells in place, each pass of the
# detailed router took 12 minutes on this chip. The repair session puts the fill back.
remove_fillers

# Route the new and rewired nets
overflow_drop_changed_wires $::env(RESULTS_DIR)/6_0_overflow_route.nets
global_route -end_incremental
overflow_route $::env(REPORTS_DIR)/6_0_overflow_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/6_0_overflow_route_antennas.log
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_0_overflow_route.odb
