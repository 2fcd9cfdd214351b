# Chip constraints for placement and repair

source constraints/chip_func.sdc

# Release scan enable, so that repair also meets the shift paths within each domain, at the functional periods
unset_case_analysis [get_ports SCAN_EN]

# Scan links between the VCLK, PCLK and SCK domains shift on CLK alone, which the shift constraints judge,
# and no functional path joins these domains except through CLK.
set_false_path -from [get_clocks VCLK] -to [get_clocks {PCLK SCK}]
set_false_path -from [get_clocks PCLK] -to [get_clocks {VCLK SCK}]
set_false_path -from [get_clocks SCK] -to [get_clocks {VCLK PCLK}]

# The flow loads both corners at once, which mixes the forwarded clocks' latency between them, so the codes are
# left out of repair here and judged one corner at a time by flow/chip/forwarded_timing.tcl.
set_false_path -to [get_ports CODE_*]
