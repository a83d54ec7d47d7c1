# Endpoint slack of a stage

# Check the settings: the mode report's MODE_* and the output
foreach name {LOSS_OUT LOSS_CHECKS MODE_DB MODE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage-loss: FAIL $name is not set"
    exit 1
  }
}
foreach name {MODE_DB MODE_SDC} {
  if {![file readable $::env($name)]} {
    puts "stage-loss: FAIL $::env($name) is missing"
    exit 1
  }
}
set out_path [file normalize $::env(LOSS_OUT)]
set root [file dirname [file dirname [file normalize [info script]]]]

# Time a flow stage as its mode report does, or the final layout as sign-off does
if {$::env(MODE_STAGE) ne "signoff"} {
  source [file join $root flow mode_report.tcl]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
} else {
  set stage signoff
  set mode [file rootname [file tail $::env(MODE_SDC)]]
  set corner $::env(MODE_CORNER)

  # Read sign-off's libraries, its database and its extraction. Its SPEF divides names with a
  # bar, so the slashes of the flat cell names are read as part of the names.
  suppress_message STA 1212
  foreach library $::env(MODE_LIBS) { read_liberty $library }
  read_db $::env(MODE_DB)
  set block [ord::get_db_block]
  set spef $::env(MODE_PARASITICS)
  if {![file readable $spef]} {
    puts "stage-loss: FAIL $spef is missing"
    exit 1
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Read the mode against the built tree with propagated clocks, on-chip variation and the
  # removal, recovery and clock-gating checks turned on, then the SPEF again. The port budgets
  # ask for arrivals while the constraints are read, and the timer keeps the net models of then.
  set ::clock_tree_built 1
  cd $root
  source $::env(MODE_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Count the drivers left without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "stage-loss: FAIL no annotation report"
    exit 1
  }
  puts "stage-loss: signoff $mode $corner: $unannotated unannotated drivers"
}
set label "stage-loss: $stage $mode $corner"
set output [open $out_path.part w]

# Write each cell's master and, for each register and SRAM, its clock port, nearest clock gate,
# nearest trunk net and leaf net, found by walking the clock pin back through the tree
proc clock_path {net} {
  set leaf [$net getName]
  set chain {}
  for {set steps 0} {$steps < 100} {incr steps} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list "" "" "" $leaf] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$driver findITerm A]
    } else {
      return [list "" "" "" $leaf]
    }
    lappend chain [list [$net getName] [$driver getName] $master]
    set net [$input getNet]
    if {$net eq "NULL"} { return [list "" "" "" $leaf] }
  }
  if {![llength $bterms]} { return [list "" "" "" $leaf] }
  set port [[lindex $bterms 0] getName]

  # Take the nearest clock gate and the nearest net that a trunk buffer drives
  set gate ""
  set branch ""
  foreach step $chain {
    lassign $step name driver master
    if {$gate eq "" && [string match ICG* $master]} { set gate $driver }
    if {$branch eq "" && [string match "${port}_trunk_*" $driver]} { set branch $name }
  }
  return [list $port $gate $branch $leaf]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]]} continue
  set clock ""
  foreach pin_name {CLK clk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match ICG* [$master getName]]} {
      set clock [clock_path [$iterm getNet]]
    }
  }
  puts $output [join [list cell [$inst getName] [$master getName] {*}$clock] "\t"]
}
puts "$label: cells written"

# Write every endpoint's worst path: check, slack, startpoint and the cells on the way
foreach check $::env(LOSS_CHECKS) {
  set side [dict get {setup max hold min} $check]
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_full_name [$pin instance]]
      if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
    puts $output [join [list path $check [$end check_role] [format %.4f [expr {[$end slack] * 1e12}]] \
      $endpoint $startpoint [join $cells " "]] "\t"]
    incr count
  }
  puts $output [join [list worst $check [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e12}]]] "\t"]
  puts "$label: $count $check paths, worst [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
}
close $output
file rename -force $out_path.part $out_path
puts "$label: written to $out_path"
