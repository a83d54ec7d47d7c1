# Clock trunks

namespace eval trunk {
  variable block [ord::get_db_block]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  # Longest trunk wire between two buffers, in um
  variable span 62.0
  # Trunk nets, which the tree builder passes through without buffering them again
  variable nets {}
  # Tap nets, where the tree builder takes over
  variable taps {}
}

proc trunk::um {dbu} {
  variable units
  return [expr {double($dbu) / $units}]
}

proc trunk::center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trunk::add_buffer {name x y input_net} {
  variable block
  variable master
  variable units
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Run a buffered line from a net to a point, each wire at most one span long; returns the
# points and nets of its buffers
proc trunk::line {prefix net x0 y0 x1 y1} {
  variable span
  variable nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $span)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [add_buffer "${prefix}_$step" $x $y $net]
    lappend nets $net
    lappend points [list $x $y $net]
  }
  return $points
}

proc trunk::loads {port} {
  variable block
  set found {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc trunk::mean_y {port} {
  set sum 0.0
  set loads [loads $port]
  foreach iterm $loads { set sum [expr {$sum + [lindex [center [[$iterm getInst] getBBox]] 1]}] }
  return [expr {$sum / [llength $loads]}]
}

# Move each load of a clock port to the nearest tap point. An end point's net takes its loads
# directly; a point along the trunk gets a tap buffer of its own, made only once a load picks it.
proc trunk::hang_loads {port loads ends sides} {
  variable nets
  variable taps
  set chosen [dict create]
  foreach iterm $loads {
    lassign [center [[$iterm getInst] getBBox]] x y
    set best ""
    set best_distance 1e9
    foreach point [concat $ends $sides] {
      lassign $point px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $point }
    }
    dict lappend chosen $best $iterm
  }

  set index 0
  dict for {point iterms} $chosen {
    lassign $point px py net
    if {$point in $sides} {
      set net [add_buffer "${port}_trunk_side_$index" $px [expr {$py - 1.0}] $net]
      incr index
    }
    if {$net ni $taps} { lappend taps $net }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts [format "trunk: %s: %d loads on %d taps, %d of them along the trunk" $port [llength $loads] [dict size $chosen] $index]
}

# Swap every clock gate to the four-times drive. Each gate drives the root of its own subtree,
# which the builder places at the middle of the gated registers; the kit's smallest gate drove
# that wire with 140 ps of slew, and the strength costs no input load.
proc trunk::size_clock_gates {} {
  variable block
  set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      incr count
    }
  }
  puts "trunk: $count clock gates to [$strong getName]"
}

# core_clk: a binary tree along the strip to eight taps, every path of equal length and depth
proc trunk::build_core {} {
  variable block
  variable nets
  set loads [loads core_clk]
  set core [$block getCoreArea]
  set west [um [$core xMin]]
  set width [expr {[um [$core xMax]] - $west}]
  set y [mean_y core_clk]
  lassign [center [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y

  # Buffer at the port, then a root at the middle of the strip
  set port_net [add_buffer core_clk_trunk_port $port_x [expr {$port_y - 3.0}] [[$block findBTerm core_clk] getNet]]
  lappend nets $port_net
  set middle [expr {$west + $width / 2.0}]
  set root [lindex [line core_clk_trunk_root $port_net $port_x [expr {$port_y - 3.0}] $middle $y] end 2]

  # Halves, quarters and eighths
  set level [list [list $middle $y $root]]
  foreach {depth offset} [list 1 [expr {$width / 4.0}] 2 [expr {$width / 8.0}] 3 [expr {$width / 16.0}]] {
    set next {}
    set index 0
    foreach point $level {
      lassign $point x y net
      foreach side {-1 1} {
        lappend next [lindex [line core_clk_trunk_${depth}_$index $net $x $y [expr {$x + $side * $offset}] $y] end]
        incr index
      }
    }
    set level $next
  }

  # The last buffers of the eighths drive the taps
  foreach point $level { set nets [lsearch -all -inline -not -exact $nets [lindex $point 2]] }
  hang_loads core_clk $loads $level {}
}

# fe_clk: one line to each end of the strip, of equal length from a root midway between them
proc trunk::build_front {} {
  variable block
  variable nets
  set loads [loads fe_clk]
  set core [$block getCoreArea]
  set inset 20.0
  set west [expr {[um [$core xMin]] + $inset}]
  set east [expr {[um [$core xMax]] - $inset}]
  set y [mean_y fe_clk]
  lassign [center [[lindex [[$block findBTerm fe_clk] getBPins] 0] getBBox]] port_x port_y

  set port_net [add_buffer fe_clk_trunk_port $port_x [expr {$port_y - 3.0}] [[$block findBTerm fe_clk] getNet]]
  lappend nets $port_net
  set middle [expr {($west + $east) / 2.0}]
  set root [lindex [line fe_clk_trunk_root $port_net $port_x [expr {$port_y - 3.0}] $middle $y] end]
  set west_points [line fe_clk_trunk_west [lindex $root 2] $middle $y $west $y]
  set east_points [line fe_clk_trunk_east [lindex $root 2] $middle $y $east $y]

  # Both ends take their port groups; the few registers between them hang off the line
  set ends [list [lindex $west_points end] [lindex $east_points end]]
  foreach point $ends { set nets [lsearch -all -inline -not -exact $nets [lindex $point 2]] }
  set sides [concat [list $root] [lrange $west_points 0 end-1] [lrange $east_points 0 end-1]]
  hang_loads fe_clk $loads $ends $sides
}

# Give the trunk nets the tree's double-width, double-spacing rule once the builder has made it
proc trunk::apply_rule {} {
  variable block
  variable nets
  set rule ""
  foreach candidate [$block getNonDefaultRules] { set rule $candidate }
  if {$rule eq ""} {
    puts "trunk: no non-default rule in the block, trunk nets keep the default"
    return
  }
  foreach net $nets { $net setNonDefaultRule $rule }
  puts "trunk: rule [$rule getName] on [llength $nets] trunk nets"
}
