# Flow constraints once the clock trees are built

# Bound the reset ports and the test controls by two core periods, not one. With test_mode and
# scan_en free the flow also times the reset bypass and the scan enables into every register,
# which only the shift mode uses, and there the tester drives them on the 10 ns shift clock. Once
# the tree's latency counts, one period leaves the scan enable about 560 ps to cross the die. The
# functional bound to the reset synchronizers stays in constraints/func.sdc, which the sign-off
# run reads, and both sign-off modes hold the test controls by case analysis.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n test_mode scan_en}]
