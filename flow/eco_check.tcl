# ECO check of the touched nets

read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

# The touched nets alone have guides
set touched_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} { lappend touched_nets $net }
}

# Check the touched nets against every other net, in boxes around their guides
# The router does not hold a new wire to every rule of special wiring: one corner spacing on M2
# against a held net went through it, and through the same check run in the routing session
# (run record "ECO trial 4").
set boxes {}
set names [dict create]
foreach net $touched_nets {
  dict set names [$net getName] 1
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], [$rect xMin])}] [expr {min([lindex $box 1], [$rect yMin])}] \
      [expr {max([lindex $box 2], [$rect xMax])}] [expr {max([lindex $box 3], [$rect yMax])}]] \
      : [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]}]
  }
  if {[llength $box]} { lappend boxes [list [expr {[lindex $box 0] - 1000}] [expr {[lindex $box 1] - 1000}] [expr {[lindex $box 2] + 1000}] [expr {[lindex $box 3] + 1000}]] }
}
set merged {}
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x0 y0 x1 y1
  set last [lindex $merged end]
  if {[llength $last] && $x0 <= [lindex $last 2] && $y0 <= [lindex $last 3] && $y1 >= [lindex $last 1]} {
    lset merged end [list [lindex $last 0] [expr {min($y0, [lindex $last 1])}] [expr {max($x1, [lindex $last 2])}] [expr {max($y1, [lindex $last 3])}]]
  } else {
    lappend merged $box
  }
}
set found 0
set neighbours [dict create]
set spots {}
set units [$block getDbUnitsPerMicron]
set report [file rootname $::env(ECO_CHECK_REPORT)]_box.rpt
set all [open $::env(ECO_CHECK_REPORT) w]
foreach box $merged {
  file delete $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} { error "eco: the check of box $box wrote no report" }
  set stream [open $report]
  set text [read $stream]
  close $stream

  # Gather the boxes' reports in one file
  puts $all "box $box"
  puts -nonewline $all $text
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^\s*srcs:(.*)$} [lindex $lines $index] -> sources]} continue
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set hit 0
    foreach name $nets {
      if {[dict exists $names $name]} { set hit 1 }
    }
    if {!$hit} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $lines [expr {$index + 1}]] -> x0 y0 x1 y1 layer]} {
      error "eco: no box under the violation [string trim $sources] in $report"
    }

    # Count a violation once where two merged boxes overlap and both report it
    set spot [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    if {$spot in $spots} continue
    incr found
    puts "eco: violation on a touched net: [string trim $sources]"
    lappend spots $spot
    foreach name $nets {
      if {![dict exists $names $name]} { dict set neighbours $name 1 }
    }
  }
}
close $all
file delete $report
puts "eco: [llength $merged] boxes checked around the touched nets, $found violations on them"
if {$found} {
  set stream [open $::env(ECO_SPOTS_FOUND) w]
  puts $stream [join $spots \n]
  close $stream
  error "eco: $found violations on the touched nets, against [dict size $neighbours] other nets (spots listed in [file tail $::env(ECO_SPOTS_FOUND)])"
}
