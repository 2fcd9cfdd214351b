# Line store macros

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the two SRAMs by their master type
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 2} {
  error "the plane needs exactly two SRAMs, found [llength $srams]"
}
set srams [lsort -dictionary -index 0 $srams]

# Place one along each long edge of the core, pins facing the logic band between them
set lower [lindex $srams 0 1]
set upper [lindex $srams 1 1]
set width [ord::dbu_to_microns [[$lower getMaster] getWidth]]
set height [ord::dbu_to_microns [[$lower getMaster] getHeight]]
set x [expr {[ord::dbu_to_microns [$core xMin]] + ([ord::dbu_to_microns [$core dx]] - $width) / 2.0}]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [expr {[ord::dbu_to_microns [$core yMax]] - $height}]
place_macro -macro_name [$lower getName] -location [list $x $bottom] -orientation MX
place_macro -macro_name [$upper getName] -location [list $x $top] -orientation R0
