# Plane instances

# Take the RTL's parameters off the plane instances, which the macro's views don't have and the netlist reader rejects
set cells [tee -q -s result.string dump t:ret_plane]
set unset {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
  if {[lsearch -exact $unset $name] < 0} {
    lappend unset -unset $name
  }
}
if {[llength $unset]} {
  puts "plane instances: clearing parameters [lmap {flag name} $unset {set name}]"
  setparam {*}$unset t:ret_plane
}
