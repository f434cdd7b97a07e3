# =============================================================================
# skeq-eco1.toml : sign-off of release 1.1, the LIMIT ECO
# =============================================================================
include  = "signoff/skeq.limits.toml"
name     = "skeq-eco1"
design   = "eco/skeq-eco1/design.json"
patience = 4

# The patched RTL's netlist, and release 1.0's routed top after the ECO
[files]
synth = "build/eco1/synth/results/asap7/skeq/base/1_2_yosys.v"
odb   = "build/flow/skeq/results/asap7/skeq/eco1/6_final.odb"
gds   = "build/flow/skeq/results/asap7/skeq/eco1/6_final.gds"

# Release 1.0's routed top is the start. Only the new flops join the clock
# tree, on leaf nets of their group.
[frozen]
start  = "build/flow/skeq/results/asap7/skeq/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regfile.limit*"]
reason = "the seven LIMIT flops join leaf nets of the top root's free registers, at most two a leaf, and need no leaf buffer of their own"

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Mutants of the changed modules. The others are as in release 1.0, whose
# own configuration draws mutants over them.
[[mutants.keep]]
module = "skeq_sync"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_reset_sync"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_clock_mux"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_clock_root"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_lane"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_sram"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_est_detector"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_datapath"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "skeq_switch_ctrl"
reason = "unchanged since release 1.0"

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
scheme   = "synchroniser"
from     = ["u_root_top.u_sync_a.u_stage2", "u_root_top.u_sync_b.u_stage2"]
to       = ["u_root_top.u_sync_a.u_stage1", "u_root_top.u_sync_b.u_stage1"]
gated_by = ["u_switch.rate_sel"]
reason   = "each side's enable of the top's rate mux holds off the request of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_root_top.u_sync_a.u_stage2", "u_root_top.u_sync_b.u_stage2"]
to     = ["u_switch.u_ack_sync[*].stage1"]
reason = "the running sides of the top's rate mux, reported to the switch controller through its two-stage acknowledge synchronizers"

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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lockup latches and the chain output buffers are added by the flow after synthesis"

# Structure
[[allow]]
what   = "unread_input"
names  = [
  "paddr[0]", "paddr[1]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
  "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
  "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
  "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"
]
reason = "APB addresses are word aligned, and no register is wider than 10 bits (interface specification, register map)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another; transparent while their clock is low"

# Scan ports outside shift
[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["rate_a", "rate_b"]
reason = "scan_en is 0 outside shift, so no scan flop selects its SI input and nothing that scan_in drives is observed"

# Power sources
# Bump sites of the block specification, section 7.3, three points on each
# of the two M9 straps of its own net under every pad. Generated by
# scripts/bump_sites.py from the die outline.
[power]
sources.VDD = [
  ["M9", 18.0, 16.944],
  ["M9", 18.0, 22.944],
  ["M9", 18.0, 28.944],
  ["M9", 26.0, 16.944],
  ["M9", 26.0, 22.944],
  ["M9", 26.0, 28.944],
  ["M9", 98.0, 16.944],
  ["M9", 98.0, 22.944],
  ["M9", 98.0, 28.944],
  ["M9", 106.0, 16.944],
  ["M9", 106.0, 22.944],
  ["M9", 106.0, 28.944],
  ["M9", 178.0, 16.944],
  ["M9", 178.0, 22.944],
  ["M9", 178.0, 28.944],
  ["M9", 186.0, 16.944],
  ["M9", 186.0, 22.944],
  ["M9", 186.0, 28.944],
  ["M9", 258.0, 16.944],
  ["M9", 258.0, 22.944],
  ["M9", 258.0, 28.944],
  ["M9", 266.0, 16.944],
  ["M9", 266.0, 22.944],
  ["M9", 266.0, 28.944],
  ["M9", 58.0, 56.944],
  ["M9", 58.0, 62.944],
  ["M9", 58.0, 68.944],
  ["M9", 66.0, 56.944],
  ["M9", 66.0, 62.944],
  ["M9", 66.0, 68.944],
  ["M9", 138.0, 56.944],
  ["M9", 138.0, 62.944],
  ["M9", 138.0, 68.944],
  ["M9", 146.0, 56.944],
  ["M9", 146.0, 62.944],
  ["M9", 146.0, 68.944],
  ["M9", 218.0, 56.944],
  ["M9", 218.0, 62.944],
  ["M9", 218.0, 68.944],
  ["M9", 226.0, 56.944],
  ["M9", 226.0, 62.944],
  ["M9", 226.0, 68.944],
  ["M9", 298.0, 56.944],
  ["M9", 298.0, 62.944],
  ["M9", 298.0, 68.944],
  ["M9", 306.0, 56.944],
  ["M9", 306.0, 62.944],
  ["M9", 306.0, 68.944],
  ["M9", 18.0, 96.944],
  ["M9", 18.0, 102.944],
  ["M9", 18.0, 108.944],
  ["M9", 26.0, 96.944],
  ["M9", 26.0, 102.944],
  ["M9", 26.0, 108.944],
  ["M9", 98.0, 96.944],
  ["M9", 98.0, 102.944],
  ["M9", 98.0, 108.944],
  ["M9", 106.0, 96.944],
  ["M9", 106.0, 102.944],
  ["M9", 106.0, 108.944],
  ["M9", 178.0, 96.944],
  ["M9", 178.0, 102.944],
  ["M9", 178.0, 108.944],
  ["M9", 186.0, 96.944],
  ["M9", 186.0, 102.944],
  ["M9", 186.0, 108.944],
  ["M9", 258.0, 96.944],
  ["M9", 258.0, 102.944],
  ["M9", 258.0, 108.944],
  ["M9", 266.0, 96.944],
  ["M9", 266.0, 102.944],
  ["M9", 266.0, 108.944],
  ["M9", 58.0, 136.944],
  ["M9", 58.0, 142.944],
  ["M9", 58.0, 148.944],
  ["M9", 66.0, 136.944],
  ["M9", 66.0, 142.944],
  ["M9", 66.0, 148.944],
  ["M9", 138.0, 136.944],
  ["M9", 138.0, 142.944],
  ["M9", 138.0, 148.944],
  ["M9", 146.0, 136.944],
  ["M9", 146.0, 142.944],
  ["M9", 146.0, 148.944],
  ["M9", 218.0, 136.944],
  ["M9", 218.0, 142.944],
  ["M9", 218.0, 148.944],
  ["M9", 226.0, 136.944],
  ["M9", 226.0, 142.944],
  ["M9", 226.0, 148.944],
  ["M9", 298.0, 136.944],
  ["M9", 298.0, 142.944],
  ["M9", 298.0, 148.944],
  ["M9", 306.0, 136.944],
  ["M9", 306.0, 142.944],
  ["M9", 306.0, 148.944],
]
sources.VSS = [
  ["M9", 62.0, 16.944],
  ["M9", 62.0, 22.944],
  ["M9", 62.0, 28.944],
  ["M9", 70.0, 16.944],
  ["M9", 70.0, 22.944],
  ["M9", 70.0, 28.944],
  ["M9", 142.0, 16.944],
  ["M9", 142.0, 22.944],
  ["M9", 142.0, 28.944],
  ["M9", 150.0, 16.944],
  ["M9", 150.0, 22.944],
  ["M9", 150.0, 28.944],
  ["M9", 222.0, 16.944],
  ["M9", 222.0, 22.944],
  ["M9", 222.0, 28.944],
  ["M9", 230.0, 16.944],
  ["M9", 230.0, 22.944],
  ["M9", 230.0, 28.944],
  ["M9", 302.0, 16.944],
  ["M9", 302.0, 22.944],
  ["M9", 302.0, 28.944],
  ["M9", 310.0, 16.944],
  ["M9", 310.0, 22.944],
  ["M9", 310.0, 28.944],
  ["M9", 22.0, 56.944],
  ["M9", 22.0, 62.944],
  ["M9", 22.0, 68.944],
  ["M9", 30.0, 56.944],
  ["M9", 30.0, 62.944],
  ["M9", 30.0, 68.944],
  ["M9", 102.0, 56.944],
  ["M9", 102.0, 62.944],
  ["M9", 102.0, 68.944],
  ["M9", 110.0, 56.944],
  ["M9", 110.0, 62.944],
  ["M9", 110.0, 68.944],
  ["M9", 182.0, 56.944],
  ["M9", 182.0, 62.944],
  ["M9", 182.0, 68.944],
  ["M9", 190.0, 56.944],
  ["M9", 190.0, 62.944],
  ["M9", 190.0, 68.944],
  ["M9", 262.0, 56.944],
  ["M9", 262.0, 62.944],
  ["M9", 262.0, 68.944],
  ["M9", 270.0, 56.944],
  ["M9", 270.0, 62.944],
  ["M9", 270.0, 68.944],
  ["M9", 62.0, 96.944],
  ["M9", 62.0, 102.944],
  ["M9", 62.0, 108.944],
  ["M9", 70.0, 96.944],
  ["M9", 70.0, 102.944],
  ["M9", 70.0, 108.944],
  ["M9", 142.0, 96.944],
  ["M9", 142.0, 102.944],
  ["M9", 142.0, 108.944],
  ["M9", 150.0, 96.944],
  ["M9", 150.0, 102.944],
  ["M9", 150.0, 108.944],
  ["M9", 222.0, 96.944],
  ["M9", 222.0, 102.944],
  ["M9", 222.0, 108.944],
  ["M9", 230.0, 96.944],
  ["M9", 230.0, 102.944],
  ["M9", 230.0, 108.944],
  ["M9", 302.0, 96.944],
  ["M9", 302.0, 102.944],
  ["M9", 302.0, 108.944],
  ["M9", 310.0, 96.944],
  ["M9", 310.0, 102.944],
  ["M9", 310.0, 108.944],
  ["M9", 22.0, 136.944],
  ["M9", 22.0, 142.944],
  ["M9", 22.0, 148.944],
  ["M9", 30.0, 136.944],
  ["M9", 30.0, 142.944],
  ["M9", 30.0, 148.944],
  ["M9", 102.0, 136.944],
  ["M9", 102.0, 142.944],
  ["M9", 102.0, 148.944],
  ["M9", 110.0, 136.944],
  ["M9", 110.0, 142.944],
  ["M9", 110.0, 148.944],
  ["M9", 182.0, 136.944],
  ["M9", 182.0, 142.944],
  ["M9", 182.0, 148.944],
  ["M9", 190.0, 136.944],
  ["M9", 190.0, 142.944],
  ["M9", 190.0, 148.944],
  ["M9", 262.0, 136.944],
  ["M9", 262.0, 142.944],
  ["M9", 262.0, 148.944],
  ["M9", 270.0, 136.944],
  ["M9", 270.0, 142.944],
  ["M9", 270.0, 148.944],
]
