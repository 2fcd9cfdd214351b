# Chip floorplan end

# Release the forwarded clock chains now that buffer removal is over: the power grid must connect their
# supplies, which it skips on untouchable cells, and the tree builder must be free to reconnect them.
# Repair works on data paths only, so the chains keep their cells from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "forwarded clocks: $released chain cells released"

source $::env(PROJECT_ROOT)/flow/common/scan_replace.tcl
