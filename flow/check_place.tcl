# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check-place: FAIL $message"
}
proc pass {message} {
  puts "check-place: ok   $message"
}

# Read the libraries, the placed database and the wire estimates
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sdc $::env(CHECK_SDC)

# Read the constraints with object queries that refuse an empty match
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY [lindex $args end] matches nothing"
    }
    return $found
  }]
}
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set read_log [utl::teeStringEnd]
foreach query $queries {
  rename ::$query ""
  rename ::unchecked_$query ::$query
}
set warnings [regexp -all -line -inline {^.*\[WARNING STA-.*$} $read_log]
if {$read_failed} {
  fail "$sdc: $message"
} elseif {[llength $warnings]} {
  fail "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
} else {
  pass "$sdc: every object query matches"
}

# Find the registers behind clock gates, through clock buffers
proc gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} { return 1 }
      if {[string match BUF* $master]} { set next [[[$iterm getInst] findITerm A] getNet] }
    }
    set net $next
  }
  return 0
}
set gated {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[gate_of [$clock getNet]]} { dict set gated [string map {\\ ""} [$inst getName]] 1 }
}

# Require every endpoint constrained, every input and output delayed and every register clocked.
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in the shift mode
# the gated registers, and endpoints fed only by them, read as unconstrained. Those are noted and
# left to sign-off, which times them.
set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  if {![string match {*unconstrained endpoints*} [lindex $problem 0]]} {
    lappend problems $problem
    continue
  }
  set excused 0
  set others {}
  foreach name [lrange $problem 1 end] {
    if {[dict exists $gated [string map {\\ ""} [file dirname $name]]]} {
      incr excused
      continue
    }
    set starts [get_fanin -to [get_pins -quiet [string map {[ \\[ ] \\]} $name]] -startpoints_only -only_cells -flat]
    set from_gates [llength $starts]
    foreach start $starts {
      if {![dict exists $gated [get_full_name $start]]} { set from_gates 0 }
    }
    if {$from_gates} { incr excused } else { lappend others $name }
  }
  if {$excused} {
    puts "check-place: note $sdc: $excused unconstrained endpoints on or fed only by registers behind clock gates"
  }
  if {[llength $others]} {
    lappend problems [list "[llength $others] unconstrained endpoints" {*}$others]
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    fail "$sdc: [lindex $problem 0] [lrange $problem 1 5][expr {[llength $problem] > 6 ? " ..." : ""}]"
  }
} else {
  pass "$sdc: check_setup is clean"
}

# Hold the SRAMs to their row: R0, flush with the south core edge, on the 0.432 um column grid,
# inside the core, apart, and clear of cells over them and their halo
set core [$block getCoreArea]
set die [$block getDieArea]
set column [expr {round(0.432 * $units)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} {
  fail "macros: found [llength $macros], expected 8"
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$inst getOrient] ne "R0"} { lappend problems "orientation [$inst getOrient]" }
  if {[$box yMin] != [$core yMin]} { lappend problems "not on the south core edge" }
  if {([$box xMin] - [$die xMin]) % $column != 0} { lappend problems "off the column grid" }
  if {[$box xMin] - $halo_x < [$core xMin] || [$box xMax] + $halo_x > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "overlaps $other_name"
    }
  }
  lappend boxes [list $name [expr {[$box xMin] - $halo_x}] [$box yMin] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[llength $problems]} {
    fail "macro $name: [join $problems {, }]"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $other_name"
    }
  }
}
if {[llength $intruders]} {
  fail "macros: [llength $intruders] cells over a macro or its halo, first: [lindex $intruders 0]"
}
if {![llength $intruders] && [llength $macros] == 8} {
  pass "macros: 8 in the south row, R0, on the column grid, halos clear"
}

# Require a legal placement of every cell
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  pass "placement: check_placement is clean"
}

# Require every supply pin on its net, and each net's grid whole
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail "supplies: [llength $unconnected] supply pins off their net, first: [lindex $unconnected 0]"
} else {
  pass "supplies: every supply pin on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fail "supplies: $net grid is broken ($message)"
  } else {
    pass "supplies: $net grid reaches every instance"
  }
}

# Report timing on placement wires
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set setup [format %.1f [sta::worst_slack -max -corner $corner]]
  set hold [format %.1f [sta::worst_slack -min -corner $corner]]
  puts "check-place: info $sdc $corner worst setup slack $setup ps, worst hold slack $hold ps"
}

if {$failures} {
  puts "check-place: $failures failed"
  exit 1
}
puts "check-place: passed"
