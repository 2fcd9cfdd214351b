# Plane constraints for placement and repair

source constraints/plane_func.sdc

# Release scan enable and test mode, so that repair also meets the shift paths, at the functional period
unset_case_analysis [get_ports {scan_en test_mode}]
