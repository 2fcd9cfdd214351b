# Chip after global placement

source $::env(PROJECT_ROOT)/flow/chip/pad_registers.tcl
source $::env(PROJECT_ROOT)/flow/chip/scan_stitch.tcl

# Connect the supplies of the pad drivers added in this step
global_connect
