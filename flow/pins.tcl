# Pin sides

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($units)}]

# Keep each interface on its own stretch of edge
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} { error "pins: no port matches $pattern" }
    lappend names {*}[lmap port $ports { get_name $port }]
  }
  return $names
}
proc north {width from to} {
  return [format "top:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# Uplink in on the west edge, cleaned out on the east edge
set_io_pin_constraint -pin_names [pin_names {ul_*}] -region left:*
set_io_pin_constraint -pin_names [pin_names {cl_*}] -region right:*

# Reference and status on the north edge near the west end
set_io_pin_constraint -pin_names [pin_names {ref_* st_*}] -region [north $width 0.02 0.25]

# Clocks and resets on the north edge in the middle
set_io_pin_constraint -pin_names [pin_names {core_clk fe_clk core_rst_n fe_rst_n}] -region [north $width 0.46 0.54]

# Test controls and scan chains on the north edge in the east half
set_io_pin_constraint -pin_names [pin_names {test_mode scan_en scan_in* scan_out*}] -region [north $width 0.60 0.95]
