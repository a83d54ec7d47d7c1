# Hand-off netlists

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set output $::env(HANDOFF_DIR)

# Find the physical-only masters: fill, decap and tap cells, which have supply pins alone
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set physical {}
dict for {master count} $used {
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]
  if {[llength $signals]} continue
  lappend physical [$master getName]
  puts [format "handoff: netlist leaves out %6d %s (%s)" $count [$master getName] [$master getType]]
}
if {![llength $physical]} {
  puts "handoff: FAIL netlist found no fill, decap or tap cell in $design"
  exit 1
}

# Write the netlist for timing and simulation, tie cells kept
write_verilog -remove_cells $physical $output/$design.v
puts "handoff: netlist $output/$design.v, without [llength $physical] physical-only masters"

# Write the netlist for LVS, with every cell and its supply connections
write_verilog -include_pwr_gnd $output/${design}_physical.v
puts "handoff: netlist $output/${design}_physical.v, [llength [$block getInsts]] instances"
