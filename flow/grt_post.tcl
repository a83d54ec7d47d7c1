# After global routing

# Repair on the global-route parasitics here rather than in the stock stage, so that hold repair
# has a buffer limit: at this stage it spent its last 500 iterations adding buffers to scan links
# that a clock gate's branch reaches 76 ps early at the fast corner, without gain, and an
# iteration limit did not stop it. The limit of 3% of the instances lies at that plateau (about
# 4,700 buffers). Reaching it is an error (RSZ-0060) that would end the stage, so it is caught
# and the stage goes on with the buffers placed so far.
# Leave a quarter of Liberty's slew limit for the detailed routes: full run 2 met the limit here
# and then missed it by 110 ps on a 63-load net in u_front once extracted
set ::env(SLEW_MARGIN) 25
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Replace the table's estimate by the project's capacitance model for timing repair
# Design-rule repair above keeps the table's estimate, which is higher on short nets. Nets that
# repair changes get the table's estimate from the resizer until the model is written again below.
source $::env(GOKYO_ROOT)/flow/grt_estimates.tcl
set estimates $::env(RESULTS_DIR)/5_1_grt_estimates
gokyo_grt_parasitics $estimates

# Repair setup and hold to this stage's targets
source $::env(GOKYO_ROOT)/flow/margins.tcl
set hold_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) [gokyo_stage_target grt setup]
set ::env(HOLD_SLACK_MARGIN) [gokyo_stage_target grt hold]
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $hold_setup_margin
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  puts "grt: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Write the model again over every net, keep it for the mode reports and the capacitance check, and
# report the stage's metrics on it
gokyo_grt_parasitics $estimates
foreach corner {slow fast} {
  file copy -force $estimates/model.spef $::env(RESULTS_DIR)/5_1_grt_$corner.spef
}
report_metrics 5 "global route"
puts "grt: repaired worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
