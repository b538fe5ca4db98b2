# Sign-off configuration of che after the ECO (eco/): the patched RTL, testbench and constraints,
# and the final database of the flow variant eco, held to the frozen design's final database. The
# specification's limits are in the included file.
include = ["signoff/che.limits.toml", "signoff/che_function.toml", "signoff/che_bumps.toml"]
design = "build/eco/src/design.json"
patience = 4

# The ECO's results folder and final database; a run on another build or stage gives
# -D results=FOLDER or -D final=STAGE.
[vars]
results = "build/flow/results/asap7/che/eco"
final = "6_final"

[files]
synth = "build/eco/synth/results/asap7/che/base/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/che_shift.sdc"]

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
from = ["u_regfile.cfg_req", "u_regfile.cmd_req", "u_regfile.snap_ack", "u_regfile.enable", "apb_ready", "u_regfile.queue_busy", "u_regfile.u_clk.g_event[*].u_sync_event_seen.d"]
reason = "APB-side request toggles, the enable level, the APB reset state, the level of posted operations and the acknowledges of the event toggles, each into a two-stage synchronizer on clk"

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

# The ECO changes the register file alone. Its new registers and gates, the delay cells at the
# root of the scan-enable tree, the gates that lost their loads and the fill, placed again around
# the new cells, are the only differences in placement; the new registers are sinks of the
# existing clock nets.
[frozen]
start = "build/flow/results/asap7/che/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regfile.queue_busy*", "u_regfile.u_clk.queue_busy_s*", "u_regfile.u_clk.u_sync_queue_busy.*", "u_regfile.u_clk.event_waiting_q*", "u_regfile.u_clk.g_event*", "u_regfile.u_apb.event_seen_q*", "_158617_", "_158618_", "_158619_", "_158621_", "_158736_", "_158737_", "_158738_", "_158739_", "_162709_", "_162710_", "_162711_", "_162712_", "_162835_", "_162836_", "_162837_", "_162838_", "hold20660", "hold20838"]
reason = "ECO of the register file's crossings and of the scan-enable hold: new registers and gates, the event acknowledges renamed by synthesis of the patched RTL, and the next-state gates and hold buffers of the event toggles that the new logic replaced"
