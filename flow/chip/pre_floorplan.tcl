# Chip floorplan start

source $::env(PROJECT_ROOT)/flow/chip/fit.tcl
source $::env(PROJECT_ROOT)/flow/chip/fclk_chain.tcl
