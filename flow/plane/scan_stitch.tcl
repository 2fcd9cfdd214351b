# Scan chain

# Stitch the plane's one chain from scan_in to scan_out once the cells have places.
# All its flops run on CLK or on CLK through the clock gate, so the chain has one clock.
set block [ord::get_db_block]
set tied_name [[[$block findBTerm scan_out] getNet] getName]

# Remove the RTL's tie on scan_out, or the netlist keeps it as a second driver of the port
foreach iterm [[$block findNet $tied_name] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    odb::dbInst_destroy $inst
  }
}

set_dft_config -max_chains 1 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern scan_in -scan_out_name_pattern scan_out
execute_dft_plan

# Drop the net that held the tie, which the chain has left without pins
set tied [$block findNet $tied_name]
if {$tied ne "NULL" && [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
  odb::dbNet_destroy $tied
}

# Buffer the chain's ports, since the flow buffered the other ports before the chain existed
set chain_end [[[$block findBTerm scan_out] getNet] getName]
estimate_parasitics -placement
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_in -buffer_name scan_in_buffer -net_name scan_in_buffered
insert_buffer -buffer_cell sg13g2_buf_4 -net $chain_end -load_pins [get_ports scan_out] \
  -buffer_name scan_out_buffer -net_name scan_out_buffered

# Connect the supplies of the port buffers and scan cells added in this step
global_connect
