# expect: chain 40
# An inverter in one hop of chain 40 flips every bit behind it.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from chains import read_map
from netlist import Netlist

netlist_path, map_path, out_path = sys.argv[1:4]
members = [row[0] for row in read_map(map_path)[40] if row[2] != "lockup"]
middle = len(members) // 2
netlist = Netlist(netlist_path)
source = netlist.find(members[middle])[2]["QN"]
netlist.add("wire fault_hop_inverted")
netlist.add(f"INVx1_ASAP7_75t_R fault_hop_inverter (.A({source}), .Y(fault_hop_inverted))")
netlist.connect(members[middle + 1], "SI", "fault_hop_inverted")
netlist.write(out_path)
