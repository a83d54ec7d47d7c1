# ECO on the routed database

# Pin the thread count of every session of the stage
# The flow runs this stage at ROUTE_CORES (8), while the repeat runs were made at 4 (run record
# "ECO trial 6"). A first round at 2 threads gave the same database as at 4, and 8 was never tried.
set threads 4
set_thread_count $threads

# Each mode is timed in a session of its own, which is this script run again with ECO_MODE set.
# Both SDCs take their port budgets from sign-off's at_mean_arrival, which refuses a second input
# delay with a reference pin on a port, in another OpenSTA mode too (run record "ECO trial 7").
if {![info exists ::env(ECO_MODE)]} {
  set input $::env(RESULTS_DIR)/5_3_fillcell.odb
  set output $::env(RESULTS_DIR)/5_4_eco.odb
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  set work $::env(RESULTS_DIR)/5_4_eco
  file delete -force $work {*}[glob -nocomplain $::env(REPORTS_DIR)/5_4_eco_*]
  file mkdir $work/liberty

  # Copy the clock-gate views without the condition on their clock's falling arc
  # The kit makes that arc conditional on ENA or SE, and with scan_en held at 1 OpenSTA then passes
  # no clock through the gates: 18,809 endpoints of the shift mode were left untimed on full run 8.
  # The condition is never constant in the functional mode, so its timing does not change.
  foreach corner {SLOW FAST} {
    set libraries {}
    foreach library $::env(${corner}_LIB_FILES) {
      set stream [open $library rb]
      set text [read $stream]
      close $stream
      if {[string match *.gz $library]} { set text [zlib gunzip $text] }
      set gates [regexp -all {\n\s*cell \(ICG} $text]
      if {!$gates} {
        lappend libraries $library
        continue
      }
      set lines {}
      set gate 0
      set previous ""
      set removed 0
      foreach line [split $text \n] {
        if {[regexp {^\s*cell \(} $line]} { set gate [regexp {^\s*cell \(ICG} $line] }
        if {$gate && [string match {*timing_type : combinational_fall;*} $previous]
            && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
          incr removed
          continue
        }
        if {[string trim $line] ne ""} { set previous $line }
        lappend lines $line
      }
      if {$removed != $gates} { error "eco: $removed clock-gate conditions removed from $library, which has $gates gates" }
      set copy $work/liberty/[file rootname [file tail [regsub {\.gz$} $library ""]]].lib
      set stream [open $copy w]
      puts -nonewline $stream [join $lines \n]
      close $stream
      lappend libraries $copy
    }
    set ::env(${corner}_LIB_FILES) $libraries
  }
  puts "eco: clock-gate views copied without the falling-arc condition into [file tail $work]/liberty"

  # Time both modes on each extraction, and repair the first mode that misses
  # The modes share every cell outside the test bypass, so a repair in one can cost the other (a
  # hold buffer slows a functional path), and both are timed again on the new database's own
  # extraction after each repair. The fifth check only times.
  set repairs 4
  set database $input
  set results [dict create]
  for {set check 1} {1} {incr check} {
    # Extract in a session of its own
    # The extraction rewrites every wire of its session in path order, which drops the patches and
    # moved segment ends apart from the GDS (26 on ECO trial 4), so the wires held and written by
    # the stage must not go through it.
    exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads $::env(GOKYO_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr

    set repaired ""
    foreach mode {func shift} {
      set name $mode$check
      exec env ECO_MODE=$mode ECO_CHECK=$check ECO_DB=$database ECO_SPEF=$spef ECO_REPAIR=[expr {$check <= $repairs}] \
        ECO_OUTPUT=$work/$name.odb ECO_STATUS=$work/$name.status ECO_GUIDES_DB=$input ECO_WORK=$work \
        openroad -exit -no_init -threads $threads $::env(GOKYO_ROOT)/flow/eco.tcl >@ stdout 2>@ stderr
      set stream [open $work/$name.status]
      dict set results $mode [read $stream]
      close $stream
      if {[dict get $results $mode state] eq "repaired"} {
        set repaired $work/$name.odb
        break
      }
    }
    if {$repaired eq ""} break
    if {$database ne $input} { file delete $database }
    set database $repaired
    puts "eco: repair $check, in the $mode mode, written; both modes are timed again on its extraction"
  }

  # Report each mode on the result's extraction
  set left {}
  dict for {mode result} $results {
    puts [format "eco: result, %s mode: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations, %d clock nets over the slew limit" \
      $mode [dict get $result setup] [dict get $result hold] [dict get $result slew] [dict get $result capacitance] [dict get $result clocks]]
    if {[dict get $result state] ne "clean"} { lappend left $mode }
  }
  foreach mode $left { puts "eco: WARNING the $mode mode still misses, left for sign-off" }

  # Leave the input as it is when nothing was repaired
  if {$database eq $input} {
    file copy -force $input $output
    if {[llength $left]} {
      puts "eco: the repairs changed no cell, [file tail $output] is a copy of [file tail $input]"
    } else {
      puts "eco: nothing to fix, [file tail $output] is a copy of [file tail $input]"
    }
  } else {
    file rename -force $database $output
    set count [expr {$check - 1}]
    puts "eco: [file tail $output] written after $count [expr {$count == 1 ? "repair" : "repairs"}]"
  }
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The database of this check, in one mode
set mode $::env(ECO_MODE)
set tag $mode$::env(ECO_CHECK)
set label "$mode, check $::env(ECO_CHECK)"
set input $::env(ECO_DB)
set output $::env(ECO_OUTPUT)
read_db $input
source $::env(LAYER_PARASITICS_FILE)

namespace eval eco {
  variable block [ord::get_db_block]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  # Clock-path slew limit of the sign-off constraints, in ps
  variable clock_slew_limit 90.0
  # Longest clock wire between repeaters, in um
  variable repeater_span 45.0
  variable repeater_master BUFx24_ASAP7_75t_L
  variable count 0
  variable figures [dict create]
}

# Write a database and read it back, which a bad database fails
proc eco::write_checked {file} {
  write_db $file
  set check [odb::dbDatabase_create]
  if {[catch {odb::read_db $check $file} message]} { error "eco: $file does not read back: $message" }
  odb::dbDatabase_destroy $check
}

proc eco::worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc eco::summary {text} {
  puts [format "eco: %s, %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $::label $text [worst max] [worst min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Hand this check's figures and outcome to the stage, and end the session
proc eco::finish {state} {
  variable figures
  dict set figures state $state
  set stream [open $::env(ECO_STATUS) w]
  puts $stream $figures
  close $stream
  exit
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

# Pins over their slew limit on the timing of this session, with their limits, from the checker's report
proc eco::slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set found [dict create]
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name limit]} {
      if {![dict exists $found $name] || $limit < [dict get $found $name]} { dict set found $name $limit }
    }
  }
  if {[dict size $found] != [sta::max_slew_violation_count]} {
    error "eco: [dict size $found] slew violators read from the report, [sta::max_slew_violation_count] counted"
  }
  return $found
}

# The masters of the same kind and threshold voltage as a master, wider ones only, narrowest first
proc eco::wider_masters {name} {
  if {![regexp {^(.+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $name -> kind flavor]} { return {} }
  set start [[ord::get_db] findMaster $name]
  if {$start eq "NULL"} { return {} }
  set width [$start getWidth]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set other [$master getName]
      if {![regexp "^[string map {+ \\+} $kind]x\[0-9p\]+f?_${flavor}\$" $other] || [$master getWidth] <= $width} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $other]} { set barred 1 } }
      if {$barred || [get_lib_cells -quiet */$other] eq ""} continue
      lappend found [list [$master getWidth] $other]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 1 }]
}

# Room under the limit of the worst pin of a set, in ps
proc eco::slew_room {limits} {
  set room inf
  dict for {name limit} $limits { set room [expr {min($room, 0.98 * $limit - [pin_slew $name])}] }
  return $room
}

# Size up the driver of each net whose pins are over their slew limit
# repair_design judges slew on its own wire estimate, and on trial 1 of release 1.2 it saw one of
# twelve scan-enable pins over the limit on a net of 41 loads, which sign-off then failed. Each
# driver is swapped here, on the timing of this session (the extraction outside the touched nets),
# for the narrowest master of its kind and threshold voltage that leaves every pin over the limit
# 2% under it, or for the widest there is.
proc eco::size_slew_drivers {} {
  set by_driver [dict create]
  dict for {name limit} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "eco: slew violator $name has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: $::label, slew violator $name: its net [get_full_name $net] has no single driving cell, left to repair_design"
      continue
    }
    dict set by_driver [get_full_name [get_cells -of_objects $driver]] $name $limit
  }
  set sized 0
  dict for {cell limits} $by_driver {
    set inst [$eco::block findInst $cell]
    set start [[$inst getMaster] getName]
    set room [slew_room $limits]
    foreach master [wider_masters $start] {
      if {$room >= 0} break
      replace_cell $cell $master
      set room [slew_room $limits]
    }
    set now [[$inst getMaster] getName]
    if {$now ne $start} { incr sized }
    puts [format "eco: %s, slew driver %s: %s to %s for %d pins, %.1f ps under 98%% of the limit" \
      $::label $cell $start $now [dict size $limits] $room]
  }
  return $sized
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

# Clock loads over the slew limit, by net
proc eco::slow_clock_loads {} {
  variable clock_slew_limit
  set found [dict create]
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [iterm_name $iterm]
      if {[pin_slew $name] > $clock_slew_limit} { dict lappend found [$net getName] $iterm }
    }
  }
  return $found
}

# Split a clock net whose far loads are over the slew limit: a buffer at the far loads' centre,
# and repeaters every span along the way from the driver
proc eco::split_clock_net {net far} {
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
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach iterm $far {
    lappend loads [iterm_name $iterm]
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  # A short net is slow for its load, not its wire, and is left to the tree's sizing
  if {[distance $origin $target] <= $repeater_span} {
    puts [format "eco: WARNING %s: %d loads over %.0f ps on a short wire, left as they are" \
      [$net getName] [llength $far] $clock_slew_limit]
    return
  }
  set name "eco_clock_[incr count]"
  insert_buffer -buffer_cell $repeater_master -net [$net getName] -load_pins $loads \
    -location [list [expr {[lindex $target 0] / double($units)}] [expr {[lindex $target 1] / double($units)}]] \
    -buffer_name $name -net_name ${name}_net
  set name [driver_of [lindex $loads 0]]
  puts [format "eco: %s: %d loads over %.0f ps, buffer %s at (%.1f, %.1f) um, %.1f um from the driver" \
    [$net getName] [llength $far] $clock_slew_limit $name \
    [expr {[lindex $target 0] / double($units)}] [expr {[lindex $target 1] / double($units)}] [distance $origin $target]]
  # Add repeaters from the driver towards the far buffer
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

# The database name and master of the cell that drives a pin, empty for a port
proc eco::db_driver {pin} {
  set source [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {[llength $source] != 1} { return {"" ""} }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
  return [list [$inst getName] [[$inst getMaster] getName]]
}

# Hold endpoints under the goal on the extracted parasitics, with the driver of each and its setup slack
proc eco::hold_endpoints {goal} {
  # A search frees the path ends of the one before, so the ends are read out first
  set holds {}
  foreach end [find_timing_paths -path_delay min -slack_max $goal -group_path_count 1000 -endpoint_path_count 1] {
    lappend holds [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  set endpoints {}
  foreach {pin hold} $holds {
    set setup [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [sta::time_sta_ui [[lindex $setup 0] slack]] : 1e9}]
    lassign [db_driver $pin] driver driver_master
    dict set endpoints $pin [list $hold $setup_slack $driver $driver_master]
  }
  return $endpoints
}

# Delay the hold endpoints that repair_timing left as they were
# repair_timing -hold times its candidates on its own estimates once the incremental global route
# is open, and then leaves some endpoints under the goal that the extraction still shows (full
# run 10: one at 5.9 ps against 7, with no cell changed). Each gets a buffer at its own pin, where
# the setup slack can take one.
proc eco::delay_hold_endpoints {endpoints setup_goal} {
  variable block
  variable count
  set master BUFx2_ASAP7_75t_R
  set inserted 0
  dict for {pin state} $endpoints {
    lassign $state hold setup driver driver_master
    if {$driver_master eq ""} {
      puts [format "eco: WARNING hold endpoint %s (%.1f ps) left, it is driven from a port" $pin $hold]
      continue
    }
    if {[db_driver $pin] ne [list $driver $driver_master]} {
      puts [format "eco:   hold endpoint %s (%.1f ps) repaired by repair_timing" $pin $hold]
      continue
    }
    if {$setup < $setup_goal + 30.0} {
      puts [format "eco: WARNING hold endpoint %s (%.1f ps) left, setup slack %.1f ps has no room for a buffer" $pin $hold $setup]
      continue
    }
    set name "eco_hold_[incr count]"
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects [get_pins $pin]]] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($::eco::units)}] [expr {[$box yMin] / double($::eco::units)}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco:   hold endpoint %s (%.1f ps, setup %.1f ps): buffer %s" $pin $hold $setup [driver_of $pin]]
    incr inserted
  }
  return $inserted
}

# Pins of each signal net, and the master, place and orientation of each instance
proc eco::snapshot {} {
  variable block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [iterm_name $iterm] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Two masters whose outline and pin shapes are the same, such as one cell in two flavors
proc eco::same_footprint {first second} {
  set first [[ord::get_db] findMaster $first]
  set second [[ord::get_db] findMaster $second]
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} { return 0 }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] { lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
    set other_shapes {}
    foreach pin [$other getMPins] {
      foreach box [$pin getGeometry] { lappend other_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
    if {$shapes ne $other_shapes} { return 0 }
  }
  return 1
}

# The signal nets whose pins changed, or that reach an instance that was added, moved or given
# another footprint
proc eco::touched_nets {before} {
  variable block
  lassign $before nets insts
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name]} { dict set touched $name $net; continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [iterm_name $iterm] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {[lsort $pins] ne [dict get $nets $name]} { dict set touched $name $net }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $insts $name]} {
      lassign [dict get $insts $name] old_master location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
          && ($old_master eq $master || [same_footprint $old_master $master])} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Verilog keeps nets and instances in one name space, and so does SPEF: rename each net that
# shares its name with an instance, as the final report does
foreach net [$eco::block getNets] {
  if {[$eco::block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# Time the database on its own extraction in this mode
# The constraints come after the parasitics, since the port budgets count from the clock's
# mean arrival at the port registers on the routed tree.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(GOKYO_ROOT)/constraints/$mode.sdc
eco::summary "[file tail $input] extracted"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Stop on a clean mode, or after the last repair
# The goals are the route stage's repair targets in the margin table. GOKYO_ECO_HOLD_MARGIN and
# GOKYO_ECO_SETUP_MARGIN replace them, which makes repairs to route on a clean database when the
# stage itself is tested.
source $::env(GOKYO_ROOT)/flow/margins.tcl
set hold_goal [expr {[info exists ::env(GOKYO_ECO_HOLD_MARGIN)] ? $::env(GOKYO_ECO_HOLD_MARGIN) : [gokyo_stage_target route hold]}]
set setup_goal [expr {[info exists ::env(GOKYO_ECO_SETUP_MARGIN)] ? $::env(GOKYO_ECO_SETUP_MARGIN) : [gokyo_stage_target route setup]}]
set slow_clocks [eco::slow_clock_loads]
set eco::figures [dict create mode $mode setup [eco::worst max] hold [eco::worst min] slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] clocks [dict size $slow_clocks]]
set misses [expr {[eco::worst max] < $setup_goal || [eco::worst min] < $hold_goal || [sta::max_slew_violation_count] > 0
                  || [sta::max_capacitance_violation_count] > 0 || [dict size $slow_clocks] > 0}]
if {!$misses} {
  puts "eco: $label, nothing to fix"
  eco::finish clean
}
if {!$::env(ECO_REPAIR)} {
  puts "eco: $label, WARNING misses left after the last repair"
  eco::finish missed
}

set before [eco::snapshot]
set hold_endpoints [eco::hold_endpoints $hold_goal]
puts "eco: $label, [dict size $hold_endpoints] hold endpoints under $hold_goal ps on the extraction"

# Set up routing, padding and barred cells as the flow does
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental

# Repairs that need new wires, unless GOKYO_ECO_ROUTE is 0, when the stage only swaps threshold
# voltages and names each miss that only such a repair could fix
set route_new [expr {![info exists ::env(GOKYO_ECO_ROUTE)] || $::env(GOKYO_ECO_ROUTE)}]

# Repair clock slew, signal slew and capacitance
if {$route_new} {
  dict for {net far} $slow_clocks { eco::split_clock_net [$eco::block findNet $net] $far }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} { repair_design }
  if {[sta::max_slew_violation_count]} { eco::size_slew_drivers }
}

# Repair setup by threshold voltage first, which leaves every wire as it is, and then with other
# sizes and buffers where it is still missed
set setup_margin [expr {max(5, $setup_goal)}]
if {[eco::worst max] < $setup_goal} { repair_timing -setup -setup_margin $setup_margin -sequence vt_swap }
if {$route_new && [eco::worst max] < $setup_goal} { repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning }

if {$route_new && [eco::worst min] < $hold_goal} { repair_timing -hold -hold_margin [expr {max(5, $hold_goal)}] }
if {$route_new && [dict size $hold_endpoints]} { eco::delay_hold_endpoints $hold_endpoints $setup_goal }
eco::summary "after the repairs, routed parasitics outside the touched nets"
if {!$route_new} {
  set left {}
  if {[eco::worst max] < 0} { lappend left "setup [format %.1f [eco::worst max]] ps" }
  if {[eco::worst min] < 0} { lappend left "hold [format %.1f [eco::worst min]] ps" }
  if {[sta::max_slew_violation_count]} { lappend left "[sta::max_slew_violation_count] slew violations" }
  if {[sta::max_capacitance_violation_count]} { lappend left "[sta::max_capacitance_violation_count] capacitance violations" }
  if {[dict size $slow_clocks]} { lappend left "[dict size $slow_clocks] clock nets over $eco::clock_slew_limit ps" }
  foreach miss $left { puts "eco: $label, WARNING left for sign-off, a repair with new wires would be needed: $miss" }
}

# Legalize what is new or resized with the rest locked
set locked {}
foreach inst [$eco::block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists [lindex $before 1] $name]} continue
  lassign [dict get [lindex $before 1] $name] master
  if {$master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Leave the database as it is when the repairs changed no cell
set changed 0
foreach inst [$eco::block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists [lindex $before 1] $name]
      || [dict get [lindex $before 1] $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
dict for {name state} [lindex $before 1] {
  if {[$eco::block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster [lindex $state 0]] isFiller]} { incr changed }
}
if {!$changed} {
  puts "eco: $label, the repairs changed no cell"
  eco::finish missed
}

set touched [eco::touched_nets $before]
puts "eco: $label, $changed cells new, removed, moved or changed, [dict size $touched] nets touched"

# Copy back the wires that the repairs dropped from untouched nets
# The resizer removes the wires of every net on a cell that it swaps, even between flavors of one
# layout (24 nets on 7 cells in full run 3). Those nets keep their pins where they were, so their
# wires are taken from the input database, where a net renamed above still has its old name.
set original [odb::dbDatabase_create]
odb::read_db $original $input
set original_block [[$original getChip] getBlock]
set restored 0
foreach net [$eco::block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
  set source [$original_block findNet [$net getName]]
  if {$source eq "NULL" && [string match *_net [$net getName]]} {
    set source [$original_block findNet [string range [$net getName] 0 end-4]]
  }
  if {$source eq "NULL" || [$source getWire] eq "NULL"} continue
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[$wire length] != [[$source getWire] length]} { error "eco: the wire of [$net getName] did not copy back" }
  incr restored
}
odb::dbDatabase_destroy $original
puts "eco: $label, wires of $restored untouched nets copied back from [file tail $input]"
dict for {name net} $touched {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins {*}[eco::location $iterm] }
  if {![llength $pins]} continue
  set xs [lmap {x y} $pins {set x}]
  set ys [lmap {x y} $pins {set y}]
  puts [format "eco:   %s, pins within (%.2f, %.2f) to (%.2f, %.2f) um" $name \
    [expr {[tcl::mathfunc::min {*}$xs] / double($eco::units)}] [expr {[tcl::mathfunc::min {*}$ys] / double($eco::units)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($eco::units)}] [expr {[tcl::mathfunc::max {*}$ys] / double($eco::units)}]]
}

if {!$route_new && [dict size $touched]} { error "eco: [dict size $touched] nets touched with the routing of new wires off" }
if {[dict size $touched]} {
  # Remove the wires of every touched net and route them again globally
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  # Clear the guides of every other net
  # The database keeps the global-route stage's guides on every net, and the detailed router
  # routes every net that has guides from scratch, over its existing wires: the first trial
  # took the whole die again and reported 1.34 million violations in its first pass.
  set cleared 0
  foreach net [$eco::block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net clearGuides
    incr cleared
  }
  puts "eco: $label, [dict size $touched] nets to route again, guides cleared on $cleared others"

  # Route in a session of its own, with every other net held
  # The router's first pass otherwise rips up and routes again every net in reach, and holds a
  # quarter of the die at a time, over 46 GB here. A database written from this session after
  # the held route did not read back (run record "ECO trial 4").
  set patched $::env(ECO_WORK)/${tag}_patched.odb
  eco::write_checked $patched

  # Check the touched nets on the result in a fresh session, since the router does not hold a new
  # wire to every rule of special wiring (run record "ECO trial 4"). The route runs again from the
  # patched database in rounds: a held net that the router leaves a violation against is freed in every
  # later round (its wire goes and its guides are copied from the input), and the spot of each
  # violation that the check finds is blocked for the touched nets in every later round. The
  # stage stops after eight rounds.
  set free_file $::env(ECO_WORK)/${tag}_free.txt
  set spots_file $::env(ECO_WORK)/${tag}_spots.txt
  set free {}
  set spots {}
  for {set round 1} {1} {incr round} {
    # Keep each round's reports under its own name, so that two runs can be compared round by round
    set prefix $::env(REPORTS_DIR)/5_4_eco_${tag}_round$round
    set neighbours_file ${prefix}_neighbours.txt
    set found_file ${prefix}_spots_found.txt
    set lists [list ECO_FREE_NETS=[expr {[llength $free] ? $free_file : ""}] ECO_SPOTS=[expr {[llength $spots] ? $spots_file : ""}] \
      ECO_NEIGHBOURS=$neighbours_file ECO_SPOTS_FOUND=$found_file]
    if {![catch {exec env ECO_ROUTE_IN=$patched ECO_ROUTE_OUT=$output ECO_DRC_REPORT=${prefix}_drc.rpt \
          ECO_GUIDES_DB=$::env(ECO_GUIDES_DB) {*}$lists \
          openroad -exit -no_init -threads $::threads $::env(GOKYO_ROOT)/flow/eco_route.tcl >@ stdout 2>@ stderr} message]
        && ![catch {exec env ECO_CHECK_DB=$output ECO_CHECK_REPORT=${prefix}_check.rpt {*}$lists \
          openroad -exit -no_init -threads $::threads $::env(GOKYO_ROOT)/flow/eco_check.tcl >@ stdout 2>@ stderr} message]} {
      puts "eco: $label, round $round clean, [llength $free] held nets freed and [llength $spots] spots blocked in all"
      break
    }
    # A route that failed without naming a held net, or a check without spots, stops the stage
    if {![file exists $neighbours_file] && ![file exists $found_file]} { error "eco: round $round failed without naming a held net or a spot: $message" }
    if {$round == 8} { error "eco: violations on the touched nets after $round rounds: $message" }
    set count [expr {[llength $free] + [llength $spots]}]
    foreach {file variable} [list $neighbours_file free $found_file spots] {
      if {![file exists $file]} continue
      set stream [open $file]
      set $variable [lsort -unique [concat [set $variable] [lsearch -all -inline -not -exact [split [read $stream] \n] ""]]]
      close $stream
    }
    if {[llength $free] + [llength $spots] == $count} { error "eco: round $round named no net or spot that was not named already: $message" }
    foreach {file variable} [list $free_file free $spots_file spots] {
      set stream [open $file w]
      puts $stream [join [set $variable] \n]
      close $stream
    }
    puts "eco: $label, round $round left violations, [llength $free] held nets to free and [llength $spots] spots to block in round [expr {$round + 1}]"
    foreach name $free { puts "eco:   held net to free: $name" }
    foreach spot $spots { puts "eco:   spot to block: $spot" }
  }
  file delete $patched
} else {
  puts "eco: $label, no net changed, nothing to route"

  # Fill and join the supplies again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${tag}_antennas.log
  if {![design_is_routed]} { error "eco: nets left without wires" }
  eco::write_checked $output
}
eco::finish repaired
