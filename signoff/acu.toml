include = "signoff/acu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/acu.v"
def = "build/flow/place/acu.def"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the group clock multiplexers are added by the scan step after placement"
