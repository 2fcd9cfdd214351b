# Timing ECO on the routed chip, shift hold

# The shift constraints replace the functional ones, and a session can't drop constraints once read, so shift
# hold is repaired in a session of its own ahead of the setup repair in eco.tcl. Repairs after the clock tree
# step (repair_design at global route, for one) speed up scan links that the shift hold step had mended.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/chip_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/chip/eco_common.tcl
eco_read_parasitics
eco_report "shift, before repair"

# Record the routed cells and nets, for the wires to drop after both sessions
remove_fillers
eco_write_record $::env(RESULTS_DIR)/6_0_eco_record.tcl
eco_note_start

# Repair hold in shift; the new buffers' nets have no parasitics yet, which reads hold pessimistically
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/chip/clock_trim.tcl
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_place_changed
global_route -end_incremental
eco_report "shift, after repair, on sign-off's parasitics for unchanged nets"

write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
