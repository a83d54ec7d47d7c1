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
