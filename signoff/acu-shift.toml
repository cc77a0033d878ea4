# Shift workload: every flop toggling on half its edges, on three test
# clock phases, with the memories deselected
[power]
mode = "shift"
workload = "test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_256x256 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
