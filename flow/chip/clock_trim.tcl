# Plane clock trim in the timing ECO

# The balance after the tree step (clock_balance.tcl) reads placement estimates, which read the top's long
# leaf wires slower than routing gives: in run R4 the K and Y planes' flops ended 0.25 and 0.55 ns after
# their port registers at the slow corner, their branches holding too many delay buffers. On the routed chip
# with sign-off's parasitics, take off the last delay buffers of a branch whose plane lies late in the mean
# of both corners, as many as bring that mean nearest zero, and join the plane's clock pin to the net before
# them. A buffer's share is its delay on the branch at each corner. Sourced by eco_hold.tcl, inside the
# flow's procedure, after the parasitics are read; the ECO routes the changed nets.
source $::env(PROJECT_ROOT)/flow/chip/clock_measure.tcl
clock_balance_report "routed, before the trim" $planes $port_registers $insertion

set removed 0
foreach plane $planes {
  lassign [clock_balance_offsets $plane [dict get $port_registers $plane] $insertion] slow fast mean
  set pin [[$block findInst $plane] findITerm clk]

  # The branch's delay buffers, last first, each with the delay that it adds in the mean of both corners
  set chain {}
  for {set step 1} {[$block findInst ${plane}_clock_delay_$step] ne "NULL"} {incr step} {
    set buffer [$block findInst ${plane}_clock_delay_$step]
    set input [get_full_name [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]
    set output [get_full_name [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]]
    set share 0.0
    foreach corner {slow fast} {
      set share [expr {$share + ([clock_balance_arrival $output $corner] - [clock_balance_arrival $input $corner]) / 2.0}]
    }
    set chain [linsert $chain 0 [list $buffer $share]]
  }
  if {[llength $chain] && [[[lindex $chain 0 0] findITerm X] getNet] ne [$pin getNet]} {
    error "clock trim: $plane/clk is not driven by its last delay buffer"
  }

  # Take buffers off while that brings the mean offset nearer zero
  set take 0
  set left $mean
  foreach entry $chain {
    lassign $entry buffer share
    if {abs($left - $share) >= abs($left)} break
    set left [expr {$left - $share}]
    incr take
  }
  puts [format "clock trim: %s lies %+.3f ns slow, %+.3f ns fast (mean %+.3f); taking off %d of %d delay\
    buffers leaves about %+.3f ns" $plane $slow $fast $mean $take [llength $chain] $left]
  if {!$take} continue
  set source [[[lindex $chain [expr {$take - 1}] 0] findITerm A] getNet]
  $pin disconnect
  foreach entry [lrange $chain 0 [expr {$take - 1}]] {
    set buffer [lindex $entry 0]
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  $pin connect $source
}
puts "clock trim: $removed delay buffers taken off"
clock_balance_report "routed, after the trim, on sign-off's parasitics for unchanged nets" $planes \
  $port_registers $insertion
