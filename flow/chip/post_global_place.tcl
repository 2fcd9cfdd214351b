# Chip after global placement

source $::env(PROJECT_ROOT)/flow/chip/pad_registers.tcl
source $::env(PROJECT_ROOT)/flow/chip/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/chip/plane_outputs.tcl

# Connect the supplies of the pad drivers and plane output buffers added in this step
global_connect
