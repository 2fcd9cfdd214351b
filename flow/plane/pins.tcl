# Plane pins

# Keep every signal pin on the west edge, in data-flow order from south to north
set groups {
  {scan_in scan_en test_mode}
  {rst_n clk}
  {in_valid in_first in_page in_flush in_pixel}
  {cfg_enable cfg_table*}
  {out_valid out_code*}
  {scan_out}
}
set order {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend order {*}[lsort -dictionary $names]
  }
  lappend order ""
}

# Centre the pins on the logic band, six Metal3 tracks apart, with a gap between groups
set pitch 2.52
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set span [expr {([llength $order] - 1) * $pitch}]
set track 0.42
set y [expr {round(($die_height - $span) / 2.0 / $track) * $track}]
foreach name $order {
  if {$name ne ""} {
    place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  }
  set y [expr {$y + $pitch}]
}
