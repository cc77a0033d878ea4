# expect: chain 17
# The scan inputs of chain 17 and of the next chain of group 1 with the same
# length trade places, so each chain shifts the other's pattern.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from chains import read_map
from netlist import Netlist

netlist_path, map_path, out_path = sys.argv[1:4]
chains = read_map(map_path)


def length(chain):
    return sum(row[2] != "lockup" for row in chains[chain])


partner = next((chain for chain in range(18, 32) if length(chain) == length(17)), 18)
netlist = Netlist(netlist_path)
first, second = chains[17][0][0], chains[partner][0][0]
first_in = netlist.find(first)[2]["SI"]
second_in = netlist.find(second)[2]["SI"]
netlist.connect(first, "SI", second_in)
netlist.connect(second, "SI", first_in)
netlist.write(out_path)
