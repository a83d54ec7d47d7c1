# Hand-off netlist with its parasitics

set corner $::env(HANDOFF_CORNER)
set design gokyo_clic
set output $::env(HANDOFF_DIR)

# Read the corner's libraries and the hand-off netlist with its parasitics
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $output/$design.v
link_design $design
read_spef $output/${design}_$corner.spef
