# Port slack and arc figures for the hand-off checks

suppress_message STA 1010

# Worst path of a search: slack in ps, endpoint, startpoint, figure in ps; empty when nothing is timed
proc worst_path {figure args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay] * 1e12}]
    switch $figure {
      setup { set value [expr {$arrival + $margin - $latency}] }
      hold { set value [expr {$latency + $margin - $arrival}] }
      output { set value $arrival }
      default { set value $slack }
    }
    set worst [list $slack [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] $value]
  }
  return $worst
}

proc data_inputs {} {
  lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]
}

proc data_outputs {} {
  lsort [lmap port [all_outputs] { get_full_name $port }]
}

proc row {channel args} {
  puts $channel [join [lmap word $args { expr {$word eq "" ? "-" : $word} }] \t]
}

# Write the worst setup and hold slack of every port
proc write_port_slacks {file} {
  set channel [open $file w]
  foreach name [data_inputs] {
    set port [get_ports $name]
    foreach {check delay} {setup max hold min} {
      lassign [worst_path slack -from $port -path_delay $delay] slack end start
      row $channel port $name input $check $slack $end
    }
  }
  foreach name [data_outputs] {
    set port [get_ports $name]
    foreach {check delay} {setup max hold min} {
      lassign [worst_path slack -to $port -path_delay $delay] slack end start
      row $channel port $name output $check $slack $start
    }
  }
  close $channel
}

# Write each arc's figure and slack with the port delays and uncertainty at 0
# Inputs get their setup and hold requirement at the clock port, outputs their clock-to-output at
# each load. OpenSTA keeps the reduced parasitics of a net when its load changes, so a session with
# parasitics reads them again after each set_load.
proc write_figures {file loads {reload {}}} {
  set channel [open $file w]
  foreach name [data_inputs] {
    set port [get_ports $name]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        lassign [worst_path $check -${edge}_from $port -path_delay $delay] slack end start value
        row $channel $check $name $edge - $slack $value $end
      }
    }
  }
  foreach load $loads {
    set_load $load [all_outputs]
    if {$reload ne ""} { uplevel #0 $reload }
    foreach name [data_outputs] {
      set port [get_ports $name]
      foreach edge {rise fall} {
        foreach {check delay} {late max early min} {
          lassign [worst_path output -${edge}_to $port -path_delay $delay] slack end start value
          row $channel $check $name $edge $load $slack $value $start
        }
      }
    }
  }
  close $channel
}
