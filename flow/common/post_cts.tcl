# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Buffer distant registers on the clock leaves, where a level asks for it
if {[info exists ::env(CLOCK_LEAF_LIMIT)]} {
  source $::env(PROJECT_ROOT)/flow/chip/clock_leaves.tcl
  detailed_placement
  estimate_parasitics -placement
}

# Balance the planes' clock pins against the top's port registers, where a level asks for it
if {[info exists ::env(PLANE_CLOCK_BUFFER)]} {
  source $::env(PROJECT_ROOT)/flow/chip/clock_balance.tcl
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the clock buffers and repair cells
global_connect
