# Scan chain order on the clock tree

# Reuse the stitching and trunk procs that flow/cts_pre.tcl sourced in this session
if {![namespace exists scan_stitch] || ![namespace exists trunk]} {
  error "scan order: flow/scan_stitch.tcl and flow/clock_trunks.tcl must be sourced in this session first"
}

namespace eval scan_order {
  variable block [ord::get_db_block]
  variable core_chains 7
  variable paths [dict create]
  variable tree_nets [dict create]
}

# The flops of one chain, in order from its scan_in port buffer to its scan_out port buffer
proc scan_order::trace {chain} {
  variable block
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan order: no scan ports for chain $chain" }

  # Find the port buffers on both ends
  set in_buffer ""
  foreach iterm [[$in_port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set in_buffer [$iterm getInst] }
  }
  set out_buffer ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$in_buffer eq "" || $out_buffer eq ""} { error "scan order: chain $chain has no port buffer" }
  set net [[$in_buffer findITerm Y] getNet]
  set last_net [[$out_buffer findITerm A] getNet]

  # Follow each link to the one scan input that it reaches
  set flops {}
  while {$net ne $last_net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      if {$next ne ""} { error "scan order: chain $chain: [$net getName] reaches two scan inputs" }
      set next [$iterm getInst]
    }
    if {$next eq ""} { error "scan order: chain $chain: [$net getName] reaches no scan input after [llength $flops] flops" }
    lappend flops $next
    if {[llength $flops] > 100000} { error "scan order: chain $chain does not end" }
    set net [[$next findITerm QN] getNet]
  }
  return [list $in_buffer $flops $out_buffer]
}

# Nets from the clock port down to a register's clock pin, through buffers, inverters and gates
proc scan_order::tree_path {net} {
  variable paths
  set key [$net getName]
  if {[dict exists $paths $key]} { return [dict get $paths $key] }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    if {![llength [$net getBTerms]]} { error "scan order: clock net $key has no driver" }
    set path [list $key]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      error "scan order: clock net $key is driven by [$inst getName] ($master)"
    }
    set path [concat [tree_path $input] [list $key]]
  }
  dict set paths $key $path
  return $path
}

# The lowest trunk or tap net above a leaf, where the tree builder's branch starts
proc scan_order::branch {leaf} {
  variable tree_nets
  set found ""
  foreach net [tree_path $leaf] {
    if {[dict exists $tree_nets $net]} { set found $net }
  }
  return $found
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Links of one chain by clock relation, and the chain's wire from port buffer to port buffer
proc scan_order::summary {in_buffer flops out_buffer} {
  set counts [dict create leaf 0 gate 0 branch 0 across 0]
  set length [distance [scan_stitch::location $in_buffer] [scan_stitch::location [lindex $flops 0]]]
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      set from [[$previous findITerm CLK] getNet]
      set to [[$flop findITerm CLK] getNet]
      set from_gate [scan_stitch::clock_branch [$previous findITerm CLK]]
      if {$from eq $to} {
        dict incr counts leaf
      } elseif {$from_gate ne "root" && $from_gate eq [scan_stitch::clock_branch [$flop findITerm CLK]]} {
        dict incr counts gate
      } elseif {[branch $from] eq [branch $to]} {
        dict incr counts branch
      } else {
        dict incr counts across
      }
      set length [expr {$length + [distance [scan_stitch::location $previous] [scan_stitch::location $flop]]}]
    }
    set previous $flop
  }
  set length [expr {$length + [distance [scan_stitch::location $previous] [scan_stitch::location $out_buffer]]}]
  return [list $counts $length]
}

# Order the leaf nets below a tree node, depth first, each time going on to the child whose
# registers centre nearest the last leaf taken. A net that clocks registers and also feeds further
# buffers takes its own registers as one more child.
proc scan_order::visit {node children centres own here_name} {
  upvar $here_name here
  if {![dict exists $children $node]} {
    set here [dict get $centres $node]
    return [list $node]
  }
  set pending {}
  if {[dict exists $own $node]} { lappend pending [list $node 1 [dict get $own $node]] }
  foreach child [dict get $children $node] { lappend pending [list $child 0 [dict get $centres $child]] }
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach item $pending {
      set d [distance $here [lindex $item 2]]
      if {$d < $best_distance} { set best_distance $d; set best $index }
      incr index
    }
    lassign [lindex $pending $best] net itself centre
    set pending [lreplace $pending $best $best]
    if {$itself} {
      lappend order $net
      set here $centre
    } else {
      lappend order {*}[visit $net $children $centres $own here]
    }
  }
  return $order
}

# Shorten a path of elements from a fixed start by reversing stretches of it (2-opt), with each
# element taken at its first flop
proc scan_order::shorten {start elements} {
  set points [list $start]
  foreach element $elements { lappend points [scan_stitch::location [lindex $element 0]] }
  set last [llength $elements]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $points [expr {$i - 1}]]
        set gain [expr {[distance $before [lindex $points $i]] - [distance $before [lindex $points $j]]}]
        if {$j < $last} {
          set after [lindex $points [expr {$j + 1}]]
          set gain [expr {$gain + [distance [lindex $points $j] $after] - [distance [lindex $points $i] $after]}]
        }
        if {$gain > 1e-3} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set elements [lreplace $elements [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $elements [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $elements
}

# Print the drivers from a clock pin up towards its port, for a trace that fails
proc scan_order::report_path {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it; break }
    }
    if {$driver eq ""} {
      puts "scan order: net [$net getName] has no driving instance ([llength [$net getBTerms]] ports)"
      return
    }
    set inst [$driver getInst]
    puts "scan order: net [$net getName] from [$inst getName] ([[$inst getMaster] getName])"
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return }
    set net [$input getNet]
  }
}

proc scan_order::run {} {
  variable block
  variable core_chains
  variable tree_nets

  foreach net [concat $trunk::nets $trunk::taps] { dict set tree_nets [$net getName] 1 }

  # Trace the chains as stitched ahead of the tree
  set chains {}
  set traced 0
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    lappend chains [trace $chain]
    incr traced [llength [lindex $chains end 1]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr count }
  }
  if {$traced != $count} { error "scan order: $traced of $count scan flops on the chains" }
  set before {}
  foreach record $chains { lappend before [summary {*}$record] }

  # Group each synchronizer's stages into one element, as the chains hold them
  set domains [list [lindex $chains 0 1] [concat {*}[lmap record [lrange $chains 1 end] { lindex $record 1 }]]]
  set elements {{} {}}
  set sync_groups 0
  for {set domain 0} {$domain < 2} {incr domain} {
    set members {}
    set prefix ""
    foreach flop [lindex $domains $domain] {
      set stage_prefix ""
      regexp {^(.*stage_q)\\?\[([0-9]+)\\?\]} [$flop getName] -> stage_prefix stage
      if {$stage_prefix ne "" && $stage_prefix eq $prefix} {
        lappend members $flop
        continue
      }
      if {[llength $members]} { lset elements $domain end+1 $members }
      if {$stage_prefix ne ""} { incr sync_groups }
      set members [list $flop]
      set prefix $stage_prefix
    }
    lset elements $domain end+1 $members
  }

  # Order each clock's elements leaf by leaf in the tree's order, each leaf as a greedy path
  set orders {}
  foreach domain {0 1} port {fe_clk core_clk} {
    set leaves [dict create]
    foreach element [lindex $elements $domain] {
      set clock [[lindex $element 0] findITerm CLK]
      if {[scan_stitch::clock_port $clock] ne $port} {
        scan_order::report_path $clock
        error "scan order: [[lindex $element 0] getName] is clocked from '[scan_stitch::clock_port $clock]', not $port"
      }
      set leaf [$clock getNet]
      dict lappend leaves [$leaf getName] $element
    }

    # Build the tree from the leaves' paths, with the centre of the registers below each node
    set children [dict create]
    set sums [dict create]
    dict for {leaf members} $leaves {
      set path [tree_path [$block findNet $leaf]]
      set parent ""
      foreach node $path {
        if {$parent ne "" && ![dict exists $sums $node]} { dict lappend children $parent $node }
        set parent $node
        foreach element $members {
          lassign [scan_stitch::location [lindex $element 0]] x y
          if {[dict exists $sums $node]} {
            lassign [dict get $sums $node] sum_x sum_y number
          } else {
            lassign {0.0 0.0 0} sum_x sum_y number
          }
          dict set sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$number + 1}]]
        }
      }
    }
    set centres [dict map {node sum} $sums {
      lassign $sum sum_x sum_y number
      list [expr {$sum_x / $number}] [expr {$sum_y / $number}]
    }]
    set own [dict map {leaf members} $leaves {
      set xs [lmap element $members { lindex [scan_stitch::location [lindex $element 0]] 0 }]
      set ys [lmap element $members { lindex [scan_stitch::location [lindex $element 0]] 1 }]
      list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }]

    # Walk each leaf greedily from the element nearest the last one placed, starting at the west
    # end, and shorten the walk
    set order {}
    set root [[[$block findBTerm $port] getNet] getName]
    set start [list 0.0 [lindex [dict get $centres $root] 1]]
    set here $start
    set leaf_order [visit $root $children $centres $own here]
    set here $start
    foreach leaf $leaf_order {
      set pending [dict get $leaves $leaf]
      set path {}
      set start $here
      while {[llength $pending]} {
        set best 0
        set best_distance 1e12
        set index 0
        foreach element $pending {
          set d [distance $here [scan_stitch::location [lindex $element 0]]]
          if {$d < $best_distance} { set best_distance $d; set best $index }
          incr index
        }
        set element [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend path $element
        set here [scan_stitch::location [lindex $element end]]
      }
      set path [shorten $start $path]
      lappend order {*}$path
      set here [scan_stitch::location [lindex $path end end]]
    }
    lappend orders $order
  }

  # Cut the core_clk order into chains of equal flop count
  set groups [list [lindex $orders 0]]
  set total [expr {$count - [llength [lindex $domains 0]]}]
  set core_groups [lrepeat $core_chains {}]
  set placed 0
  foreach element [lindex $orders 1] {
    set size [llength $element]
    set chain [expr {min($core_chains - 1, int(($placed + $size / 2.0) * $core_chains / $total))}]
    lset core_groups $chain end+1 $element
    incr placed $size
  }
  lappend groups {*}$core_groups

  # Stitch each chain again, run in the direction that keeps its port links shorter
  set stitched 0
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set in_buffer [lindex $chains $chain 0]
    set out_buffer [lindex $chains $chain 2]
    set group [lindex $groups $chain]
    if {![llength $group]} { error "scan order: chain $chain is empty" }
    set in_place [scan_stitch::location $in_buffer]
    set out_place [scan_stitch::location $out_buffer]
    set forward [expr {[distance $in_place [scan_stitch::location [lindex $group 0 0]]] \
      + [distance [scan_stitch::location [lindex $group end end]] $out_place]}]
    set backward [expr {[distance $in_place [scan_stitch::location [lindex $group end 0]]] \
      + [distance [scan_stitch::location [lindex $group 0 end]] $out_place]}]
    if {$backward < $forward} { set group [lreverse $group] }

    set net [[$in_buffer findITerm Y] getNet]
    foreach element $group {
      foreach flop $element {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
          $si disconnect
          $si connect $net
        }
        set net [[$flop findITerm QN] getNet]
        incr stitched
      }
    }
    set output [$out_buffer findITerm A]
    if {[$output getNet] ne $net} {
      $output disconnect
      $output connect $net
    }
  }
  if {$stitched != $count} { error "scan order: $stitched of $count scan flops stitched" }

  # Trace the new chains and report both orders
  set after_total 0
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set record [trace $chain]
    incr after_total [llength [lindex $record 1]]
    lassign [lindex $before $chain] old_counts old_length
    lassign [summary {*}$record] new_counts new_length
    set parts {}
    foreach {key label} {leaf "on one leaf" gate "behind one gate" branch "on one branch" across "across branches"} {
      lappend parts "$label [dict get $old_counts $key] -> [dict get $new_counts $key]"
    }
    puts [format "scan-order: chain %d on %s: %d registers (was %d), links %s; link length %.0f -> %.0f um" \
      $chain [expr {$chain ? "core_clk" : "fe_clk"}] [llength [lindex $record 1]] \
      [llength [lindex $chains $chain 1]] [join $parts ", "] $old_length $new_length]
  }
  if {$after_total != $count} { error "scan order: $after_total of $count scan flops on the new chains" }
  puts "scan-order: $count scan flops, $sync_groups synchronizers kept whole, [expr {$core_chains + 1}] chains"
}

scan_order::run
