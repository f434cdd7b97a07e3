# =============================================================================
# skeq_lane.toml : sign-off configuration of one lane
# =============================================================================
include = "signoff/skeq_lane.limits.toml"
design  = "designs/skeq_lane.json"

[files]
synth = "build/flow/skeq_lane/results/asap7/skeq_lane/base/1_2_yosys.v"
odb   = "build/flow/skeq_lane/results/asap7/skeq_lane/base/6_final.odb"
gds   = "build/flow/skeq_lane/results/asap7/skeq_lane/base/6_final.gds"

# Modes
[[mode]]
name = "rate_a"
sdc  = ["constraints/skeq_lane.sdc", "constraints/skeq_lane_rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["constraints/skeq_lane.sdc", "constraints/skeq_lane_rate_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skeq_lane.sdc", "constraints/skeq_lane_shift.sdc"]

# Port budgets: half the period on each side, derived in the constraints document
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Crossings
[[crossing]]
scheme   = "synchroniser"
from     = ["rate_sel"]
gated_by = ["u_root.u_sync_a.u_stage2", "u_root.u_sync_b.u_stage2"]
reason   = "rate select from the top's switch controller, resolved on each side of the rate mux"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_root.u_sync_a.u_stage2", "u_root.u_sync_b.u_stage2"]
gated_by = ["rate_sel"]
reason   = "each side's enable holds off the request of the other side"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizer is bypassed, so the pin controls reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "raw reset, synchronized for deassertion at the root"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the chain output buffers are added by the flow after synthesis"
