# Sign-off configuration of the che block; the specification's limits are in the included file
include = ["signoff/che.limits.toml", "signoff/che_function.toml", "signoff/che_bumps.toml"]
design = "design.json"
patience = 4

# The flow's results folder and final database; a run on another build or stage gives
# -D results=FOLDER or -D final=STAGE.
[vars]
results = "build/flow/results/asap7/che/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

# kit macros; two of them ship no simulation model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the flow after synthesis"

[power]
workload = "test=workload"

# Crossings between clk and pclk. Levels and toggles enter two-stage synchronizers; the data they
# announce is held until the receiver has seen the request or acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_req", "u_regfile.cmd_req", "u_regfile.snap_ack", "u_regfile.enable", "apb_ready"]
reason = "APB-side request toggles, the enable level and the APB reset state, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_ack", "u_regfile.cmd_ack", "u_regfile.snap_req", "u_regfile.status_busy", "u_regfile.status_init_busy", "u_regfile.u_apb.g_event[*].u_sync_event.d", "core_ready"]
reason = "core-side acknowledge and event toggles, status levels and the core reset state, each into a two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_data", "u_regfile.cmd_init", "u_regfile.cmd_write_apb", "u_regfile.cmd_address_apb", "u_regfile.cmd_wdata_apb"]
reason = "CONFIG and the posted command, held on pclk from the request toggle until its acknowledge, taken on clk when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.snap_data", "u_regfile.cmd_rdata_hold"]
reason = "counter snapshot and read data, held on clk from the toggle until its acknowledge, taken on pclk when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage0"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_stage0"]
modes = ["func"]
reason = "APB reset, asserted asynchronously, released through its two-stage synchronizer"

# The specification gives the chain ends no budget in operation, where they carry no data. The
# constraints time them at half the period of their clock, so that the flow repairs their shift
# paths; these entries hold the SDC to that.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5086]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5086]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
