# Turned SRAM

# Turn slice 3's SRAM to MY in a copy of the placed design, which check_floorplan must refuse
read_db $::env(CASE_INPUT)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_slice3|\[3\\?\]\.u_slice)/} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} {
  error "macro_turned: found $turned SRAMs of slice 3"
}
write_db $::env(CASE_OUTPUT)
puts "macro_turned: slice 3's SRAM turned to MY in $::env(CASE_OUTPUT)"
