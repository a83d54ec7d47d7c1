# Gokyo-CLIC limits, from the specification

kind = "block"
kit = "asap7"

# planned size: the estimate of about 50,000 cells, with synthesis allowed 1.5 times this setting;
# the count measured at trial synthesis is about 126,000 at the smallest lane count
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at the specification's 3 mW estimate for static drop; the command adds it to the
# pin power of the SRAM's own view, so the sum is on the safe side
[power]
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.0

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# front-end clock, 491.52 MHz
[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
input_ns = [0.0, 0.81]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
output_ns = [0.0, 0.92]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# outline 5:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05

# outline fixed at RTL freeze: 491.616 x 98.280 um from the frozen netlist with scan flops at 52%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 48310.0
max = 48322.0

# sustained cleaned-sample rate against the 983 Msps load
[[goal]]
figure = "bench_cleaned_msps"
min = 983.0
