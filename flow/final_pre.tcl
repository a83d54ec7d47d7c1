# Before the final report

# Rename each net that shares its name with an instance, because Verilog keeps nets and
# instances in one name space and the final netlist would not read back
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename "${name}_net"
  incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# The platform gives M8 and M9 no resistance, which stops the final report's supply drop
# analysis (PSM-0021); use the sheet values of the sign-off extraction rules for the straps there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final: M8 and M9 resistance set for the supply drop analysis"
