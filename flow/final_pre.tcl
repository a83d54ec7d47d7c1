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
