# After the clock tree

# Read the constraints against the built tree, hang each SRAM back on it ahead of its slice's
# registers, and read them again, since the port budgets count from the registers' arrivals
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl

# Break the tree's long wires: the builder left leaf buffers up to 150 um from their driver on
# minimum-width wire, 510 ps of slew at their inputs (full run 2, placement estimate); 35 um
# spans bring the worst to 49 ps there, under the SDC's 90 ps clock-path limit
cts_post::read_constraints
cts_post::report_clock_slew "after the tree"
repair_clock_nets -max_wire_length 35
cts_post::read_constraints
cts_post::report_clock_slew "after repeaters on the long clock wires"
cts_post::hang_srams
cts_post::balance_port_registers
cts_post::read_constraints
cts_post::report_port_registers
cts_post::report_clock_slew "after the SRAM and port clocks"
report_clock_skew

# Repair against the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repaired worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_tns

# Show the reset ports' hold, which the functional constraints leave out
report_checks -path_delay min -from [get_ports {core_rst_n fe_rst_n}] -group_path_count 4 -format end
