# expect: chain 5
# Chain 5 loses two flops from its middle: the flop after them takes its SI
# from the flop before them, so the length drops by two and the parity stays.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from chains import read_map
from netlist import Netlist

netlist_path, map_path, out_path = sys.argv[1:4]
members = [row[0] for row in read_map(map_path)[5] if row[2] != "lockup"]
middle = len(members) // 2
netlist = Netlist(netlist_path)
before = netlist.find(members[middle - 1])[2]["QN"]
netlist.connect(members[middle + 2], "SI", before)
netlist.write(out_path)
