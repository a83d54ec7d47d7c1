# After the clock tree

# Read the constraints against the built tree, hang each SRAM back on it ahead of its slice's
# registers, and read them again, since the port budgets count from the registers' arrivals
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl
cts_post::read_constraints
cts_post::hang_srams
cts_post::balance_port_registers
cts_post::read_constraints
cts_post::report_port_registers
report_clock_skew

# Repair against the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repaired worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_tns
