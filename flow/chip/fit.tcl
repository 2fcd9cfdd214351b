# Floorplan fit

# Check that the plane array and the code ports fit the core, before anything else is built
set master [[ord::get_db] findMaster ret_plane]
if {$master eq "NULL"} {
  error "floorplan fit: no ret_plane view is loaded"
}
set plane_width [ord::dbu_to_microns [$master getWidth]]
set plane_height [ord::dbu_to_microns [$master getHeight]]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set column [expr {2 * $plane_height + $::env(PLANE_ROW_CHANNEL)}]
set north_port [expr {$core_height - $column}]
puts [format "floorplan fit: two planes and the row channel take %.2f of %.2f um, leaving %.2f um for the north code port (at least %.2f)" \
  $column $core_height $north_port $::env(CODE_PORT_DEPTH)]

set row [expr {$::env(WEST_STRIP) + 2 * $plane_width + $::env(PLANE_COLUMN_CHANNEL)}]
set east_port [expr {$core_width - $row}]
puts [format "floorplan fit: the west strip, two planes and the column channel take %.2f of %.2f um, leaving %.2f um for the east code port (at least %.2f)" \
  $row $core_width $east_port $::env(CODE_PORT_DEPTH)]

if {$north_port < $::env(CODE_PORT_DEPTH) || $east_port < $::env(CODE_PORT_DEPTH)} {
  error "floorplan fit: the planes do not fit the core with room for the code ports"
}
