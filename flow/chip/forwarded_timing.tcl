# Forwarded clock timing

# Judge the codes against FCLK0 and FCLK1 with one corner loaded, since with several in one session
# a generated clock's latency mixes them.
set corner $::env(FORWARD_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/chip_func.sdc
estimate_parasitics -placement

# Report each forwarded clock's latency and its codes' worst slack
puts "forwarded clocks at the $corner corner, from $::env(REPORT_STAGE)"
foreach {clock codes} {FCLK0 {CODE_C* CODE_M*} FCLK1 {CODE_Y* CODE_K*}} {
  set worst_setup [tcl::mathfunc::min {*}[lmap port [get_ports $codes] {get_property $port slack_max}]]
  set worst_hold [tcl::mathfunc::min {*}[lmap port [get_ports $codes] {get_property $port slack_min}]]
  puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $clock $worst_setup $worst_hold]
}
report_checks -path_delay max -to [get_ports CODE_*] -format full_clock_expanded
report_checks -path_delay min -to [get_ports CODE_*] -format full_clock_expanded
