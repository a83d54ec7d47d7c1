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
  set nets [collect]
  lassign [worst_distance $nets] worst where
  puts [format "leaves: %d leaf nets, farthest register %.1f um from its leaf buffer (%s)" [llength $nets] $worst $where]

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
    set box [$inst getBBox]
    set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {round([lindex $goal 0] * $units) - $half_w}] [expr {round([lindex $goal 1] * $units) - $half_h}]
    $inst setPlacementStatus PLACED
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
