# =============================================================================
# skeq.toml : sign-off configuration of the top
# =============================================================================
include  = "signoff/skeq.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/skeq/results/asap7/skeq/base/1_2_yosys.v"
odb   = "build/flow/skeq/results/asap7/skeq/base/6_final.odb"
gds   = "build/flow/skeq/results/asap7/skeq/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, by the views that its flow writes
[[macro]]
name = "skeq_lane"
lef  = "build/flow/skeq_lane/views/skeq_lane.lef"
gds  = "build/flow/skeq_lane/results/asap7/skeq_lane/base/6_final.gds"
lib  = { slow = "build/flow/skeq_lane/views/skeq_lane_slow.lib", typical = "build/flow/skeq_lane/views/skeq_lane_typical.lib", fast = "build/flow/skeq_lane/views/skeq_lane_fast.lib" }

# Modes
[[mode]]
name = "rate_a"
sdc  = ["constraints/skeq.sdc", "constraints/skeq_rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["constraints/skeq.sdc", "constraints/skeq_rate_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skeq.sdc", "constraints/skeq_shift.sdc"]

# Crossings
[[crossing]]
scheme = "other"
from   = ["u_switch.rate_sel", "rst_n"]
to     = ["u_lane[*].rate_sel", "u_lane[*].rst_n"]
reason = "each lane synchronizes rate_sel and rst_n at its own root, which the lane's sign-off checks"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_switch.rate_sel"]
gated_by = ["u_root_top.u_sync_a.u_stage2", "u_root_top.u_sync_b.u_stage2"]
reason   = "rate select from the switch controller, resolved on each side of the top's rate mux"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_switch.hold", "u_regfile.acknowledge", "u_datapath.hold_acknowledge", "u_reset_rate.u_stage2", "u_lane[*].rate_ack"]
reason = "requests and acknowledges of the register and hold handshakes, the rate domain's reset state and the lanes' running sides"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data"]
reason = "register request held stable while the request is high, read after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.read_data", "u_regfile.read_error"]
reason = "read data held from the acknowledge to the next request, read after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "raw resets, synchronized for release at each root"
