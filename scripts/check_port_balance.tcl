# Front-end port register balance check

# Read one corner's libraries, the final layout and its extracted parasitics
set corner $::env(CHECK_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "check-port-balance: unknown corner $corner" }
}
foreach library $libraries { read_liberty $library }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GOKYO_ROOT)/constraints/func.sdc
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 30.0}]
set failures 0

# Hold each group's clock arrivals to the limit around the group's mean, late and early
foreach {label pattern} {uplink ul_* cleaned cl_*} {
  set registers [cts_post::port_registers $pattern]
  if {![llength $registers]} {
    puts "check-port-balance: FAIL no $label port registers found"
    incr failures
    continue
  }
  foreach side {max min} {
    set times [lmap register $registers { get_property [get_pins $register/CLK] arrival_${side}_rise }]
    set mean [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
    set farthest 0.0
    set farthest_register ""
    foreach register $registers time $times {
      if {abs($time - $mean) > $farthest} {
        set farthest [expr {abs($time - $mean)}]
        set farthest_register $register
      }
    }
    set line [format "func %s %s: %d %s port registers, mean arrival %.1f ps, farthest %.1f ps from it at %s, limit %s ps" \
      $corner $side [llength $registers] $label $mean $farthest $farthest_register $limit]
    if {$farthest > $limit} {
      puts "check-port-balance: FAIL $line"
      incr failures
    } else {
      puts "check-port-balance: ok   $line"
    }
  }
}
if {$failures} { exit 1 }
puts "check-port-balance: passed"
