# Flow constraints once the clock trees are built

# Bound the reset ports by two core periods, not one. With test_mode free the flow also times the
# reset bypass into every register, which only the shift mode uses, and there the tester drives
# the resets on the 10 ns shift clock. The functional bound to the synchronizers stays in
# constraints/func.sdc, which the sign-off run reads.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
