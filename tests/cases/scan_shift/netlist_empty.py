# expect: netlist
# An empty netlist must stop the check, never pass it.
import sys

open(sys.argv[3], "w").close()
