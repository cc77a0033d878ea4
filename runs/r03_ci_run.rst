R03: the first whole CI run
===========================

``.ci/run`` with an empty HOME on commit 30485e7 (the return unit's tag held
one-hot), about 19 minutes from start to end, exit 0.

============================== ===============================================
Step                           Result
============================== ===============================================
lock, design, bench            pass; twelve bench runs, 19 of 19 items
mutants                        open: 24 of 30 caught over all modules (26
                               needed), 16 of 20 in control logic; listed in
                               signoff/pending
flow through placement checks  pass: the three SDC files, constrained,
                               macros, placement, supply pins, both grids
equivalence, placed netlist    EQUIVALENT in 36 s, 23,727 registers, 12 macros
early sign-off                 lock, placement (taps), exceptions,
                               constrained and sdc pass in every mode
floorplan check                7 of 8 pass; scan chains not stitched, listed
                               in signoff/pending
============================== ===============================================

Placed figures (slow corner, functional mode, ideal clocks, before timing
repair): 88,114 cells after synthesis with 23,542 flops, S = 299.7 um,
52.4% starting utilization, WNS -17.8 ps and TNS -21.5 ps, 3.7% SLVT.

Every clk_sm register path meets, the worst by 34.4 ps (the coalescer's
``group_last``). The one failing endpoint is the reset input's path to
``l1_req_valid``, bounded by one clk_sm period less the port's 500 ps:

::

  Startpoint: sm_rst_n (input port clocked by clk_sm)
  Endpoint: l1_req_valid (output port clocked by clk_sm)
  Path Group: path delay        -17.8   slack (VIOLATED)

It runs through the test-mode bypass of the reset synchronizer, which only
acts with ``test_mode`` 1. Synthesis merged the bypass into the port gate in
a way that case analysis on ``test_mode`` does not cut, so the path is still
timed in functional mode. The next step is to keep the bypass as its own gate
or move the port gate next to the reset synchronizer; no exception is added
for it.
