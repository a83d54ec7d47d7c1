# Routed database with a shift-only setup miss

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 4

set input $::env(ECO_BAD_INPUT)
set output $::env(RESULTS_DIR)/5_3_fillcell.odb
read_db $input
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "shift-setup-bad: read [file tail $input]"

# Find the worst setup path from core_rst_n in the shift mode, on placement parasitics
# The path is the reset crossing, which only the shift mode times from the port with the tester's
# 0.1 ns input delay. The functional mode times the cells after the test bypass from the core
# reset synchronizer, with far more slack.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GOKYO_ROOT)/constraints/shift.sdc
set path [lindex [find_timing_paths -path_delay max -from [get_ports core_rst_n]] 0]
if {$path eq ""} { error "shift-setup-bad: no setup path from core_rst_n" }
set endpoint [get_full_name [get_property $path endpoint]]
set slack [format %.1f [get_property $path slack]]
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set inst [$block findInst [file dirname [get_full_name $pin]]]
  if {$inst ne "NULL"} { lappend cells $inst }
}
puts "shift-setup-bad: worst setup path from core_rst_n ends at $endpoint, $slack ps, through [llength $cells] cells"

# Swap each low-threshold cell to its regular-threshold twin
# Only a twin with the same outline and pin shapes is taken, so every wire stays as it is.
set swapped 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_L [$master getName]]} continue
  set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-1]R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  set same 1
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} { set same 0; break }
    set shapes [lmap pin [$mterm getMPins] { lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    set other_shapes [lmap pin [$other getMPins] { lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    if {$shapes ne $other_shapes} { set same 0; break }
  }
  if {!$same} continue
  $inst swapMaster $twin
  incr swapped
  puts "shift-setup-bad: [$inst getName] swapped from [$master getName] to [$twin getName]"
}
if {$swapped < 3} { error "shift-setup-bad: only $swapped cells swapped" }

write_db $output
puts "shift-setup-bad: [file tail $output] written with $swapped cells swapped"
