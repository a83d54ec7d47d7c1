# Stand-alone hand-off constraints of one mode and corner

source [file dirname [info script]]/handoff_design.tcl
source [file dirname [info script]]/handoff_slack.tcl
set mode $::env(HANDOFF_MODE)
set source_sdc constraints/$mode.sdc
set commit $::env(HANDOFF_COMMIT)

# Read the block's constraints as sign-off does, clocks propagated
set ::clock_tree_built 1
read_sdc $source_sdc

# Find the clocks whose budgets count from the mean arrival
set source [open $source_sdc]
set lines [split [string trimright [read $source] \n] \n]
close $source
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
  }
}
if {![dict size $references]} {
  puts "handoff: FAIL sdc $mode $corner $source_sdc sets no budget from at_mean_arrival"
  exit 1
}

# Measure the late and the early rising arrival at a register clock pin, in ps
proc clock_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Take each clock's reference register from at_mean_arrival, as the budgets used it
set arrivals {}
dict for {variable clock} $references {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "handoff: FAIL sdc $mode $corner at_mean_arrival $clock gave no reference pin ($words)"
    exit 1
  }
  set pin [lindex $words $at+1]
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  if {$late eq "" || $early eq ""} {
    puts "handoff: FAIL sdc $mode $corner no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $clock [list [get_full_name $pin] $late $early $mean]
  puts [format "handoff: sdc %s %s %s reference %s, late %.3f ps, early %.3f ps, mean of the registers %.3f ps" \
    $mode $corner $clock [get_full_name $pin] $late $early $mean]
}

# Record the port slack under the block's own constraints
write_port_slacks $output/run/ports_${mode}_${corner}_block.tsv

# Rewrite a port delay at the clock port, the reference register's arrival added
# An input delay from the register counts from its late arrival for -max and its early one for
# -min; an output delay subtracts them, since the register's edge moves the required time.
proc port_delay {command clock side value ports} {
  global arrivals
  lassign [dict get $arrivals $clock] pin late early
  set arrival [expr {$side eq "-max" ? $late : $early}]
  set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  return [format "%s -clock %s %s %.3f %s" $command $clock $side $value $ports]
}

# Write the stand-alone constraints and the measurement overrides
set name ${design}_${mode}_$corner
set handoff [open $output/$name.sdc w]
set measure [open $output/run/measure_${mode}_$corner.sdc w]
set title [lindex $lines 0]
puts $handoff "$title, hand-off constraints at $corner"
puts $handoff "# Written by scripts/handoff_sdc.tcl from $source_sdc at commit $commit and [file tail $::env(HANDOFF_DB)] of this"
puts $handoff "# build. Every delay is in ps against the edge at the block's clock port."
puts $measure "# Port delays and uncertainty at 0 for the arc figures, written by scripts/handoff_sdc.tcl"
set clocks {}
set delays 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line]} continue
  if {[regexp {^\s*create_clock\s.*-name\s+(\w+)} $line -> clock]} { lappend clocks $clock }
  if {[regexp {^\s*#\s*Budgets count from the mean clock arrival} $line]} {
    puts $handoff "# Clocks propagate through the block's tree"
    puts $handoff "set_propagated_clock \[all_clocks\]"
    puts $handoff ""
    puts $handoff $line
    puts $handoff "# Each delay is the budget moved by the clock arrival at the register nearest the mean at"
    puts $handoff "# $corner, the late arrival for -max and the early one for -min:"
    dict for {clock values} $arrivals {
      puts $handoff [format "#   %-8s %s, late %.3f, early %.3f (mean %.3f)" $clock {*}$values]
    }
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(\S.*)$} $line -> command variable side value ports]} {
    if {![dict exists $references $variable]} {
      puts "handoff: FAIL sdc $mode $corner \$$variable is not a budget reference: $line"
      exit 1
    }
    set clock [dict get $references $variable]
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    foreach side $sides {
      puts $handoff [port_delay $command $clock $side $value $ports]
      puts $measure [format "%s -clock %s %s 0 %s" $command $clock $side $ports]
      incr delays
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff|\{\*\}\$|^\s*source\s} $line]} {
    puts "handoff: FAIL sdc $mode $corner line left unconverted: $line"
    exit 1
  }
  if {[regexp {^\s*set\s+\w+\s+\[get_ports} $line]} { puts $measure $line }
  puts $handoff $line
}
foreach clock $clocks {
  puts $measure "set_clock_uncertainty -setup 0 \[get_clocks $clock\]"
  puts $measure "set_clock_uncertainty -hold 0 \[get_clocks $clock\]"
}
close $handoff
close $measure
puts "handoff: sdc $output/$name.sdc, $delays port delays at the clock ports, from $source_sdc"
