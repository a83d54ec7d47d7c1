# ECO on the routed database: the electrical and timing misses that only the extracted layout shows
#
# Reads 5_route.odb (the detailed router's result), times it on its own
# extracted parasitics with the sign-off constraints of the functional mode at the slow and fast
# corners, and mends:
#   - clock nets whose routed wire leaves a load pin over the clock-path slew limit: repeaters
#     along the wire and a buffer at the far loads;
#   - clock buffers whose register pins are over the typical corner's clock slew: a larger size;
#   - signal slew and capacitance: repair_design;
#   - setup in the functional mode: repair_timing;
#   - hold of the reset synchronizers in scan shift, where each reset port is a shift-clock input:
#     four delay buffers ahead of the first stage of each port's reset synchronizer.
# New and changed cells are legalized with the rest locked, the wires of every touched net are
# removed, and those nets are routed again globally and in detail. Fill and supplies follow, and
# the result is written as 5_4_eco.odb. The stage is a trial outside the chain to the final stage:
# its first run ended with the detailed router reporting 1.34 million violations in the first
# quarter of its first pass (runs/eco1.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

namespace eval eco {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  # Clock-path slew limit of the sign-off constraints at the slow corner, in ps
  variable clock_slew_limit 90.0
  # Longest clock wire between repeaters, in um
  variable repeater_span 45.0
  variable repeater_master BUFx24_ASAP7_75t_L
  # Typical-corner clock slew limit at the registers is 60 ps; clock buffers whose registers see
  # more than this at the slow corner are made larger
  variable register_slew_limit 70.0
  variable spef $::env(RESULTS_DIR)/5_eco.spef
  variable count 0
}

define_process_corner -ext_model_index 0 X

proc eco::extract {} {
  variable spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco::summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
}

proc eco::location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  variable units
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}]
}

proc eco::pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The instance that now drives a pin; insert_buffer may add a number to the names it is given
proc eco::driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

proc eco::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets of the clock trees, from the clock ports through buffers, inverters and clock gates
proc eco::clock_nets {} {
  variable block
  set found {}
  set seen [dict create]
  set nets {}
  foreach port {core_clk fe_clk} { lappend nets [[$block findBTerm $port] getNet] }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Split a clock net whose far loads are over the slew limit: a buffer at the far loads' centre,
# and repeaters every span along the way from the driver
proc eco::split_clock_net {net} {
  variable clock_slew_limit
  variable repeater_span
  variable repeater_master
  variable units
  variable count
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} return
  set origin [location $driver]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [iterm_name $iterm]
    if {[pin_slew $name] <= $clock_slew_limit} continue
    lappend far $name
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $far]} return
  set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  # A short net is slow for its load, not its wire: the clock buffers' sizes are dealt with apart
  if {[distance $origin $target] <= $repeater_span} return
  set name "eco_clock_[incr count]"
  insert_buffer -buffer_cell $repeater_master -net [$net getName] -load_pins $far \
    -location [list [expr {[lindex $target 0] / double($units)}] [expr {[lindex $target 1] / double($units)}]] \
    -buffer_name $name -net_name ${name}_net
  set name [driver_of [lindex $far 0]]
  puts [format "eco: %s: %d loads over %.0f ps, buffer %s at (%.1f, %.1f) um, %.1f um from the driver" \
    [$net getName] [llength $far] $clock_slew_limit $name \
    [expr {[lindex $target 0] / double($units)}] [expr {[lindex $target 1] / double($units)}] [distance $origin $target]]
  # Repeaters from the driver towards the far buffer
  set load "$name/A"
  set length [distance $origin $target]
  set steps [expr {int(ceil($length / $repeater_span)) - 1}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set x [expr {([lindex $origin 0] + $fraction * ([lindex $target 0] - [lindex $origin 0])) / double($units)}]
    set y [expr {([lindex $origin 1] + $fraction * ([lindex $target 1] - [lindex $origin 1])) / double($units)}]
    set repeater "eco_clock_[incr count]"
    set load_net [get_nets -of_objects [get_pins $load]]
    insert_buffer -buffer_cell $repeater_master -net [get_full_name $load_net] -load_pins [list $load] \
      -location [list $x $y] -buffer_name $repeater -net_name ${repeater}_net
    set repeater [driver_of $load]
    puts [format "eco:   repeater %s at (%.1f, %.1f) um" $repeater $x $y]
    set load "$repeater/A"
  }
}

# Make a clock buffer larger where its register pins see too slow an edge
proc eco::upsize_clock_drivers {} {
  variable register_slew_limit
  variable db
  set sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  foreach net [clock_nets] {
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      set worst [expr {max($worst, [pin_slew [iterm_name $iterm]])}]
    }
    if {$driver eq "" || $worst <= $register_slew_limit} continue
    set master [[$driver getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts [format "eco: WARNING %s (%s) leaves %.1f ps at its registers and has no larger size here" \
        [$driver getName] $master $worst]
      continue
    }
    set larger [lindex $sizes end]
    replace_cell [$driver getName] $larger
    puts [format "eco: %s: %s to %s, %.1f ps at its registers before" [$driver getName] $master $larger $worst]
  }
}

# Delay the first stage of each reset synchronizer in scan shift, where the reset port is a
# shift-clock input with no minimum delay and the stage's clock comes late on the tree
proc eco::delay_reset_inputs {} {
  variable block
  set pins {}
  foreach inst [$block getInsts] {
    # The database keeps the brackets of bus registers escaped
    if {[regexp {^u_[a-z]+_reset/u_sync/stage_q\\?\[0\\?\]} [$inst getName]]} {
      set d [$inst findITerm D]
      if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend pins [iterm_name $d] }
    }
  }
  if {![llength $pins]} { error "eco: no reset synchronizer's first stage found" }
  foreach pin $pins {
    for {set stage 1} {$stage <= 4} {incr stage} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      set name "eco_reset_delay_[incr eco::count]"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    }
    puts "eco: $pin: four delay buffers ahead of it"
  }
}

# Verilog keeps nets and instances in one name space, and so does SPEF: rename each net that
# shares its name with an instance, as the final report does
foreach net [$eco::block getNets] {
  if {[$eco::block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# The constraints come after the parasitics, since the port budgets count from the clock's
# mean arrival at the port registers on the routed tree
eco::extract
set ::clock_tree_built 1
read_sdc $::env(GOKYO_ROOT)/constraints/func.sdc
eco::summary "routed, extracted"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Record every instance as it was, so that the nets of anything added, resized or moved are rerouted
set before [dict create]
foreach inst [$eco::block getInsts] {
  dict set before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# The flow's routing layers, adjustments, padding and barred cells
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental

foreach net [eco::clock_nets] { eco::split_clock_net $net }
eco::upsize_clock_drivers
repair_design
repair_timing -setup -setup_margin 5 -skip_gate_cloning
eco::delay_reset_inputs
repair_timing -hold -hold_margin 5
eco::summary "after the repairs, routed parasitics outside the touched nets"

# Legalize what is new or changed with the rest locked
set fixed {}
foreach inst [$eco::block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

# Remove the wires of every net on a new, resized or moved instance
set touched [dict create]
foreach inst [$eco::block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} continue
  if {[[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getId] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} { error "eco: nets left unrouted" }

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# The final stage extracts and times the result again with the flow's constraints; this summary is
# for the ECO's own log
if {[catch {eco::extract; eco::summary "after the ECO, extracted"} message]} {
  puts "eco: WARNING no summary after the ECO: $message"
}
