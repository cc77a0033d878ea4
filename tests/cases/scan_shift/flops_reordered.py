# expect: map order
# Two neighbouring flops of chain 10 trade places in the chain. The shift
# still works, but the map no longer tells the order.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from chains import read_map
from netlist import Netlist

netlist_path, map_path, out_path = sys.argv[1:4]
members = [row[0] for row in read_map(map_path)[10] if row[2] != "lockup"]
middle = len(members) // 2
netlist = Netlist(netlist_path)
first, second, after = members[middle], members[middle + 1], members[middle + 2]
into_first = netlist.find(first)[2]["SI"]
netlist.connect(second, "SI", into_first)
netlist.connect(first, "SI", netlist.find(second)[2]["QN"])
netlist.connect(after, "SI", netlist.find(first)[2]["QN"])
netlist.write(out_path)
