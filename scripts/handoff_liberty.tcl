# Hand-off timing model of one corner

source [file dirname [info script]]/handoff_design.tcl

# Hold every net with a load to its parasitics
# The tree's dummy loads and a few other cells drive nets without a load, which have no wire.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "handoff: FAIL liberty $corner could not read the parasitics annotation report"
  exit 1
}
set loaded 0
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} {
    puts "handoff: FAIL liberty $corner unannotated driver $name not found in the netlist"
    exit 1
  }
  set net [$pin net]
  if {$net in {NULL {}}} continue
  set loads 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set direction [sta::pin_direction $other]
    if {[$other is_top_level_port] ? $direction eq "output" : $direction eq "input"} { incr loads }
  }
  $pins finish
  if {$loads} {
    incr loaded
    if {$loaded <= 5} { puts "handoff: liberty $corner unannotated driver $name has $loads loads" }
  }
}
puts "handoff: liberty $corner parasitics: $unannotated drivers without a wire, $loaded of them loaded, $partial partly annotated"
if {$loaded || $partial} {
  puts "handoff: FAIL liberty $corner the parasitics do not cover the netlist"
  exit 1
}

# Read the functional constraints without driving cells, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "handoff: FAIL liberty $corner clock [get_name $clock] is not propagated"
    exit 1
  }
}

# Write the model before its correction
# write_timing_model leaves the SDC's timing derates out of the arcs, so handoff_model.py moves each
# arc onto the flat timing afterwards.
set liberty $output/run/${design}_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "handoff: liberty $liberty, before correction"
