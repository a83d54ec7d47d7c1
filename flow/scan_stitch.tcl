# Scan chain stitching by location
#
# Sourced ahead of the clock tree. Chain 0 takes the fe_clk flops and chains 1 to 7 the core_clk
# flops, each chain in one clock domain so that no chain needs a lockup latch. The core flops are
# cut into seven strips by x. Within a strip the flops behind each clock gate stay together, and
# each such group is run through in bands of rows, turning at the end of each band: a gate's
# branch reaches its registers up to 76 ps before the free registers beside them at the fast
# corner, so a link between branches needs hold buffers, and grouping keeps those links few. A synchronizer's stages stay together in stage order, so that each stage
# but the last feeds only the next stage (its data and its scan input share one net) and no chain
# ends on a stage other than a synchronizer's last. Each scan port gets a buffer of its own.

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  variable band_um 8.64
  variable core_chains 7
  variable buffer_master BUFx2_ASAP7_75t_R
}

# The clock port behind a flop's clock pin, through clock gates, buffers and inverters
proc scan_stitch::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock gate whose branch clocks a flop, or root for the free tree
proc scan_stitch::clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it; break }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return root }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# Order items, each {x y members branch}, branch by branch from west to east, each branch in bands
proc scan_stitch::grouped {items} {
  set branches [dict create]
  foreach item $items {
    dict lappend branches [lindex $item 3] $item
  }
  set groups {}
  dict for {branch members} $branches {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    lappend groups [list $x $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    lappend order {*}[serpentine [lindex $group 1]]
  }
  return $order
}

proc scan_stitch::location {inst} {
  variable units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Order items, each {x y payload}, in bands of rows, alternating direction band by band
proc scan_stitch::serpentine {items} {
  variable band_um
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int(floor([lindex $item 1] / $band_um))}] $item
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 0 [dict get $bands $band]]
    if {!$forward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

proc scan_stitch::new_buffer {name x y} {
  variable block
  variable db
  variable units
  variable buffer_master
  set master [$db findMaster $buffer_master]
  if {$master eq "NULL"} { error "scan stitch: no master $buffer_master" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_stitch::port_location {bterm} {
  variable units
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc scan_stitch::run {} {
  variable block
  variable core_chains
  variable units

  # Gather the scan flops by clock port, synchronizer stages grouped under their synchronizer
  set groups [dict create]
  set domain [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    incr count
    set name [$inst getName]
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk fe_clk}} {
      error "scan stitch: $name is clocked from '$port', neither core_clk nor fe_clk"
    }
    if {[regexp {^(.*stage_q)\\?\[([0-9]+)\\?\]} $name -> prefix stage]} {
      set key "sync:$prefix"
    } else {
      set key "flop:$name"
      set stage 0
    }
    dict lappend groups $key [list $stage $inst]
    if {[dict exists $domain $key] && [dict get $domain $key] ne $port} {
      error "scan stitch: the stages of $key sit in two clock domains"
    }
    dict set domain $key $port
  }

  # Each group is one chain element, placed at its first member
  set fe_items {}
  set core_items {}
  set sync_groups 0
  dict for {key members} $groups {
    set members [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
    if {[string match sync:* $key]} { incr sync_groups }
    lassign [location [lindex $members 0]] x y
    set item [list $x $y $members [clock_branch [[lindex $members 0] findITerm CLK]]]
    if {[dict get $domain $key] eq "fe_clk"} {
      lappend fe_items $item
    } else {
      lappend core_items $item
    }
  }
  if {![llength $fe_items] || [llength $core_items] < $core_chains} {
    error "scan stitch: [llength $fe_items] fe_clk and [llength $core_items] core_clk elements"
  }

  # Chain 0: every fe_clk element. Chains 1 to 7: strips of core_clk elements of equal count by x.
  set chains [list [grouped $fe_items]]
  set core_items [lsort -real -index 0 $core_items]
  set total [llength $core_items]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [grouped [lrange $core_items $first $last]]
  }

  # Stitch each chain from its scan_in port buffer to its scan_out port buffer
  set report {}
  set stitched 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan stitch: no scan ports for chain $chain" }

    # Input buffer from the port
    lassign [port_location $in_port] x y
    set in_buffer [new_buffer "scan_in_buffer_$chain" $x [expr {$y - 4.0}]]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $net

    set length 0
    set crossings 0
    set previous_branch ""
    foreach item [lindex $chains $chain] {
      if {$previous_branch ne "" && [lindex $item 3] ne $previous_branch} { incr crossings }
      set previous_branch [lindex $item 3]
      foreach flop [lindex $item 2] {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_q_[incr stitched]"]
          [$flop findITerm QN] connect $net
        }
        incr length
      }
    }

    # Output buffer to the port, in place of the tie cell that held it
    set out_net [$out_port getNet]
    foreach it [$out_net getITerms] {
      set inst [$it getInst]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
      }
    }
    lassign [port_location $out_port] x y
    set out_buffer [new_buffer "scan_out_buffer_$chain" $x [expr {$y - 4.0}]]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    lappend report "chain $chain: $length flops, $crossings links between clock branches"
  }
  puts "scan stitch: $count scan flops, $sync_groups synchronizers kept whole, [llength $chains] chains"
  foreach line $report { puts "scan stitch: $line" }
}

scan_stitch::run
