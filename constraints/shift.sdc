# Gokyo-CLIC scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fe_clk -period 10000 [get_ports fe_clk]
set_clock_uncertainty -setup 300 [get_clocks fe_clk]
set_clock_uncertainty -hold 8 [get_clocks fe_clk]

# Clock slew
# Hold the tree's slew to 90 ps at every corner: the slow corner's counterpart of the 60 ps that
# the specification allows at the typical one.
set_max_transition -clock_path 90 [all_clocks]

# Mode
# Hold the test controls high: every scan flop takes its scan input, the resets come straight
# from their ports and the clock gates are open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the SRAM to 10%, because its only view is typical and it is timed at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set fe_outside [at_mean_arrival fe_clk]
set core_outside [at_mean_arrival core_clk]

# Uplink in
set uplink [get_ports {ul_valid ul_data[*] ul_ant[*]}]
set_input_delay {*}$fe_outside -max 810 $uplink
set_input_delay {*}$fe_outside -min 0 $uplink

# Cleaned out
set cleaned [get_ports {cl_valid cl_data[*] cl_ant[*]}]
set_output_delay {*}$fe_outside -max 920 $cleaned
set_output_delay {*}$fe_outside -min 0 $cleaned

# Reference
set reference_in [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core_outside -max 500 $reference_in
set_input_delay {*}$core_outside -min 0 $reference_in
set_output_delay {*}$core_outside -max 500 [get_ports ref_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ref_ready]

# Status
set status [get_ports {st_*}]
set_output_delay {*}$core_outside -max 500 $status
set_output_delay {*}$core_outside -min 0 $status

# Scan ports, chain 0 on fe_clk and chains 1 to 7 on core_clk
set_input_delay {*}$fe_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_outside -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_outside -min 0 [get_ports {scan_out[0]}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 2000 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out

# Crossings
# Bound each crossing by one core period of data delay and drop its hold check, because the two
# clock ports stay asynchronous on the tester and no chain crosses between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Test controls
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en}]

# Resets
# The tester drives both resets on the shift clock, and they reach every register through the
# test bypass, so they are timed here as inputs of their clocks. Each also reaches the other
# clock's side at the first stage of a three-flop reset synchronizer, a crossing that the 1 ns
# bound above holds, so the tester changes them within 0.1 ns of the shift clock's edge (the
# reference register's clock, 0.42 ns, and the path, 0.34 ns, leave 0.2 ns at SS in full run 2).
set_input_delay {*}$core_outside -max 100 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fe_outside -max 100 [get_ports fe_rst_n]
set_input_delay {*}$fe_outside -min 0 [get_ports fe_rst_n]
