# expect: cp_ready_in_reset
# The clk_sm port-gating synchronizer loses its asynchronous reset, so the
# ready outputs are unknown until the first clock edges reach it.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from netlist import Netlist

netlist_path, _, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
names = [name for name, (_, master, _) in netlist.instances.items()
         if master.startswith("DFFASRHQN") and re.fullmatch(r"u_sm_reset\.port_stage\d\$\S*", name)]
if not names:
    sys.exit("no port synchronizer flops of u_sm_reset in the netlist")
netlist.add("wire fault_reset_high")
netlist.add("TIEHIx1_ASAP7_75t_R fault_reset_tie (.H(fault_reset_high))")
for name in names:
    netlist.connect(name, "RESETN", "fault_reset_high")
netlist.write(out_path)
