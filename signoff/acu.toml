include = ["signoff/acu.limits.toml", "signoff/acu.sources.toml", "signoff/acu-$variant.toml"]
name = "acu-$variant"
design = "design.json"
# The timing audit searches from each of the 3,622 port bits alone, about
# two seconds each at this size, and needs close to three hours a mode.
patience = 4

# The static drop is judged for each workload: func (the default) and shift,
# with -D variant=shift.
[vars]
variant = "func"
layout = "build/flow/final/acu"

[files]
synth = "build/flow/synth/acu.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["sdc/acu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/acu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/acu_capture.sdc"]

# Scan-port budgets are the specification's own (doc/plan.rst): 2 ns each way
# against the chain group's test clock, in shift and capture.
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In functional mode the chain ends are idle but timed, at 500 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift and capture the tester holds the functional ports against tclk0,
# with the same 2 ns each way.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the group clock multiplexers are added by the scan step after placement; test_mode low passes the functional clocks through the multiplexers"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch that the scan step puts between a chain's clk_sm and clk_fab flops (DR-7)"

[[allow]]
what = "unread_input"
names = ["cp_gaddr[0]", "cp_gaddr[1]", "cp_gaddr[48]", "cp_gaddr[49]", "cp_gaddr[96]", "cp_gaddr[97]", "cp_gaddr[144]", "cp_gaddr[145]", "cp_gaddr[192]", "cp_gaddr[193]", "cp_gaddr[240]", "cp_gaddr[241]", "cp_gaddr[288]", "cp_gaddr[289]", "cp_gaddr[336]", "cp_gaddr[337]"]
reason = "address bits below the chunk size are ignored, so bits [1:0] of each lane's global address are never used (doc/interface.rst, Lanes)"

[[allow]]
what = "unread_input"
names = ["cp_saddr[0]", "cp_saddr[1]", "cp_saddr[16]", "cp_saddr[17]", "cp_saddr[32]", "cp_saddr[33]", "cp_saddr[48]", "cp_saddr[49]", "cp_saddr[64]", "cp_saddr[65]", "cp_saddr[80]", "cp_saddr[81]", "cp_saddr[96]", "cp_saddr[97]", "cp_saddr[112]", "cp_saddr[113]"]
reason = "address bits below the chunk size are ignored, so bits [1:0] of each lane's shared address are never used (doc/interface.rst, Lanes)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer from IDLE and BUSY; NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest register, the request limit, has nine bits; write data above bit 8 is ignored"

# Crossings between clk_sm and clk_fab, and the resets

[[crossing]]
scheme = "reset"
from = ["sm_rst_n"]
to = ["u_sm_reset.port_stage1", "u_sm_reset.port_stage2", "u_sm_reset.release_stage1", "u_sm_reset.release_stage2"]
modes = ["func"]
reason = "the SM reset asserts the domain at once and is released through two flops"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.port_stage1", "u_fab_reset.port_stage2", "u_fab_reset.release_stage1", "u_fab_reset.release_stage2"]
modes = ["func"]
reason = "the fabric reset asserts the domain at once and is released through two flops"

[[crossing]]
scheme = "reset"
from = ["u_sm_reset.release_stage2"]
reason = "the AHB slave sees that the SM domain is in reset through a two-flop synchronizer, so count reads never wait for it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.set_req", "u_ahb.set_seen", "u_ahb.snap_req", "u_ahb.snap_seen"]
reason = "four-phase request and acknowledge of the settings and count-snapshot handshakes"

[[crossing]]
scheme = "other"
from = ["u_ahb.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the clk_fab flops close one scan chain; its output is read by the tester in shift alone"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold"]
to = ["u_ahb.snapshot"]
reason = "the clk_sm counts are held while the snapshot request is up, and clk_fab takes them after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.set_data"]
to = ["u_ahb.set_req_limit", "u_ahb.set_copy_en", "u_ahb.set_count_en"]
reason = "the settings word is held while the settings request is up, and clk_sm loads it after its synchronized request"

[[coverage.exclude]]
module = "acu_tracker"
text = ["end else if (below_zero) begin"]
reason = "no input takes a group count below zero: each decrement follows the event that raised the count (a copy's done after its token, a request's last beat after its issue, a row write's retirement after its beat), and a clk_sm reset clears the counters together with every event register, so the clamp kept from DR-4 is a guard only"
