# SRAM row

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [expr {round(0.432 * $units)}]

# Find the SRAMs and order them by slice, west to east
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {u_slice([0-9]+)/} $name -> slice] && ![regexp {\[([0-9]+)\]\.u_slice/} $name -> slice]} {
    error "macro place: $name belongs to no slice"
  }
  lappend srams [list $slice $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8 || [lsort -unique [lmap s $srams { lindex $s 0 }]] ne {0 1 2 3 4 5 6 7}} {
  error "macro place: expected the SRAMs of slices 0 to 7, found [lmap s $srams { [lindex $s 1] getName }]"
}

# Spread the row over the core width, each slice's logic in the gap west of its SRAM
set width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($units)}]
set span [expr {[$core dx] / double($units) - $::env(MACRO_ROW_START) - $::env(MACRO_ROW_EAST) - $width}]
set pitch [expr {$span / 7.0}]
puts [format "macro place: pitch %.3f um from x = %.3f um" $pitch $::env(MACRO_ROW_START)]

# Place each on a column of sites and M5 tracks, flush with the south core edge, pins facing west
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
foreach entry $srams {
  lassign $entry slice inst
  set master [$inst getMaster]
  set x [expr {round(([$core xMin] / double($units) + $::env(MACRO_ROW_START) + $slice * $pitch) * $units / double($column)) * $column}]
  set y [$core yMin]
  if {$x - $halo < [$core xMin] || $x + [$master getWidth] + $halo > [$core xMax]} {
    error "macro place: [$inst getName] at x = [expr {$x / double($units)}] um does not fit the core"
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro place: %s at (%.3f, %.3f) R0" [$inst getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
