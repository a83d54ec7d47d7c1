# Gokyo-CLIC sign-off configuration

include = "signoff/gokyo_clic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gokyo_clic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gokyo_clic/base/6_final.odb"
gds = "build/flow/results/asap7/gokyo_clic/base/6_final.gds"

# the kit's SRAM; the bench model returns unknown read data after a write
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan ports are declared in the RTL and stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# reference handshake and status: the specification's 0.5 ns output budget on core_clk
[[timing.port]]
name = ["ref_ready", "st_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.50]

# scan shift keeps the functional ports' budgets
[[timing.port]]
name = ["ul_*"]
modes = ["shift"]
input_ns = [0.0, 0.81]

[[timing.port]]
name = ["cl_*"]
modes = ["shift"]
output_ns = [0.0, 0.92]

[[timing.port]]
name = ["ref_valid", "ref_data*"]
modes = ["shift"]
input_ns = [0.0, 0.50]

# the tester changes the resets within 0.1 ns of the shift clock's edge: each also crosses to the
# other clock's reset synchronizer within the 1 ns crossing bound
[[timing.port]]
name = ["core_rst_n", "fe_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.1]

# scan ports: in the functional mode the scan inputs and outputs keep the 0.5 ns budget of the
# other core ports, though scan_en holds every scan flop on its functional input
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# in scan shift the tester drives and strobes the chains 2 ns after the shift clock's edge at most
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cleaned_fifo.rd_gray", "u_cleaned_fifo.wr_gray", "u_overflow_sync.src_toggle", "u_uplink_fifo.rd_gray", "u_uplink_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers and the overflow toggle, each bit through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage_q"]
modes = ["func"]
reason = "asynchronous reset port, asserted asynchronously and released through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
to = ["u_fe_reset.u_sync.stage_q"]
modes = ["func"]
reason = "asynchronous reset port, asserted asynchronously and released through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cleaned_fifo.rd_in_reset_q", "u_core_reset.u_sync.stage_q[2]", "u_fe_reset.u_sync.stage_q[2]", "u_uplink_fifo.rd_in_reset_q"]
reason = "each FIFO side's reset reaches the other side through a three-flop synchronizer, so both sides leave reset together; the front-end reset reaches the overflow pulse synchronizer the same way, so that no toggle is seen across a reset of either side"

[[crossing]]
scheme = "qualified"
from = ["u_uplink_fifo.storage"]
to = ["u_front.u_issue.popped_beat"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cleaned_fifo.storage"]
to = ["cl_ant", "cl_data"]
reason = "FIFO words, read only below the synchronized write pointer"
