# Pad ring

# Each side from its first corner: west and east from south to north, north and south from west to east.
# Supply pads are named by kind and found by the side letter in their instance names (u_pad_w_vdd).
set ring {
  IO_WEST {iovss SPI_SCK SPI_CS_N SPI_MOSI SPI_MISO IRQ vdd RST_N CLK vss LREQ
           VID_PSYNC VID_LSYNC VID_C VCLK VID_M VID_Y VID_K iovdd}
  IO_EAST {vdd CODE_C[0] CODE_C[1] CODE_C[2] iovss CODE_C[3] CODE_C[4] CODE_C[5] iovdd FCLK0
           vss CODE_M[0] CODE_M[1] CODE_M[2] iovss CODE_M[3] CODE_M[4] CODE_M[5] PCLK}
  IO_NORTH {vdd CODE_Y[0] CODE_Y[1] CODE_Y[2] iovss CODE_Y[3] CODE_Y[4] CODE_Y[5] iovdd FCLK1
            vss CODE_K[0] CODE_K[1] CODE_K[2] iovss CODE_K[3] CODE_K[4] CODE_K[5]}
  IO_SOUTH {vdd TEST_MODE SCAN_EN iovss SCAN_IN[0] SCAN_IN[1] SCAN_IN[2] SCAN_IN[3] iovdd
            SCAN_OUT[0] SCAN_OUT[1] SCAN_OUT[2] SCAN_OUT[3] vss}
}
set supply_masters {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows of pad sites inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Find the pad that drives or receives a top port
set block [ord::get_db_block]
proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "pad ring: port $port reaches no pad"
}

# Collect supply pads by side and kind
set supply_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict for {kind supply_master} $supply_masters {
    if {$master eq $supply_master} {
      if {![regexp {pad_([nesw])_} [$inst getName] -> side]} {
        error "pad ring: supply pad [$inst getName] names no side"
      }
      dict lappend supply_pads $side,$kind $inst
    }
  }
}

# Spread each side's pads evenly between its corners
set die_size [ord::dbu_to_microns [[$block getDieArea] dx]]
set first [expr {$io_offset + $::env(IO_LENGTH)}]
set span [expr {$die_size - 2 * $first}]
set placed 0
dict for {row names} $ring {
  set side [string tolower [string index $row 3]]
  set pitch [expr {$span / [llength $names]}]
  set index 0
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set pool [dict get $supply_pads $side,$name]
      if {![llength $pool]} {
        error "pad ring: too few $name pads on side $side"
      }
      set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pool] 0]
      dict set supply_pads $side,$name [lsearch -all -inline -not -exact $pool $inst]
    } else {
      set inst [port_pad $block $name]
    }
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set location [expr {round($first + $pitch * ($index + 0.5) - $width / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    incr index
    incr placed
  }
}

# Every pad in the netlist must have found its place
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
if {[llength $pads] != $placed} {
  error "pad ring: $placed pads placed of [llength $pads] in the netlist"
}
puts "pad ring: $placed pads placed"

# Corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row [dict keys $ring] {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
