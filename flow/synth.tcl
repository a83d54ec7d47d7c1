# Gokyo-CLIC synthesis

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl

# Refuse latches and flops that have no scan twin, since the floorplan stage swaps every flop for a scan flop
select -assert-none t:DFFHQx4_ASAP7_75t_* t:DFFLQx4_ASAP7_75t_* t:DFFASRHQNx1_ASAP7_75t_* t:DHLx*_ASAP7_75t_* t:DLLx*_ASAP7_75t_*

# Count cells by module, for sizing the units
tee -q -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME)
