# Scan flops and outline

set block [ord::get_db_block]
set db [ord::get_db]

# Swap plain flops for scan flops and move other sequential cells to the named flavor
source [file join [file dirname [info script]] scan_swap.tcl]

# Measure the netlist with its scan flops
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set core_needed [expr {($cell_area + $macro_area) / $utilization}]

# Solve (aspect h - 2 space)(h - 2 space) = core area for the die height h
set aspect $::env(OUTLINE_ASPECT)
set space $::env(CORE_SPACE)
set b [expr {-2.0 * $space * ($aspect + 1)}]
set c [expr {4.0 * $space * $space - $core_needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the core up to whole rows and the die width to a column of sites and M5 tracks (0.432 um).
# The core space must be whole rows and columns (2.16 um), so that rows, rails and macros meet the tracks.
set row_height ""
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { set row_height [expr {[$site getHeight] / double($units)}] }
}
set column 0.432
if {abs($space / 2.16 - round($space / 2.16)) > 1e-6} {
  error "floorplan: CORE_SPACE $space um is not a multiple of 2.16 um"
}
set core_height [expr {ceil(($height - 2 * $space) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $space}]
set die_width [expr {ceil($aspect * $die_height / $column - 1e-6) * $column}]
puts [format "floorplan: this netlist alone would need a die of %.3f x %.3f um" $die_width $die_height]

# Keep the die of the RTL freeze; a later repair changes the netlist but not the outline
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set rows [expr {($die_height - 2 * $space) / $row_height}]
  if {abs($rows - round($rows)) > 1e-6 || abs($die_width / $column - round($die_width / $column)) > 1e-6} {
    error "floorplan: FROZEN_DIE $::env(FROZEN_DIE) is not whole rows and columns"
  }
  set core_height [expr {$die_height - 2 * $space}]
}
set core_width [expr {$die_width - 2 * $space}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core needed %.1f um2 at %s%%" \
  $cell_area $macro_area $core_needed $::env(START_UTILIZATION)]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, start utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
