# Chip top level: implementation settings beside the specification's limits
include = "signoff/chip.limits.toml"
design = "designs/chip.json"

[vars]
work = "build/flow"
stage = "6_final"

[files]
synth = "$work/chip/results/ihp-sg13g2/chip/base/1_2_yosys.v"
odb = "$work/chip/results/ihp-sg13g2/chip/base/$stage.odb"
gds = "$work/chip/results/ihp-sg13g2/chip/base/6_final.gds"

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

# The plane, hardened, with its views from the plane's own run
[[macro]]
name = "ret_plane"
lef = "$work/plane/views/ret_plane.lef"
lib = { slow = "$work/plane/views/ret_plane_slow.lib", typical = "$work/plane/views/ret_plane_typ.lib", fast = "$work/plane/views/ret_plane_fast.lib" }
gds = "$work/plane/results/ihp-sg13g2/plane/base/6_final.gds"

# The modulators' 10 pF is above the output pads' Liberty capacitance limit (2.6 pF at slow for
# sg13g2_IOPadOut30mA), while the pads' delay tables reach 30 pF, so these pins are held to the tables
[[timing.macro_pin]]
name = ["u_pad_e_code_c0/pad", "u_pad_e_code_c1/pad", "u_pad_e_code_c2/pad", "u_pad_e_code_c3/pad", "u_pad_e_code_c4/pad", "u_pad_e_code_c5/pad", "u_pad_e_code_m0/pad", "u_pad_e_code_m1/pad", "u_pad_e_code_m2/pad", "u_pad_e_code_m3/pad", "u_pad_e_code_m4/pad", "u_pad_e_code_m5/pad", "u_pad_e_fclk0/pad", "u_pad_n_code_y0/pad", "u_pad_n_code_y1/pad", "u_pad_n_code_y2/pad", "u_pad_n_code_y3/pad", "u_pad_n_code_y4/pad", "u_pad_n_code_y5/pad", "u_pad_n_code_k0/pad", "u_pad_n_code_k1/pad", "u_pad_n_code_k2/pad", "u_pad_n_code_k3/pad", "u_pad_n_code_k4/pad", "u_pad_n_code_k5/pad", "u_pad_n_fclk1/pad"]
reason = "10 pF board load, inside the pad's delay tables (up to 30 pF) but above its Liberty max_capacitance"

# Board loads of the other outputs
[[timing.port]]
name = ["LREQ", "IRQ", "SPI_MISO", "SCAN_OUT*"]
load_ff = 2000.0

# Scan ports carry nothing in functional mode
[[timing.port]]
name = "SCAN_IN*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "SCAN_OUT*"
modes = ["func"]
output_ns = [0.0, 0.0]

# Tester timing in shift, a quarter of the 40 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

# Scan flops and chains are inserted by the flow
[[inserted]]
hold = { SCAN_EN = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds SCAN_EN low"
