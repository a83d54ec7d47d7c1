# After the clock tree

# Read the constraints against the built tree, hang each SRAM back on it ahead of its slice's
# registers, and read them again, since the port budgets count from the registers' arrivals
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl

# Check the tree as built: the trunks carry their own repeaters, so no clock wire is buffered
# after balancing
trunk::apply_rule

# Keep every register near its leaf buffer, so that the leaf wires hold the typical corner's
# register clock-pin slew (flow/clock_leaves.tcl)
source $::env(GOKYO_ROOT)/flow/clock_leaves.tcl
leaves::repair
cts_post::read_constraints
cts_post::report_clock_slew "after the tree"
leaves::report_slew "after the tree, slow corner estimate"
cts_post::hang_srams
cts_post::balance_port_registers

# Stitch the scan chains again in the tree's order, now that every register is on its leaf
source $::env(GOKYO_ROOT)/flow/scan_order.tcl

cts_post::read_constraints
cts_post::report_port_registers
cts_post::report_clock_slew "after the SRAM and port clocks"
report_clock_skew

# Repair against the built tree, then legalize. The scan chains were stitched after the
# placement's repair, so their long links get their slew repaired here first. Setup and hold are
# repaired to this stage's targets in the margin table; hold repair keeps the flow's smaller setup
# margin, since the stage's setup target would bar hold buffers from every path with less setup
# slack than that.
source $::env(GOKYO_ROOT)/flow/margins.tcl
set hold_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) [gokyo_stage_target cts setup]
set ::env(HOLD_SLACK_MARGIN) [gokyo_stage_target cts hold]
repair_design_helper
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $hold_setup_margin
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repaired worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_tns

# Show the reset ports' hold, which the functional constraints leave out
report_checks -path_delay min -from [get_ports {core_rst_n fe_rst_n}] -group_path_count 4 -format end
