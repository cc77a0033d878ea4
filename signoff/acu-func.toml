# Functional workload: the LSU on six banks every cycle while coalesced
# copies land on the other two
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeregfile_128x64 = 3.0
