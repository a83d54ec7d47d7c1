# SLVT-heavy copy

# Move every inverter, buffer and two-input gate to SLVT in a copy of a design, which check_vt
# must refuse
read_db $::env(CASE_INPUT)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|XNOR2|AO|OA|AOI|OAI)[A-Za-z0-9]*)_ASAP7_75t_(L|R)$} $master -> base]} continue
  set target [$db findMaster ${base}_ASAP7_75t_SL]
  if {$target eq "NULL"} continue
  $inst swapMaster $target
  incr swapped
}
if {!$swapped} {
  error "slvt_swapped: no cell moved"
}
write_db $::env(CASE_OUTPUT)
puts "slvt_swapped: $swapped cells moved to SLVT in $::env(CASE_OUTPUT)"
