# Floorplan and scan targets

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check-floorplan: FAIL $message"
}
proc pass {message} {
  puts "check-floorplan: ok   $message"
}
proc note {message} {
  puts "check-floorplan: note $message"
}

# Read the flow's settings
set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "check-floorplan: $name is not set in $::env(CHECK_SETTINGS)" }
  return [dict get $settings $name]
}
puts "check-floorplan: settings $::env(CHECK_SETTINGS), design $::env(CHECK_DB)"

# Hold the settings to the targets
foreach {name expected} {START_UTILIZATION 52 OUTLINE_ASPECT 5 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 TOP_SUPPLY_LAYER M9} {
  if {[setting $name] ne $expected} {
    fail "setting $name is [setting $name], the target is $expected"
  } else {
    pass "setting $name = $expected"
  }
}
foreach name {IO_PLACER_H IO_PLACER_V} {
  if {![regexp {^M([1-7])$} [setting $name]]} {
    fail "setting $name puts pins on [setting $name], above M7"
  } else {
    pass "setting $name = [setting $name]"
  }
}

# Read the placed design
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

# Outline 5:1
set aspect [expr {$die_width / $die_height}]
set line [format "outline %.3f x %.3f um, %.3f:1 (4.95 to 5.05)" $die_width $die_height $aspect]
if {$aspect < 4.95 || $aspect > 5.05} { fail $line } else { pass $line }

# Outline of the RTL freeze
lassign [setting FROZEN_DIE] frozen_width frozen_height
set line [format "outline against the die of the RTL freeze, %.3f x %.3f um" $frozen_width $frozen_height]
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} { fail $line } else { pass $line }

# Starting utilization: the synthesized netlist with its flops taken as scan flops, and the macros, over the core
set synth_db $::env(CHECK_SYNTH_DB)
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / $units / $units}] }
}
set start_area 0.0
set synth_chip [odb::dbDatabase_create]
odb::read_db $synth_chip $synth_db
foreach inst [[[$synth_chip getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  regsub {^DFF([HL])QNx([0-9])_ASAP7_75t_[A-Z]+$} $name {SDF\1x\2_ASAP7_75t_R} name
  set start_area [expr {$start_area + [dict get $masters $name]}]
}
set start [expr {100.0 * $start_area / $core_area}]
note [format "start utilization of the netlist in this die %.2f%% (%.1f um2 over a core of %.1f um2; 52%% sized the die at RTL freeze)" $start $start_area $core_area]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
note [format "utilization after placement %.2f%%" [expr {100.0 * $placed_area / $core_area}]]

# SRAM row: eight macros, R0, flush with the south core edge, slice 0 westmost, spread evenly
# from MACRO_ROW_START to MACRO_ROW_EAST short of the east core edge
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {u_slice([0-9]+)/} $name -> slice] && ![regexp {\[([0-9]+)\]\.u_slice/} $name -> slice]} {
    fail "macro $name belongs to no slice"
    continue
  }
  lappend srams [list $slice $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} { fail "macros: [llength $srams] found, 8 expected" }
set previous ""
foreach entry $srams {
  lassign $entry slice inst
  set box [$inst getBBox]
  set x [expr {[$box xMin] / $units}]
  set problems {}
  if {[$inst getOrient] ne "R0"} { lappend problems "turned [$inst getOrient], pins must face west" }
  if {[$box yMin] != [$core yMin]} { lappend problems "not flush with the south core edge" }
  set start [expr {[$core xMin] / $units + [setting MACRO_ROW_START]}]
  set pitch [expr {([$core dx] / $units - [setting MACRO_ROW_START] - [setting MACRO_ROW_EAST] - [$box getDX] / $units) / 7.0}]
  if {abs($x - ($start + $slice * $pitch)) > 0.5} {
    lappend problems [format "x %.3f um, %.3f um expected" $x [expr {$start + $slice * $pitch}]]
  }
  set line [format "macro slice %d at x = %.3f um, %s" $slice $x [$inst getOrient]]
  if {[llength $problems]} { fail "$line: [join $problems {, }]" } else { pass $line }
  set previous $x
}

# Keep-outs: rows stop at the macro halo
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $units)}]
set crossing 0
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach entry $srams {
    set box [[lindex $entry 1] getBBox]
    if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x && [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin]} {
      incr crossing
    }
  }
}
set line "rows: $crossing reach into a macro halo of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
if {$crossing} { fail $line } else { pass $line }

# Pin sides, as fractions of the die width along the north edge
set sides {
  {ul_*} west 0.00 1.00
  {cl_*} east 0.00 1.00
  {ref_* st_*} north 0.00 0.30
  {core_clk fe_clk core_rst_n fe_rst_n} north 0.40 0.60
  {test_mode scan_en scan_in* scan_out*} north 0.50 1.00
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns side from to} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $side $from $to] }
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no side"
    continue
  }
  lassign $rule side from to
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr counted
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > 7} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
      set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
      if {$found ne $side || ($side eq "north" && ($along < $from || $along > $to))} {
        lappend misplaced [format "%s on the %s edge at %.2f" $name $found $along]
      }
    }
  }
}
set line "pins: $counted signal pins by interface, none on the south edge, none above M7"
if {[llength $misplaced]} { fail "$line: [llength $misplaced] misplaced, first [lindex $misplaced 0]" } else { pass $line }

# Routing layers: signals on M1 to M7, M8 and M9 carrying only power
set high_signals {}
set high_supplies {}
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= 7} continue
      if {$supply} { dict incr high_supplies [$layer getName] } else { lappend high_signals [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $supply} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high_signals [$net getName]
      break
    }
  }
}
set line "routing layers: supplies on [join [lsort [dict keys $high_supplies]] { and }] above M7, [llength $high_signals] signal nets above M7"
if {[llength $high_signals] || [lsort [dict keys $high_supplies]] ne {M8 M9}} { fail $line } else { pass $line }

# Scan: every flop a scan flop, its enable driven from scan_en through buffers at most
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend plain [$inst getName] }
  if {[string match SDF* $master]} { lappend scan_flops $inst }
}
set loose {}
foreach inst $scan_flops {
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend loose [$inst getName] }
}
set line "scan: [llength $scan_flops] scan flops, [llength $plain] plain flops, [llength $loose] scan enables not driven from scan_en"
if {[llength $plain] || [llength $loose] || ![llength $scan_flops]} { fail $line } else { pass $line }

# Scan chains: traced from each scan_in port through buffers and scan flops to its scan_out port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc sync_stage {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(.*stage_q)\[([0-9]+)\](.*)$} $name -> prefix stage rest]} { return [list $prefix $stage $rest] }
  return {}
}

set stage_names [dict create]
foreach inst $scan_flops { dict set stage_names [string map {\\ {}} [$inst getName]] 1 }
set first_in [$block findBTerm "scan_in\[0\]"]
set stitched [expr {$first_in ne "NULL" && [llength [[$first_in getNet] getITerms]] > 0}]
if {![setting SCAN_STITCHED]} {
  note "scan chains: not stitched (SCAN_STITCHED = 0), [setting SCAN_CHAINS] planned"
} elseif {!$stitched && [info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "place"} {
  note "scan chains: stitched at the clock tree stage, after this database"
} else {
  set chained [dict create]
  set chain_count [setting SCAN_CHAINS]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fail "scan chain $chain: no scan_in port"; continue }
    set expected [expr {$chain == 0 ? "fe_clk" : "core_clk"}]
    set loads [scan_loads [$port getNet]]
    set length 0
    set foreign 0
    set last ""
    set problem ""
    while {1} {
      if {[llength $loads] != 1} { set problem "a link reaches [llength $loads] scan inputs after $length flops"; break }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        if {$load ne "scan_out\[$chain\]"} { set problem "ends on $load" }
        break
      }
      if {[dict exists $chained [$load getName]]} { set problem "loops back to [$load getName]"; break }
      dict set chained [$load getName] $chain
      incr length
      if {[clock_port [[$load findITerm CLK] getNet]] ne $expected} { incr foreign }
      set last [$load getName]
      set loads [scan_loads [[$load findITerm QN] getNet]]
    }
    if {$problem ne ""} { fail "scan chain $chain: $problem"; continue }
    set stage [sync_stage $last]
    set line "scan chain $chain: $length flops on $expected, $foreign on another clock, ends on $last"
    if {[llength $stage]} {
      lassign $stage prefix index rest
      set later "$prefix\[[expr {$index + 1}]\]$rest"
      if {[dict exists $stage_names $later]} { fail "$line, a synchronizer stage other than the last"; continue }
    }
    if {$foreign || !$length} { fail $line } else { pass $line }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
  set line "scan chains: [dict size $chained] of [llength $scan_flops] scan flops on a chain"
  if {$unchained} { fail $line } else { pass $line }
}

if {$failures} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: passed"
