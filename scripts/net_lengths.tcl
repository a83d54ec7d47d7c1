# Routed net lengths

# Write each routed signal net's wire length in um
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(CHECK_OUTPUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $output "[$net getName]\t[expr {double([$wire getLength]) / $units}]"
  incr count
}
close $output
puts "net-lengths: $count routed nets written to $::env(CHECK_OUTPUT)"
if {!$count} {
  puts "net-lengths: FAIL no routed net in $::env(CHECK_DB)"
  exit 1
}
