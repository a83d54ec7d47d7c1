# Broken scan chain

# Give one scan flop its own data net back on the scan input, in a copy of a stitched design,
# which check_floorplan must refuse
read_db $::env(CASE_INPUT)
set broken ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![string match {g_slice*3*u_slice/*} [$inst getName]]} continue
  set si [$inst findITerm SI]
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [$si getNet] eq $data} continue
  $si disconnect
  $si connect $data
  set broken [$inst getName]
  break
}
if {$broken eq ""} {
  error "chain_broken: no stitched scan flop found in slice 3"
}
write_db $::env(CASE_OUTPUT)
puts "chain_broken: scan input of $broken tied to its data net in $::env(CASE_OUTPUT)"
