# Hand-off constraints and arc figures

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design gokyo_clic
set output $::env(HANDOFF_DIR)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : ""}]
set sdc $::env(HANDOFF_SDC)
source [file dirname [info script]]/handoff_slack.tcl

# Refuse constraints that lean on another file or on registers inside the block
set source [open $sdc]
set text [read $source]
close $source
foreach pattern {{^\s*source\s} {^\s*include\s} {-reference_pin} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff}} {
  if {[regexp -line -- "^.*(?:$pattern).*\$" $text line]} {
    puts "handoff: FAIL timing $mode $corner $sdc is not stand-alone: $line"
    exit 1
  }
}

# Read the block flat, or its model inside a wrapper of the same ports
if {$model eq ""} {
  source [file dirname [info script]]/handoff_design.tcl
  set name flat
} else {
  foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
  read_lef $output/$design.lef
  foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
  if {[info exists ::env(HANDOFF_MODEL_EARLY)]} {
    read_liberty -max $model
    read_liberty -min $::env(HANDOFF_MODEL_EARLY)
  } else {
    read_liberty $model
  }
  read_verilog $output/run/wrapper.v
  link_design ${design}_wrapper
  set name $::env(HANDOFF_NAME)
}
read_sdc $sdc
puts "handoff: timing $mode $corner $name read $sdc alone"

# Find the worst slack at every endpoint that a port reaches
# Endpoints are matched by name, since a flat instance name holds the hierarchy's slashes.
proc endpoint_slacks {port delay} {
  set found {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $name]} { dict set found $name [get_property $end slack] }
  }
  return $found
}

# Record the port slack and set it against the sign-off run's
if {$model eq ""} {
  write_port_slacks $output/run/ports_${mode}_${corner}_handoff.tsv
  set report $::env(HANDOFF_SIGNOFF)/timing/$mode/$corner/sta.tsv
  set facts [open $report]
  set channel [open $output/run/signoff_${mode}_$corner.tsv w]
  set inputs [data_inputs]
  set compared 0
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7} {
      puts "handoff: FAIL timing $mode $corner unparsed slack line in $report: $line"
      exit 1
    }
    lassign $fields - delay check at_output value end start
    set check [lindex $check end]
    if {$at_output} {
      lassign [worst_path slack -to [get_ports $end] -path_delay $delay] slack
      row $channel $check $end output $end [expr {$value * 1000.0}] $slack
    } elseif {$start in $inputs} {
      if {![info exists reached($start,$delay)]} { set reached($start,$delay) [endpoint_slacks $start $delay] }
      set slack [expr {[dict exists $reached($start,$delay) $end] ? [dict get $reached($start,$delay) $end] : ""}]
      row $channel $check $start input $end [expr {$value * 1000.0}] $slack
    } else {
      continue
    }
    incr compared
  }
  close $facts
  close $channel
  puts "handoff: timing $mode $corner $compared port paths of the sign-off run timed again"
  if {!$compared} {
    puts "handoff: FAIL timing $mode $corner $report names no port path"
    exit 1
  }
}

# Measure the arc figures of the functional mode
# The model carries no derates, so the wrapper takes them out again after the constraints.
if {$mode eq "func"} {
  read_sdc $output/run/measure_${mode}_$corner.sdc
  if {$model ne ""} {
    foreach side {-early -late} {
      set_timing_derate $side 1.0 -cell_delay
      set_timing_derate $side 1.0 -net_delay
      set_timing_derate $side 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
    }
  }
  set reload [expr {$model eq "" ? [list read_spef $output/${design}_$corner.spef] : ""}]
  write_figures $output/run/figures_${name}_$corner.tsv $::env(HANDOFF_LOADS) $reload
  puts "handoff: timing $mode $corner $name figures in $output/run/figures_${name}_$corner.tsv"
}
