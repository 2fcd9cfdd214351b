# Chip top level: implementation settings beside the specification's limits
include = "signoff/chip.limits.toml"
design = "designs/chip.json"

[files]
synth = "build/flow/chip/results/ihp-sg13g2/chip/base/1_2_yosys.v"
odb = "build/flow/chip/results/ihp-sg13g2/chip/base/6_final.odb"
gds = "build/flow/chip/results/ihp-sg13g2/chip/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]

# Pad cells' timing views, per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
