# Clock leaves

namespace eval leaves {
  variable block [ord::get_db_block]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  # Longest distance, in um (x plus y), from a leaf buffer to a register that it clocks. A leaf
  # wire's slew barely changes with the corner, so the SDC's 90 ps at SS does not hold it to the
  # 60 ps that registers get at TT: on full run 4, registers 42 to 55 um from their leaf buffer
  # read 52 to 55 ps at TT, and one 83 um away read 69.9 ps.
  variable reach 30.0
  # A leaf buffer moves once the median of its registers is farther than this, in um
  variable recentre 10.0
  # Most registers on a leaf after merging two leaves
  variable merge_limit 16
  # Largest difference between the slow-corner arrivals of two leaves that merge, in ps
  variable merge_skew 3.0
  # Buffer masters for resizing, weakest first
  variable sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  # A resized buffer keeps its slow-corner output arrival as built to within this, in ps
  variable tolerance 3.0
  # Slow-corner slew limit at the loads of a resized buffer, in ps. Leaf wires change little
  # between corners, and 60 ps at SS keeps the registers well inside the 60 ps at TT.
  variable slew_limit 60.0
  # Output arrivals of the tree buffers as built, the targets of resizing
  variable targets {}
}

proc leaves::center {inst} {
  variable units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc leaves::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaves::is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc leaves::is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc leaves::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The branch of a leaf net: the clock gate or port above it, its depth in buffers and its polarity
proc leaves::branch {net} {
  set depth 0
  set inverted 0
  while 1 {
    set output [driver $net]
    if {$output eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list "port [[lindex $bterms 0] getName]" $depth $inverted] }
      return [list "undriven [$net getName]" $depth $inverted]
    }
    set inst [$output getInst]
    if {![is_buffer $inst]} { return [list "gate [$inst getName]" $depth $inverted] }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    incr depth
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [list "open [$inst getName]" $depth $inverted] }
    set net $input
  }
}

proc leaves::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc leaves::move_to {inst point} {
  variable units
  set box [$inst getBBox]
  set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation [expr {round([lindex $point 0] * $units) - $half_w}] [expr {round([lindex $point 1] * $units) - $half_h}]
  $inst setPlacementStatus PLACED
}

proc leaves::output_pin {inst} {
  return [get_pins "[$inst getName]/[[[driver_of $inst] getMTerm] getName]"]
}

proc leaves::driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc leaves::slow_arrival {inst} {
  return [get_property [output_pin $inst] arrival_max_rise]
}

# A load with no output net: the tree builder's dummy loads
proc leaves::is_dummy {inst} {
  if {![is_buffer $inst]} { return 0 }
  set output [driver_of $inst]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# The leaf nets of both clocks: nets driven by a tree buffer that clock at least one register
proc leaves::collect {} {
  set found {}
  foreach port {core_clk fe_clk} {
    foreach net [cts_post::tree_nets $port] {
      if {[lsearch -exact $trunk::nets $net] >= 0} continue
      set output [driver $net]
      if {$output eq "NULL" || ![is_buffer [$output getInst]]} continue
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr registers }
      }
      if {$registers} { lappend found $net }
    }
  }
  return $found
}

proc leaves::registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend found $iterm }
  }
  return $found
}

proc leaves::worst_distance {nets} {
  set worst 0.0
  set where ""
  foreach net $nets {
    set origin [center [[driver $net] getInst]]
    foreach iterm [registers $net] {
      set d [distance $origin [center [$iterm getInst]]]
      if {$d > $worst} { set worst $d; set where "[[$iterm getInst] getName] on [$net getName]" }
    }
  }
  return [list $worst $where]
}

# Move leaf buffers to their registers, far registers to a nearer leaf of the same branch (same
# clock gate or port, depth and polarity, so that gating and arrival hold), and give registers that
# no such leaf reaches a copy of their leaf buffer fed from the same parent net
proc leaves::repair {} {
  variable block
  variable units
  variable reach
  variable recentre
  variable targets
  set nets [collect]
  lassign [worst_distance $nets] worst where
  puts [format "leaves: %d leaf nets, farthest register %.1f um from its leaf buffer (%s)" [llength $nets] $worst $where]
  record_targets

  # 1. Move each leaf buffer that stands away from its registers to their median
  set moved 0
  foreach net $nets {
    set inst [[driver $net] getInst]
    if {[$inst isFixed]} continue
    set xs {}
    set ys {}
    foreach iterm [registers $net] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set goal [list [median $xs] [median $ys]]
    if {[distance [center $inst] $goal] <= $recentre} continue
    move_to $inst $goal
    incr moved
  }

  # 2. Move far registers to the nearest leaf of the same branch
  set groups [dict create]
  foreach net $nets { dict lappend groups [branch $net] $net }
  set rehomed 0
  set stranded [dict create]
  foreach net $nets {
    set origin [center [[driver $net] getInst]]
    set key [branch $net]
    foreach iterm [registers $net] {
      set here [center [$iterm getInst]]
      set d [distance $origin $here]
      if {$d <= $reach} continue
      set best ""
      set best_d $d
      foreach other [dict get $groups $key] {
        if {$other eq $net} continue
        set od [distance [center [[driver $other] getInst]] $here]
        if {$od < $best_d} { set best_d $od; set best $other }
      }
      if {$best ne "" && $best_d <= $reach} {
        $iterm disconnect
        $iterm connect $best
        incr rehomed
      } else {
        dict lappend stranded [$net getId] $iterm
      }
    }
  }

  # 3. Give registers that no leaf of their branch reaches a copy of their leaf buffer
  set copies 0
  dict for {id iterms} $stranded {
    set net [odb::dbNet_getNet $block $id]
    set source [[driver $net] getInst]
    set parent ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
    }
    # Cluster the stranded registers so that each copy reaches all of its own
    set pending $iterms
    while {[llength $pending]} {
      set seed [center [[lindex $pending 0] getInst]]
      set members {}
      set rest {}
      foreach iterm $pending {
        if {[distance $seed [center [$iterm getInst]]] <= $reach} { lappend members $iterm } else { lappend rest $iterm }
      }
      set pending $rest
      set xs {}
      set ys {}
      foreach iterm $members {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      incr copies
      set name "[$source getName]_leaf_copy_$copies"
      if {[dict exists $targets [$source getName]]} { dict set targets $name [dict get $targets [$source getName]] }
      set copy [odb::dbInst_create $block [$source getMaster] $name]
      $copy setLocation [expr {round([median $xs] * $units)}] [expr {round([median $ys] * $units)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "${name}_clock"]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $parent }
        if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }

  lassign [worst_distance [collect]] worst where
  puts [format "leaves: %d leaf buffers moved to their registers, %d registers moved to a nearer leaf of their branch, %d leaf buffer copies; farthest register now %.1f um (%s)" \
    $moved $rehomed $copies $worst $where]

  merge
  drop_dummy_loads
  resize
}

# Worst register clock-pin slew at the loaded corners
proc leaves::report_slew {label} {
  set worst 0.0
  set where ""
  set over 0
  foreach net [collect] {
    foreach iterm [registers $net] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 50.0} { incr over }
      if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
    }
  }
  puts [format "leaves: register clock-pin slew %s: worst %.1f ps at %s, %d pins over 50 ps" $label $worst $where $over]
}

# Output arrival of every tree buffer at the slow corner, before the leaves change
proc leaves::record_targets {} {
  variable targets
  cts_post::read_constraints
  set targets [dict create]
  foreach port {core_clk fe_clk} {
    foreach net [cts_post::tree_nets $port] {
      set output [driver $net]
      if {$output eq "NULL" || ![is_buffer [$output getInst]]} continue
      set inst [$output getInst]
      dict set targets [$inst getName] [slow_arrival $inst]
    }
  }
  if {![llength [dict values $targets]] || [tcl::mathfunc::max {*}[dict values $targets]] <= 0.0} {
    error "leaves: no clock arrival after the tree, clocks not propagated"
  }
  puts "leaves: slow-corner output arrival of [dict size $targets] tree buffers recorded"
}

# Leaf nets whose loads are all registers or dummy loads
proc leaves::plain {nets} {
  set found {}
  foreach net $nets {
    set plain 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_register $inst] && ![is_dummy $inst]} { set plain 0; break }
    }
    if {$plain} { lappend found $net }
  }
  return $found
}

# Merge small leaves into a neighbour of the same branch where every register of both stays within
# reach of the merged buffer
proc leaves::merge {} {
  variable reach
  variable merge_limit
  variable merge_skew
  variable targets
  set groups [dict create]
  foreach net [plain [collect]] { dict lappend groups [branch $net] $net }
  set merged 0
  set before 0
  dict for {key nets} $groups {
    incr before [llength $nets]
    set sized [lsort -integer -index 1 [lmap net $nets { list $net [llength [registers $net]] }]]
    set alive [dict create]
    foreach net $nets { dict set alive $net 1 }
    foreach item $sized {
      set net [lindex $item 0]
      if {![dict exists $alive $net]} continue
      set own [registers $net]
      set here [center [[driver $net] getInst]]
      set arrival [dict get $targets [[[driver $net] getInst] getName]]

      # Nearest leaf of the branch that takes all of this leaf's registers
      set best ""
      set best_distance 1e9
      foreach other [dict keys $alive] {
        if {$other eq $net} continue
        set d [distance $here [center [[driver $other] getInst]]]
        if {$d >= $best_distance || $d > 2.0 * $reach} continue
        if {abs([dict get $targets [[[driver $other] getInst] getName]] - $arrival) > $merge_skew} continue
        set union [concat $own [registers $other]]
        if {[llength $union] > $merge_limit} continue
        set points [lmap iterm $union { center [$iterm getInst] }]
        set goal [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
        set inside 1
        foreach point $points {
          if {[distance $goal $point] > $reach} { set inside 0; break }
        }
        if {!$inside} continue
        set best $other
        set best_distance $d
        set best_goal $goal
      }
      if {$best eq ""} continue

      # Hang the registers on the other leaf; this leaf's buffer is removed with the dummy loads
      foreach iterm $own {
        $iterm disconnect
        $iterm connect $best
      }
      move_to [[driver $best] getInst] $best_goal
      dict unset alive $net
      incr merged
    }
  }
  lassign [worst_distance [collect]] worst where
  puts [format "leaves: %d of %d plain leaves merged into a neighbour of their branch; farthest register now %.1f um (%s)" \
    $merged $before $worst $where]
}

# Remove the tree builder's dummy loads, and the leaf buffers that merging left without registers.
# They equalize the leaf loads for the builder's one buffer size; the leaf buffers are sized to
# their own loads below instead. The resizer's dead-logic sweep removes them, since instances
# deleted behind its back left stale drivers that crashed its repair_design (ORD-2018).
proc leaves::drop_dummy_loads {} {
  variable block
  set kinds [dict create]
  foreach inst [$block getInsts] {
    if {[is_dummy $inst]} { dict incr kinds dummy } elseif {[is_buffer $inst]} { dict incr kinds buffer } else { dict incr kinds other }
  }
  eliminate_dead_logic
  foreach inst [$block getInsts] {
    if {[is_dummy $inst]} { dict incr kinds dummy -1 } elseif {[is_buffer $inst]} { dict incr kinds buffer -1 } else { dict incr kinds other -1 }
  }
  puts "leaves: [dict get $kinds dummy] dummy loads, [dict get $kinds buffer] buffers and inverters without loads and [dict get $kinds other] other instances removed"
  if {[dict get $kinds other] != 0} { error "leaves: the dead-logic sweep removed instances outside the clock tree" }
}

# Slow-corner slew at the load farthest from a net's driver
proc leaves::load_slew {net} {
  set origin [center [[driver $net] getInst]]
  set far ""
  set far_distance -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set d [distance $origin [center [$iterm getInst]]]
    if {$d > $far_distance} { set far_distance $d; set far $iterm }
  }
  if {$far eq ""} { return 0.0 }
  set pin [get_pins "[[$far getInst] getName]/[[$far getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Try every leaf master on all leaves at once and give each leaf the weakest master that keeps its
# slow-corner output arrival as built and its registers' slew within the limit, or else the one
# that comes nearest that arrival. A net's placement estimate is lost when its driver or a load
# changes master, so each try needs the estimate made again over the whole block.
proc leaves::size_leaves {insts} {
  variable sizes
  variable tolerance
  variable slew_limit
  variable targets
  set results [dict create]
  foreach name $sizes {
    set master [[ord::get_db] findMaster $name]
    foreach inst $insts { $inst swapMaster $master }
    estimate_parasitics -placement
    foreach inst $insts {
      set error [expr {abs([slow_arrival $inst] - [dict get $targets [$inst getName]])}]
      dict lappend results $inst [list $name $error [load_slew [[driver_of $inst] getNet]]]
    }
  }
  foreach inst $insts {
    set choice ""
    set nearest ""
    set nearest_error 1e9
    foreach option [dict get $results $inst] {
      lassign $option name error slew
      if {$slew > $slew_limit} continue
      if {$error <= $tolerance} { set choice $name; break }
      if {$error < $nearest_error} { set nearest_error $error; set nearest $name }
    }
    if {$choice eq ""} { set choice $nearest }
    if {$choice eq ""} { set choice [lindex $sizes end] }
    $inst swapMaster [[ord::get_db] findMaster $choice]
  }
  estimate_parasitics -placement
}

# Resize the leaf buffers, twice: the first sizes lighten the nets above them, which moves the
# arrival at the leaves a little
proc leaves::resize {} {
  variable targets
  set leaves {}
  foreach net [collect] {
    set inst [[driver $net] getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && [dict exists $targets [$inst getName]]} { lappend leaves $inst }
  }
  size_leaves $leaves
  size_leaves $leaves

  set count [dict create]
  set worst 0.0
  set sum 0.0
  foreach inst $leaves {
    dict incr count [[$inst getMaster] getName]
    set error [expr {[slow_arrival $inst] - [dict get $targets [$inst getName]]}]
    set sum [expr {$sum + abs($error)}]
    if {abs($error) > abs($worst)} { set worst $error }
  }
  puts [format "leaves: %d leaf buffers resized, slow arrival %.1f ps from as built on average, worst %+.1f ps" \
    [llength $leaves] [expr {$sum / max(1, [llength $leaves])}] $worst]
  dict for {name number} $count { puts "leaves: $number leaf buffers $name" }
}
