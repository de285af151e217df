include = "signoff/murter_rrm.limits.toml"
design = "design.json"
# Every time-out of the command is multiplied by 8. Inside full runs the rtl check's first proof phase
# took 14 to 45 minutes, and in both runs where it passed 40 minutes the check fell back to a second,
# optimised reading of the RTL and failed; alone it took 2.3 minutes (run record "Release 1.3").
patience = 8

[files]
synth = "build/flow/results/asap7/murter_rrm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/murter_rrm/eco/6_final.odb"
gds = "build/flow/results/asap7/murter_rrm/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/murter_rrm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/murter_rrm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Sample ring, reference stores and energy banks
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Drift records: the kit ships only an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[power]
mode = "func"

# Scan ports stand in the RTL with outputs tied low until scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# Clock-gate cell model for simulation of the RTL
[sim]
models = ["sim/ICGx2_ASAP7_75t_L.v"]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_ring flops to the clk_bb flops"

[[allow]]
what = "constant_output"
names = ["m_rpt_tdata[56]", "m_rpt_tdata[57]", "m_rpt_tdata[58]", "m_rpt_tdata[59]", "m_rpt_tdata[60]", "m_rpt_tdata[61]", "m_rpt_tdata[62]"]
reason = "bits 62 to 56 of the report word are 0 in both beam and status words (doc/interface.rst, Report stream)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_bb_n"]
to = ["u_reset_sync_bb.stage1_q", "u_reset_sync_bb.stage2_q"]
reason = "outside pin, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stage1_q", "u_reset_sync_ring.stage2_q"]
reason = "outside pin, asserted asynchronously and released through a two-stage synchronizer"

# Ring handshake between clk_ring and clk_bb
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle_q", "u_cdc.ack_toggle_q"]
reason = "request and acknowledge toggles, each changing once a transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_bb.stage2_q", "u_reset_sync_ring.stage2_q", "u_cdc.ring_reset_sync.q"]
reason = "reset indicators of each half, levels that change only at a reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
to = ["u_cdc.bus_write", "u_cdc.bus_addr", "u_cdc.bus_wdata"]
reason = "request register, held from the request toggle until the response leaves"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.resp_status_q", "u_cdc.resp_rdata_q"]
to = ["u_cdc.ring_status", "u_cdc.ring_rdata"]
reason = "response register, held from the acknowledge toggle until the next request"
