# Stage timing in one sign-off mode

# Read one corner's libraries and the stage's database
set stage $::env(MODE_STAGE)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set corner $::env(MODE_CORNER)
set label "mode-report: stage=$stage mode=$mode corner=$corner"
suppress_message STA 1212
foreach library $::env(MODE_LIBS) { read_liberty $library }
read_db $::env(MODE_DB)
set block [ord::get_db_block]

# Refuse a cell with signal pins but no timing view, since paths through it would go untimed
set masters {}
foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
set missing {}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet $name]]} continue
  set master [[ord::get_db] findMaster $name]
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
  if {[llength $signals]} { lappend missing $name }
}
if {[llength $missing]} {
  puts "$label error=no_liberty cells=[join $missing ,]"
  exit 1
}

# Load the stage's parasitics and the mode's constraints against the built tree
set ::clock_tree_built 1
if {$::env(MODE_PARASITICS) eq "placement"} {
  # Read the constraints twice, as the tree stage does: the estimate needs the clocks to give
  # clock nets their own wire, and the port budgets' reference registers need the estimate.
  source $::env(MODE_LAYER_RC)
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
  read_sdc $::env(MODE_SDC)
  set parasitics placement
} else {
  set spef $::env(MODE_PARASITICS)
  set parasitics [file tail $spef]

  # Rename each net that shares its name with an instance, as the final stage does, and read its
  # section of the SPEF again under the new name. As written, the section's internal nodes (NET:2)
  # read as pins of the instance, and the net would stay unannotated.
  set renamed {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { lappend renamed $net }
  }
  if {[llength $renamed]} {
    set patch $::env(MODE_WORK)/$mode.$corner.renamed_nets.spef
    set channel [open $patch w]
    foreach line [split [exec head -n 40 $spef] "\n"] {
      if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)} $line]} break
      puts $channel $line
    }
    foreach net $renamed {
      set name [regsub -all {([^A-Za-z0-9_./])} [$net getName] {\\\1}]
      set start [lindex [split [exec grep -n -m1 -F "*D_NET $name " $spef] :] 0]
      set section [exec awk -v start=$start {NR >= start { print } NR > start && /^\*END/ { exit }} $spef]
      set prefix $name:
      foreach line [split $section "\n"] {
        set words [lmap word [split $line " "] {
          set node [string range $word [string length $prefix] end]
          if {$word eq $name} {
            set word ${name}_net
          } elseif {[string first $prefix $word] == 0 && [string is digit -strict $node]} {
            set word ${name}_net:$node
          }
          set word
        }]
        puts $channel [join $words " "]
      }
      $net rename [$net getName]_net
    }
    close $channel
    puts "mode-report: [llength $renamed] nets renamed apart from instances, their parasitics read from $patch"
  }

  read_spef $spef
  if {[llength $renamed]} { read_spef $patch }
  read_sdc $::env(MODE_SDC)
}

# Refuse a loaded net that the SPEF leaves out. Drivers of dangling nets (the tree's dummy
# loads, a leaf buffer left without sinks) are listed too, and are skipped.
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set separator [string last / $name]
    if {$separator < 0} {
      set term [$block findBTerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$separator + 1}] end]]}]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    if {$term eq "NULL"} {
      lappend unannotated $name
      continue
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unannotated $name
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "$label error=no_annotation_report"
    exit 1
  }
  if {[llength $unannotated]} {
    puts "$label error=unannotated drivers=[llength $unannotated] first=[lindex $unannotated 0]"
    exit 1
  }
}

# Refuse unclocked registers and unconstrained endpoints. With the kit's own clock-gate views the
# shift mode left 18,809 endpoints unconstrained on full run 3's tree stage.
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
  puts "$label error=unconstrained first=[string map {" " _} [lindex [split $unchecked "\n"] 0]]"
  exit 1
}

# Report the worst slack, total negative slack and worst path for setup and for hold
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts "$label check=$check error=no_paths"
    exit 1
  }
  # Take the names first: the slack queries below free the path objects
  set worst [lindex $paths 0]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set startpoint [get_full_name [get_property $worst startpoint]]
  puts [format "%s check=%s parasitics=%s worst_ps=%.1f tns_ps=%.1f violations=%d endpoint=%s startpoint=%s" \
    $label $check $parasitics [sta::format_time [sta::worst_slack_cmd $side] 3] \
    [sta::format_time [sta::total_negative_slack_cmd $side] 3] [sta::endpoint_violation_count $side] \
    $endpoint $startpoint]
}
