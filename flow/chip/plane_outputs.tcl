# Plane output buffers

# A plane's output pins are driven from inside the plane, and the top's registers for them sit in the channels,
# hundreds of microns away. Put a buffer beside each output pin, so that the plane drives only a short wire.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach plane [$block getInsts] {
  if {[[$plane getMaster] getName] ne "ret_plane"} continue
  foreach iterm [$plane getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    # Keep brackets out of the new names, which the SPEF escapes and sign-off's reader then fails to match
    set name [string map {[ _ ] _} [$plane getName]_[[$iterm getMTerm] getName]_buffer]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 12.0]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "plane outputs: $added buffers beside the planes' output pins"
