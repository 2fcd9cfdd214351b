# Plane array

set block [ord::get_db_block]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# Find the four copies by master, and their colors by instance name
set planes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ret_plane"} {
    if {![regexp {u_plane_([cmyk])$} [$inst getName] -> color]} {
      error "plane array: unexpected plane [$inst getName]"
    }
    dict set planes $color $inst
  }
}
if {[lsort [dict keys $planes]] ne {c k m y}} {
  error "plane array: found planes [dict keys $planes], expected c, m, y and k"
}

# Two by two in one orientation: K south-west, C south-east, Y north-west, M north-east
set master [[dict get $planes c] getMaster]
set plane_width [ord::dbu_to_microns [$master getWidth]]
set plane_height [ord::dbu_to_microns [$master getHeight]]
set west_x [expr {$core_x0 + $::env(WEST_STRIP)}]
set east_x [expr {$west_x + $plane_width + $::env(PLANE_COLUMN_CHANNEL)}]
set south_y $core_y0
set north_y [expr {$south_y + $plane_height + $::env(PLANE_ROW_CHANNEL)}]

# Keep each plane's Metal3 pins on the top's horizontal tracks
set track 0.42
set north_y [expr {ceil($north_y / $track - 1e-6) * $track}]

set sites [dict create k [list $west_x $south_y] c [list $east_x $south_y] y [list $west_x $north_y] m [list $east_x $north_y]]
dict for {color site} $sites {
  set inst [dict get $planes $color]
  place_macro -macro_name [$inst getName] -location $site -orientation R0
  puts [format "plane array: %s at (%.3f, %.3f)" [$inst getName] {*}$site]
}
