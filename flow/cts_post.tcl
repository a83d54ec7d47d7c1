# After the clock tree

# Read the constraints against the built tree, hang each SRAM back on it ahead of its slice's
# registers, and read them again, since the port budgets count from the registers' arrivals
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl
cts_post::read_constraints
cts_post::hang_srams
cts_post::read_constraints
cts_post::report_port_registers
report_clock_skew

# Repair against the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
