# expect: cell models
# One cell of the netlist becomes a master that no model defines.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan_shift"))
from netlist import Netlist

netlist_path, _, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
name, (_, master, _) = next((name, entry) for name, entry in sorted(netlist.instances.items())
                            if entry[1].startswith("INVx1_"))
netlist.replace_master(name, master.replace("INVx1_", "INVx7_"))
netlist.write(out_path)
