# Clock tree helpers: the constraints against the built tree, the SRAM clock lead (review item
# R12) and the arrivals at the front-end port registers

namespace eval cts_post {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  # Lead of each SRAM clock over the mean of its slice's registers at the fast corner, in ps:
  # at least the review's 30 ps, with room for routing and the late-early derate gap.
  variable lead_min 40.0
  variable lead_max 80.0
  variable buffer_master BUFx4_ASAP7_75t_L
}

proc cts_post::read_constraints {} {
  set ::clock_tree_built 1
  source $::env(GOKYO_FLOW_SDC)
  source $::env(GOKYO_ROOT)/flow/tree.sdc
  estimate_parasitics -placement
}

proc cts_post::fast_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc cts_post::center {box} {
  variable units
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Mean fast-corner clock arrival at the scan flops of each slice
proc cts_post::slice_means {} {
  variable block
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(g_slice\\?\[[0-9]+\\?\]\.u_slice)/} [$inst getName] -> slice]} continue
    dict lappend sums $slice [fast_arrival [$inst getName]/CLK]
  }
  set means [dict create]
  dict for {slice times} $sums {
    dict set means $slice [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
  }
  return $means
}

# The tree's buffers and inverters that lie behind the given clock port with no clock gate between
proc cts_post::tree_drivers {port} {
  variable block
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKINV|INV)} $master]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        lappend found $inst
        lappend next [$out getNet]
      }
    }
    set nets $next
  }
  return $found
}

proc cts_post::hang_srams {} {
  variable block
  variable db
  variable units
  variable lead_min
  variable lead_max
  variable buffer_master

  set drivers [tree_drivers core_clk]
  if {![llength $drivers]} { error "cts: no tree buffers behind core_clk" }
  set master [$db findMaster $buffer_master]
  set means [slice_means]
  set goal [expr {($lead_min + $lead_max) / 2.0}]

  foreach {name net_name} $::gokyo_sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [center [$pin getBBox]] px py
    if {![regexp {^(.*)/u_sram/} $name -> slice] || ![dict exists $means $slice]} {
      error "cts: $name sits in no slice with registers"
    }
    set mean [dict get $means $slice]

    # Candidates: every tree net of core_clk ahead of the clock gates, with its driver's distance
    set candidates {}
    foreach driver $drivers {
      lassign [center [$driver getBBox]] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      lappend candidates [list [fast_arrival [$driver getName]/Y] $distance [$driver findITerm Y]]
    }

    # Put a buffer at the pin, on a clock net of its own
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
    regsub -all {[^A-Za-z0-9_]} $name _ flat
    set buffer_net [odb::dbNet_create $block "${flat}_clock"]
    $buffer_net setSigType CLOCK
    $buffer setLocation [expr {round(($px - 3.0) * $units)}] [expr {round($py * $units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net

    # Feed it from the nearest net whose arrival, plus the buffer and its wire, leaves the
    # goal lead; correct the estimate of that extra delay by each measurement
    set extra 15.0
    set tried {}
    set lead 0.0
    for {set attempt 0} {$attempt < 5} {incr attempt} {
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate arrival distance out
        if {$out in $tried} continue
        set predicted [expr {$mean - ($arrival + $extra + 0.05 * $distance)}]
        set cost [expr {abs($predicted - $goal) + 0.2 * $distance}]
        if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
      }
      if {$best eq ""} break
      lassign $best arrival distance out
      lappend tried $out
      set driver_pin [$buffer findITerm A]
      if {[$driver_pin getNet] ne "NULL"} { $driver_pin disconnect }
      $driver_pin connect [$out getNet]
      estimate_parasitics -placement
      set lead [expr {$mean - [fast_arrival "$name/clk"]}]
      puts [format "cts: %s from %s (%.0f um away), lead %.1f ps" $name [[$out getNet] getName] $distance $lead]
      if {$lead >= $lead_min && $lead <= $lead_max} break
      set extra [expr {$mean - $lead - $arrival - 0.05 * $distance}]
    }
    if {$lead < $lead_min || $lead > $lead_max} {
      puts "cts: WARNING $name keeps a lead of [format %.1f $lead] ps, outside \[$lead_min, $lead_max\]"
    }
  }
}

# The registers that the uplink ports reach and that drive the cleaned ports, through any logic
proc cts_post::port_registers {pattern} {
  variable block
  set found {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach it [$net getITerms] {
          if {$input != [$it isInputSignal]} continue
          set inst [$it getInst]
          set master [$inst getMaster]
          if {[string match SDF* [$master getName]]} {
            lappend found [$inst getName]
            continue
          }
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# Spread of the fast and slow arrivals at the front-end port registers
proc cts_post::report_port_registers {} {
  set all [registers_of fe_clk]
  foreach side {min max} {
    puts [format "cts: fe_clk registers: %d, %s arrival mean %.1f ps" [llength $all] $side [mean_arrival $all $side]]
  }
  foreach {label pattern} {uplink ul_* cleaned cl_*} {
    set registers [port_registers $pattern]
    if {![llength $registers]} { error "cts: no $label port registers found" }
    foreach side {min max} {
      set times [lmap register $registers { get_property [get_pins $register/CLK] arrival_${side}_rise }]
      set mean [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
      set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
      puts [format "cts: %s port registers: %d, %s arrival mean %.1f ps, farthest %.1f ps from it" \
        $label [llength $registers] $side $mean $spread]
    }
  }
}

proc cts_post::arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc cts_post::mean_arrival {registers side} {
  set times [lmap register $registers { arrival $register/CLK $side }]
  return [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
}

# A group's offset from the mean of all registers, averaged over the slow and fast corners
proc cts_post::offset {group all} {
  set slow [expr {[mean_arrival $group max] - [mean_arrival $all max]}]
  set fast [expr {[mean_arrival $group min] - [mean_arrival $all min]}]
  return [list [expr {($slow + $fast) / 2.0}] $slow $fast]
}

proc cts_post::offset_text {offsets} {
  return [format "%.1f ps from the fe_clk mean (slow %.1f, fast %.1f)" {*}$offsets]
}

# The clock port behind a pin, through clock gates, buffers and inverters
proc cts_post::clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} continue
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc cts_post::registers_of {port} {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] eq $port} { lappend found [$inst getName] }
  }
  return $found
}

# Move the uplink and the cleaned port registers each onto a buffer of their own, so that each
# group reaches its registers together, and feed it so that the group lands on the mean arrival
# of all fe_clk registers, because the port budgets count from that mean: from
# the nearby tree net that comes closest, with delay stages added while the group is early.
# The offset is the mean of the slow and the fast corner's, since the buffers and the tree's wires
# scale differently between corners.
proc cts_post::balance_port_registers {} {
  variable block
  variable db
  variable units
  set tolerance 10.0
  set radius_um 50.0
  set group_master [$db findMaster BUFx24_ASAP7_75t_L]
  set stage_master [$db findMaster BUFx4_ASAP7_75t_L]
  set fast_master [$db findMaster BUFx12_ASAP7_75t_L]
  set drivers [tree_drivers fe_clk]
  set all [registers_of fe_clk]
  if {![llength $all] || ![llength $drivers]} { error "cts: no fe_clk registers or tree" }

  foreach {label pattern} {uplink ul_* cleaned cl_*} {
    set group [port_registers $pattern]
    set offsets [offset $group $all]
    set deviation [lindex $offsets 0]
    set on_tree $deviation
    puts "cts: $label port registers on the tree, [offset_text $offsets]"
    if {abs($deviation) <= $tolerance} continue

    # Give the group a buffer at its centre
    set sum_x 0.0
    set sum_y 0.0
    foreach register $group {
      lassign [center [[$block findInst $register] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $group_master "fe_clk_${label}_port_buffer"]
    $buffer setLocation [expr {round($cx * $units)}] [expr {round($cy * $units)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "fe_clk_${label}_port_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set original {}
    foreach register $group {
      set pin [[$block findInst $register] findITerm CLK]
      lappend original $pin [$pin getNet]
      $pin disconnect
      $pin connect $net
    }

    # Feed it from the tree net within reach that lands it nearest the mean, correcting the
    # estimate of the buffer's own delay by each measurement
    set candidates {}
    foreach driver $drivers {
      lassign [center [$driver getBBox]] dx dy
      if {abs($dx - $cx) + abs($dy - $cy) > $radius_um} continue
      lappend candidates [list [arrival [$driver getName]/Y max] [[$driver findITerm Y] getNet]]
    }
    if {![llength $candidates]} { error "cts: no fe_clk tree net within $radius_um um of the $label port registers" }
    set extra 30.0
    set tried {}
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set goal [mean_arrival $all max]
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate time candidate_net
        if {$candidate_net in $tried} continue
        set cost [expr {abs($time + $extra - $goal)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
      }
      if {$best eq ""} break
      lassign $best time source
      lappend tried $source
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $source
      estimate_parasitics -placement
      set offsets [offset $group $all]
      set deviation [lindex $offsets 0]
      puts "cts: $label port registers on their own buffer from [$source getName], [offset_text $offsets]"
      if {$deviation <= $tolerance} break
      set extra [expr {[mean_arrival $group max] - $time}]
    }

    # Put a late group back on the tree where its own buffer does no better
    if {$deviation > $tolerance && $deviation > abs($on_tree)} {
      foreach {pin original_net} $original {
        $pin disconnect
        $pin connect $original_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts "cts: $label port registers back on the tree, [offset_text [offset $group $all]]"
      continue
    }

    # Add delay stages ahead of the group's buffer while it is early
    set first $buffer
    for {set stage 1} {$stage <= 4 && $deviation < -$tolerance} {incr stage} {
      set delay [odb::dbInst_create $block $stage_master "fe_clk_${label}_port_delay_$stage"]
      $delay setLocation [expr {round(($cx - 2.0 * $stage) * $units)}] [expr {round($cy * $units)}]
      $delay setPlacementStatus PLACED
      set link [odb::dbNet_create $block "fe_clk_${label}_port_delay_${stage}_clock"]
      $link setSigType CLOCK
      set input [$first findITerm A]
      $input disconnect
      $input connect $link
      [$delay findITerm Y] connect $link
      [$delay findITerm A] connect $source
      estimate_parasitics -placement
      set offsets [offset $group $all]
      set deviation [lindex $offsets 0]

      # Take the faster stage where the slower one overshoots
      if {$deviation > $tolerance} {
        $delay swapMaster $fast_master
        estimate_parasitics -placement
        set offsets [offset $group $all]
        set deviation [lindex $offsets 0]
      }
      puts "cts: $label port registers behind $stage delay stages, [offset_text $offsets]"
      set first $delay
    }
  }
}

# The nets of one clock's tree, from its port through buffers, inverters and clock gates
proc cts_post::tree_nets {port} {
  variable block
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set found {}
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

# Worst slew at the input pins of each clock tree, against the SDC's 90 ps clock-path limit
proc cts_post::report_clock_slew {label} {
  set limit 90.0
  foreach port {core_clk fe_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach net [tree_nets $port] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      }
    }
    puts [format "cts: clock slew %s, %s: worst %.1f ps at %s, %d clock pins over %.0f ps" \
      $label $port $worst $worst_pin $over $limit]
  }
}
