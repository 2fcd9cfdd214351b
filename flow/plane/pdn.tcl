# Plane power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails straight up to the TopMetal1 straps, which are the plane's supply pins
# The 92 um pitch divides the 1,012 um between plane columns, so the top's straps line up with them.
define_pdn_grid -name plane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid plane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid plane -layer TopMetal1 -width 4.0 -spacing 42.0 -pitch 92.0 -offset 26.0
add_pdn_connect -grid plane -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -macro -name line_store -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid line_store -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid line_store -layers {Metal4 Metal5}
add_pdn_connect -grid line_store -layers {Metal5 TopMetal1}
