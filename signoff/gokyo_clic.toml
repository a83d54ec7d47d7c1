# Gokyo-CLIC sign-off configuration

include = "signoff/gokyo_clic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gokyo_clic/base/1_synth.v"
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
