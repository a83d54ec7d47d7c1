# Routed database with a shift-only hold miss

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set threads 4
set_thread_count $threads

set input $::env(ECO_BAD_INPUT)
set output $::env(RESULTS_DIR)/5_3_fillcell.odb
read_db $input
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "shift-hold-bad: read [file tail $input]"

# Find the worst hold path from core_rst_n in the shift mode, on placement parasitics
# Only the shift mode times hold from the reset ports, since the functional constraints drop it,
# so the copy without the path's hold buffers misses in shift alone.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GOKYO_ROOT)/constraints/shift.sdc
set path [lindex [find_timing_paths -path_delay min -from [get_ports core_rst_n]] 0]
if {$path eq ""} { error "shift-hold-bad: no hold path from core_rst_n" }
set endpoint [get_full_name [get_property $path endpoint]]
set slack [format %.1f [get_property $path slack]]
set buffers {}
foreach point [get_property $path points] {
  if {![regexp {^(hold\d+)/A$} [get_full_name [get_property $point pin]] -> instance]} continue
  lappend buffers [$block findInst $instance]
}
puts "shift-hold-bad: worst hold path from core_rst_n ends at $endpoint, $slack ps, with [llength $buffers] hold buffers"
if {[llength $buffers] < 2} { error "shift-hold-bad: fewer than two hold buffers on the path" }

# Start an incremental global route, as the stage does
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Remove each buffer and hang its loads on its input net
set joined {}
foreach inst $buffers {
  set master [[$inst getMaster] getName]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  if {[llength [$out_net getBTerms]]} { error "shift-hold-bad: [$inst getName] drives a port" }
  puts "shift-hold-bad: removed [$inst getName] ($master), loads of [$out_net getName] moved to [$in_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend joined $in_net
}

# Route the joined nets again with every other net held
foreach net $joined {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $joined} continue
  $net clearGuides
}
set patched [file rootname $output]_patched.odb
write_db $patched
set report [file rootname $output]_route

# Route and check in rounds, as the ECO stage does
# A held net that the router leaves a violation against is freed in the later rounds, and each
# spot that the check finds is blocked for the joined nets (full run 9's database needed this).
set free {}
set spots {}
for {set round 1} {1} {incr round} {
  set prefix ${report}_round$round
  set lists [list ECO_FREE_NETS=[expr {[llength $free] ? "${report}_free.txt" : ""}] \
    ECO_SPOTS=[expr {[llength $spots] ? "${report}_spots.txt" : ""}] \
    ECO_NEIGHBOURS=${prefix}_neighbours.txt ECO_SPOTS_FOUND=${prefix}_spots_found.txt]
  if {![catch {exec env ECO_ROUTE_IN=$patched ECO_ROUTE_OUT=$output ECO_DRC_REPORT=${prefix}_drc.rpt ECO_GUIDES_DB=$input {*}$lists \
        openroad -exit -no_init -threads $threads $::env(GOKYO_ROOT)/flow/eco_route.tcl >@ stdout 2>@ stderr} message]
      && ![catch {exec env ECO_CHECK_DB=$output ECO_CHECK_REPORT=${prefix}_check.rpt {*}$lists \
        openroad -exit -no_init -threads $threads $::env(GOKYO_ROOT)/flow/eco_check.tcl >@ stdout 2>@ stderr} message]} {
    puts "shift-hold-bad: round $round clean"
    break
  }
  if {![file exists ${prefix}_neighbours.txt] && ![file exists ${prefix}_spots_found.txt]} { error "shift-hold-bad: round $round failed without naming a net or a spot: $message" }
  if {$round == 8} { error "shift-hold-bad: violations on the joined nets after $round rounds: $message" }
  set count [expr {[llength $free] + [llength $spots]}]
  foreach {file variable} [list ${prefix}_neighbours.txt free ${prefix}_spots_found.txt spots] {
    if {![file exists $file]} continue
    set stream [open $file]
    set $variable [lsort -unique [concat [set $variable] [lsearch -all -inline -not -exact [split [read $stream] \n] ""]]]
    close $stream
  }
  if {[llength $free] + [llength $spots] == $count} { error "shift-hold-bad: round $round named nothing new: $message" }
  foreach {file variable} [list ${report}_free.txt free ${report}_spots.txt spots] {
    set stream [open $file w]
    puts $stream [join [set $variable] \n]
    close $stream
  }
  puts "shift-hold-bad: round $round left violations, [llength $free] held nets to free and [llength $spots] spots to block"
}
file delete $patched
puts "shift-hold-bad: [file tail $output] written with [llength $buffers] hold buffers removed"
