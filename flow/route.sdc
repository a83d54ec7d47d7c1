# Flow constraints from global routing on

# Time the scan inputs over ten core periods for setup, holding the hold check on its own edge.
# The functional mode holds scan_en low, so no functional path ends on SI, and the shift mode
# (constraints/shift.sdc) times the chains at its 10 ns period. At one core period the flow's
# setup check on SI blocked hold repair on the chains: 13,794 hold violations after the tree,
# some of them left at -47 ps.
set_multicycle_path 10 -setup -to [get_pins -hierarchical */SI]
set_multicycle_path 9 -hold -to [get_pins -hierarchical */SI]
