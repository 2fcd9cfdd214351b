# Forwarded clock chains

# Keep the delay cells of each chain from PCLK to its FCLK pad through buffer removal, which would take them for
# ABC's buffers, while the chain is what aligns the forwarded edge with the codes. The inverter at the chain's
# head stays free, since the tree builder must move its input onto the tree.
set block [ord::get_db_block]
foreach port {FCLK0 FCLK1} {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} {
    error "forwarded clocks: $port reaches no pad"
  }
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {![regexp {^sg13g2_(inv|dlygate|buf)} $master]} break
    if {![string match sg13g2_inv* $master]} {
      $driver setDoNotTouch 1
    }
    lappend chain [$driver getName]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {![llength $chain]} {
    error "forwarded clocks: no delay chain drives $port"
  }
  puts "forwarded clocks: $port chain [lreverse $chain]"
}
