# Scan chain

# Stitch the plane's one chain from scan_in to scan_out once the cells have places.
# All its flops run on CLK or on CLK through the clock gate, so the chain has one clock.
set_dft_config -max_chains 1 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern scan_in -scan_out_name_pattern scan_out
execute_dft_plan

# Connect the supplies of the port buffers and scan cells added in this step
global_connect
