# Threshold flavor share

# Count the standard cells of each flavor, physical-only cells aside, and hold SLVT to 35%
read_db $::env(CHECK_DB)
set limit 35.0
set counts [dict create L 0 R 0 SL 0]
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    lappend unknown $master
    continue
  }
  dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] || !$total} {
  puts "check-vt: FAIL [llength $unknown] cells of no known flavor ([lrange [lsort -unique $unknown] 0 4]), $total counted"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "check-vt: %-2s %7d cells, %5.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts "check-vt: $total logic cells counted, $physical physical-only cells left out"
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "check-vt: FAIL SLVT share %.2f%% is over %.0f%%" $share $limit]
  exit 1
}
puts [format "check-vt: ok   SLVT share %.2f%% (at most %.0f%%)" $share $limit]
