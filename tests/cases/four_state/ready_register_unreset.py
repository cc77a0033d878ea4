# expect: l1_ret_ready_after_reset
# The return unit's ready register loses its reset: its D input takes its own
# value back through an inverter, so it keeps the unknown state it starts in.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from netlist import Netlist

netlist_path, _, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
name = next((name for name, (_, master, _) in netlist.instances.items()
             if master.startswith(("SDF", "DFF")) and re.fullmatch(r"u_return\.ready\$\S*", name)), None)
if name is None:
    sys.exit("no ready register of u_return in the netlist")
pins = netlist.find(name)[2]
netlist.add("wire fault_ready_held")
netlist.add(f"INVx1_ASAP7_75t_R fault_ready_inverter (.A({pins['QN']}), .Y(fault_ready_held))")
netlist.connect(name, "D", "fault_ready_held")
netlist.write(out_path)
