# Antenna diodes at the planes' inputs

# Inside the plane, each input pin drives an input buffer's gate, and the top's wire to the pin charges that gate
# while it is built. The plane's abstract gives each input's gate area (flow/common/lef_antenna.py), so the
# router's antenna check and sign-off judge these nets. A development build without diodes, routed before that, had 11 nets over the
# ratio of 200 on that data (test_mode at 1,034), and the kit's antenna deck, with a diode counted only where it
# joins the net at or below the layer being judged, found eight in run R1's chip. Put an antenna diode beside
# each plane input pin before global routing, so that the router joins it to the net near the pin and the
# antenna repair has little left to do.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "plane antennas: no sg13g2_antennanp master"
}
set offset [ord::microns_to_dbu 12.0]
set added 0
set planes 0
foreach plane [$block getInsts] {
  if {[[$plane getMaster] getName] ne "ret_plane"} continue
  incr planes
  set outline [$plane getBBox]
  foreach iterm [$plane getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # Keep brackets out of the new names, which the SPEF escapes and sign-off's reader then fails to match
    set name [string map {[ _ ] _} [$plane getName]_[[$iterm getMTerm] getName]_diode]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    # Start outside the plane edge that holds the pin; detailed placement then finds the nearest free site
    set pin [$iterm getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set distances [list \
      [expr {[$pin xMin] - [$outline xMin]}] [expr {[$outline xMax] - [$pin xMax]}] \
      [expr {[$pin yMin] - [$outline yMin]}] [expr {[$outline yMax] - [$pin yMax]}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $edge {
      0 { set x [expr {[$outline xMin] - $offset}] }
      1 { set x [expr {[$outline xMax] + $offset}] }
      2 { set y [expr {[$outline yMin] - $offset}] }
      3 { set y [expr {[$outline yMax] + $offset}] }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
}
if {!$planes || !$added} {
  error "plane antennas: $planes planes and $added input pins found"
}
puts "plane antennas: $added diodes beside the input pins of $planes planes"
detailed_placement
check_placement -verbose
global_connect
