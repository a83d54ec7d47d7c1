# Gokyo-CLIC flow constraints

# Read the functional mode, then free the test controls so that the flow times and repairs the
# scan paths and the reset bypass as well. The sign-off modes hold them by case analysis.
source constraints/func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
# Bound the test controls like the resets and drop their hold check, because both stay static
# while the clocks run.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
