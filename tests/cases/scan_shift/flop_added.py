# expect: chain 30
# A plain flop on the same clock is stitched into one hop of chain 30, which
# becomes one flop longer than the map says.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from chains import read_map
from netlist import Netlist

netlist_path, map_path, out_path = sys.argv[1:4]
members = [row[0] for row in read_map(map_path)[30] if row[2] != "lockup"]
middle = len(members) // 2
netlist = Netlist(netlist_path)
pins = netlist.find(members[middle])[2]
netlist.add("wire fault_flop_added_qn")
netlist.add(f"DFFHQNx1_ASAP7_75t_R fault_flop_added (.CLK({pins['CLK']}), .D({pins['QN']}), "
            f".QN(fault_flop_added_qn))")
netlist.connect(members[middle + 1], "SI", "fault_flop_added_qn")
netlist.write(out_path)
