# Netlist view

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Leave out only the masters without signal pins (fill, decaps, supply pads). Antenna diodes and bond pads
# stay in, because sign-off's parasitics connect them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "views: leaving out [join $physical {, }]"

puts "views: writing $::env(VIEW_NETLIST)"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
