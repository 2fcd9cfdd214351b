# Database dump for the overflow ECO

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
puts $out "U\t[$block getDbUnitsPerMicron]"

# Write the masters' sizes
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "M\t[$master getName]\t[$master getType]\t[$master getWidth]\t[$master getHeight]"
  }
}

# Write each cell, its place and its signal pins
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list I [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType] \
      [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] "\t"]
  }
}

# Write the nets and the ports
foreach net [$block getNets] {
  puts $out [join [list N [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]] "\t"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list B [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType]] "\t"]
}
close $out
puts "overflow_dump: [llength [$block getInsts]] cells and [llength [$block getNets]] nets of $::env(DUMP_ODB)"
