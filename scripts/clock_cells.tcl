# Clock tree cell count

read_db $::env(CLOCK_CELLS_DB)
set block [ord::get_db_block]

# Walk each clock port's tree through buffers, inverters (the CKINVDC dummy loads too) and clock gates
set counts [dict create]
set area 0.0
set gates 0
set seen [dict create]
foreach port {core_clk fe_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock-cells: no port $port" }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master kind] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {$kind eq "ICG"} {
        incr gates
      } else {
        dict incr counts $master
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

# Report by master
set total 0
foreach master [lsort [dict keys $counts]] {
  puts [format "clock-cells: %-24s %6d" $master [dict get $counts $master]]
  incr total [dict get $counts $master]
}
if {!$total} { error "clock-cells: no clock buffer found" }
puts [format "clock-cells: %s: %d buffers and inverters, %.1f um2, %d clock gates" [file tail $::env(CLOCK_CELLS_DB)] $total $area $gates]
