# Plane partition: implementation settings beside the specification's limits
include = "signoff/plane.limits.toml"
design = "designs/plane.json"

[vars]
work = "build/flow"
stage = "6_final"

[files]
synth = "$work/plane/results/ihp-sg13g2/plane/base/1_2_yosys.v"
odb = "$work/plane/results/ihp-sg13g2/plane/base/$stage.odb"
gds = "$work/plane/results/ihp-sg13g2/plane/base/6_final.gds"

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

# Port budgets: the top registers every plane input and output, and the rest of the cycle crosses
# the die's channels, so each side of the boundary gets half the period
[[timing.port]]
name = ["in_*", "cfg_*", "rst_n", "scan_in"]
modes = ["func"]
input_ns = [0.2, 4.762]
against = "mean"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_*", "scan_out"]
modes = ["func"]
output_ns = [-0.2, 4.762]
against = "mean"
load_ff = 20.0

# The top's clock tree drives the clock pin
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# In shift the scan chain's ports and the held functional inputs see the 40 ns scan clock
[[timing.port]]
name = ["in_*", "cfg_*", "rst_n", "scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.2, 20.0]
against = "mean"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_*", "scan_out"]
modes = ["shift"]
output_ns = [-0.2, 20.0]
against = "mean"
load_ff = 20.0

# Scan is stitched by the flow; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"
