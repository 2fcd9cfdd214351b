# Chip constraints for its timing model

source constraints/chip_func.sdc

# Drop the forwarded clocks, or write_timing_model times FCLK0 and FCLK1 from their own output ports, which no
# Liberty reader accepts. The codes and both forwarded clocks then get their arcs from PCLK, and the board
# compares them at the pins.
delete_generated_clock [get_clocks {FCLK0 FCLK1}]
