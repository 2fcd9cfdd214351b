# Plane partition: implementation settings beside the specification's limits
include = "signoff/plane.limits.toml"
design = "designs/plane.json"

[files]
synth = "build/flow/plane/results/ihp-sg13g2/plane/base/1_2_yosys.v"
odb = "build/flow/plane/results/ihp-sg13g2/plane/base/6_final.odb"
gds = "build/flow/plane/results/ihp-sg13g2/plane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_shift.sdc"]

# The plane is tested where it stands in the chip, whose pads need their timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
