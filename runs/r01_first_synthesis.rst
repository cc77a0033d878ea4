R01: first synthesis and placement, both lane settings
======================================================

The first full synthesis of the RTL (datapath as committed in 0b4750f, the
control units as they stood before 050d606), through the floorplan and
timing-driven placement, at both values of ``LANES_PER_REQ``. Slow corner,
functional mode, OCV derates and uncertainty, ideal clocks, after
``repair_design`` and before any timing repair.

=================== ================= =================
Figure              8 lanes           4 lanes
=================== ================= =================
cells (synthesis)   84,920            78,666
flops               19,163            19,553
inverters           15,395            15,078
clock gates         112               112
std-cell area       12,516 um2        11,682 um2
outline side S      294.3 um          291.6 um
start utilization   52.9%             52.6%
setup WNS           -365.9 ps         -156.7 ps
setup TNS           -400.3 ns         -65.5 ns
failing endpoints   3,009             2,116
placed cells        105,187           93,671
=================== ================= =================

Decision
--------

Both settings lie well above the planned 52,000 cells. Four lanes is the
nearer, so ``LANES_PER_REQ`` is 4 from here on (d8354a4). About 15,000 of the
cells are the output inverters of ASAP7's scan flop, which has only QN, and
the plan's estimate did not count them.

Paths
-----

The worst paths at 8 lanes, by group (worst slack, failing endpoints):

=============================================== ========= =====
Group                                           Slack     Count
=============================================== ========= =====
pending-table read into the copy-write entries  -366 ps   1,808
slice state into the return unit's queue head   -249 ps   952
coalescer next-leader match                     -246 ps   145
reset into ``lsu_rvalid`` and ``lsu_ready``     -190 ps   19
tracker counter update                          -105 ps   301
``fab_rst_n`` into ``ahb_hreadyout``            -102 ps   1
=============================================== ========= =====

The pending-table read (240 ps clock-to-output with the derate) fed
extraction, row placement and the same-row merge in one cycle. The copy-write
handshake ran from a slice's state across the die into a 256-bit load. The
ready and valid ports were gated by the reset net that also drives 19,000
synchronous resets. Each got an RTL change (R02).
