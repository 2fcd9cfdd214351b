# Timing ECO on the routed chip, setup and routing

# The flow's own extraction reads the long nets of the top lighter than sign-off's does, so its last repair
# leaves paths that sign-off fails. This session repairs setup against sign-off's own parasitics, after the
# shift hold session (eco_hold.tcl), and routes whatever either session changed. It writes 6_1_fill.odb of
# its own variant, for the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/chip/eco_common.tcl
eco_read_parasitics
eco_report "func, before repair"
source $::env(RESULTS_DIR)/6_0_eco_record.tcl
eco_note_start

# Repair setup by sizing and pin swaps alone. A new buffer's nets would have no parasitics here, and a trial
# that let repair buffer placed them hundreds of microns from their loads (3 ns slews once routed).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence sizeup,swap \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
eco_place_changed
eco_report "func, after repair, on sign-off's parasitics for unchanged nets"

# Size up each core cell that drives more than its pin's limit on sign-off's parasitics, which the flow's
# lighter extraction passed: in run R4 a register that feeds all four planes drove 312 fF against its 300 fF
# limit. repair_design can't run here, since it estimates from global routes while they are incremental
# (RSZ-0074). The pads' board-facing pins, whose load the delay tables hold, stay as they are.
eco_size_overloaded
eco_place_changed
eco_report "func, after sizing the overloaded drivers"

# Drop the wires of every net whose pins changed or moved in either session, so that they are routed again
set block [ord::get_db_block]
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set touched [dict exists $moved [[$iterm getInst] getName]]
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets and repair their antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(dbProcessNode)]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# Report on the flow's own extraction, which reads lighter than sign-off's. The database is written first,
# since extraction reorders the wires into a form that the detailed router of a later round can't read
# (DRT-1010, non-orthogonal wire).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_report "func, after routing, on the flow's extraction"
