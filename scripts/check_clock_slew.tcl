# Clock slew check

# Read one corner's libraries, the final layout and its extracted parasitics
set corner $::env(CHECK_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "check-clock-slew: unknown corner $corner" }
}
foreach library $libraries { read_liberty $library }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set failures 0

# Collect every pin of the clock trees, from the clock ports through buffers, inverters and gates
proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pins "[$inst getName]/[[$output getMTerm] getName]"
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $pins]
}

set tree_pins {}
foreach port {core_clk fe_clk} {
  set pins [clock_tree_pins $port]
  puts "check-clock-slew: $port tree, [llength $pins] pins"
  lappend tree_pins {*}$pins
}

# Time the mode and compare the worst slew with the SDC's clock-path limit
set ::clock_tree_built 1
foreach sdc [list $::env(CHECK_SDC)] {
  set limit ""
  foreach line [split [read [set channel [open $sdc]]] "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+(\S+)} $line -> value]} { set limit $value }
  }
  close $channel
  if {$limit eq ""} {
    puts "check-clock-slew: FAIL $sdc sets no clock-path slew limit"
    incr failures
    continue
  }
  read_sdc $sdc
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $tree_pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} { incr over }
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
  }
  set line [format "%s at %s: %d clock pins, worst slew %.1f ps at %s, %d over the limit of %s ps" \
    [file rootname [file tail $sdc]] $corner [llength $tree_pins] $worst $worst_pin $over $limit]
  if {$over || ![llength $tree_pins]} {
    puts "check-clock-slew: FAIL $line"
    incr failures
  } else {
    puts "check-clock-slew: ok   $line"
  }
}
if {$failures} {
  puts "check-clock-slew: $failures failed"
  exit 1
}
puts "check-clock-slew: passed"
