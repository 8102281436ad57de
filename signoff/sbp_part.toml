include = "signoff/sbp_part.limits.toml"
# the delivered function: the frozen sources with eco/'s patches, written
# by make eco-trees. The partition's sources are the same in both
design = "build/eco/delivered/sbp_part.json"
patience = 4

[files]
synth = "build/flow/sbp_part/1_synth.v"
odb = "build/flow/sbp_part/final.odb"
gds = "build/flow/sbp_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sbp_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sbp_part.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/flow/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/flow/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.wr_binary[3]"]
gated_by = ["u_core_rst_sync.sync_stage", "u_fifo.u_smp_reset_core.sync_stage"]
reason = "Gray write pointer into core_clk through two stages; its top bit equals the binary pointer's, so synthesis keeps one register, wr_binary[3], for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray"]
gated_by = ["u_fifo.u_smp_reset.sync_stage", "u_fifo.u_core_reset_smp.sync_stage"]
reason = "Gray read pointer into smp_clk through two stages"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "core_rst_n"]
reason = "each reset asserts asynchronously and is released by a two-stage synchronizer in every domain it clears"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "FIFO words are read only once the write pointer has passed its synchronizer"

[[timing.port]]
name = ["smp_data", "smp_trn"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["hist_req_valid", "hist_req_addr", "cfg_*"]
modes = ["func"]
input_ns = [-0.030, 0.300]

[[timing.port]]
name = ["hist_rsp_valid", "hist_rsp_data", "sts_*"]
modes = ["func"]
output_ns = [-0.060, 0.250]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["core_clk", "smp_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
