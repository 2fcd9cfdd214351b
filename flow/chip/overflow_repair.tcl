# Overflow ECO on the routed chip, repair on sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_overflow_shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/chip/overflow_common.tcl
source $::env(RESULTS_DIR)/6_0_overflow_lists.tcl
overflow_read_release $::env(OVERFLOW_RELEASE_DUMP)
eco_read_parasitics
eco_report "func, before repair"
source $::env(RESULTS_DIR)/6_0_overflow_repair_record.tcl
eco_note_start

# Repair setup, then hold, on the new logic alone; the release's cells and nets are held
source $::env(FASTROUTE_TCL)
global_route -start_incremental
overflow_hold_release
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
overflow_free_release
eco_place_changed
eco_report "func, after repair, on sign-off's parasitics for unchanged nets"

# Route whatever either session changed, and repair antennas
set dropped [overflow_drop_changed_wires $::env(RESULTS_DIR)/6_0_overflow_repair.nets]
global_route -end_incremental

# Skip the router where repair changed nothing: a pass over unchanged wires still rips up and moves some
if {$dropped > 0} {
  overflow_route $::env(REPORTS_DIR)/6_0_overflow_repair_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_overflow_repair_antennas.log

# Fill the cleared sites and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(OVERFLOW_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(OVERFLOW_START)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# Report on the flow's own extraction, which reads lighter than sign-off's. The database is written first,
# since extraction reorders the wires into a form that a later detailed route can't read (DRT-1010).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_overflow.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_overflow.spef
}
eco_report "func, after routing, on the flow's extraction"
