# Flow constraints once the clock trees are built

# Bound the reset ports and the test controls by two core periods, not one. With test_mode and
# scan_en free the flow also times the reset bypass and the scan enables into every register,
# which only the shift mode uses, and there the tester drives them on the 10 ns shift clock. Once
# the tree's latency counts, one period leaves the scan enable about 560 ps to cross the die. The
# functional bound to the reset synchronizers stays in constraints/func.sdc, which the sign-off
# run reads, and both sign-off modes hold the test controls by case analysis.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n test_mode scan_en}]

# Time the hold of the reset ports, which the functional constraints drop. In scan shift the
# tester drives them on the shift clock with no minimum delay (constraints/shift.sdc), and their
# first stop is the first stage of a reset synchronizer whose clock may come later than the port
# reference register's: full run 2 missed hold there by 27.2 ps at FF in the shift mode, since
# no flow step saw the check. The inputs' minimum delay of 0 comes from constraints/func.sdc.
unset_path_exceptions -hold -from [get_ports {core_rst_n fe_rst_n}]

# Time the scan inputs over ten core periods for setup, holding the hold check on its own edge.
# The functional mode holds scan_en low, so no functional path ends on SI, and the shift mode
# (constraints/shift.sdc) times the chains at its 10 ns period. At one core period the setup
# check on SI blocks hold repair on the chains: with repeaters on the long clock wires the tree
# stage's hold repair stopped at -153.5 ps on a chain link after 8,500 buffers.
set_multicycle_path 10 -setup -to [get_pins -hierarchical */SI]
set_multicycle_path 9 -hold -to [get_pins -hierarchical */SI]

# The scan input ports keep their one-period check into the first register of each chain: the
# functional sign-off mode times scan_in at a 0.5 ns port budget against one core period, and
# full run 2 missed it by 7.9 ps (scan_in[1]) with the ports under the ten-period check.
set_multicycle_path 1 -setup -from [get_ports {scan_in[*]}] -to [get_pins -hierarchical */SI]
set_multicycle_path 0 -hold -from [get_ports {scan_in[*]}] -to [get_pins -hierarchical */SI]

# Bound each reset port to the first stage of every reset synchronizer by the shift mode's 1 ns
# crossing bound, with that mode's 100 ps input delay. The 2 ns bound above stays for the reset
# bypass, which only the shift mode uses and times at its 10 ns period; with it alone, full run 3
# met the flow and missed sign-off by 117.3 ps at the cleaned FIFO's write reset synchronizer.
set_input_delay {*}$core_outside -max 100 [get_ports core_rst_n]
set_input_delay {*}$fe_outside -max 100 [get_ports fe_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}] \
  -to [get_pins -hierarchical {*reset*/stage_q[0]*/D}]
