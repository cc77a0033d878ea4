R02: placement within 5% of the period at four lanes
====================================================

The RTL after the timing changes of R01's paths (commit "Pipeline the
return unit and register every crossing to the banks"), synthesized at
``LANES_PER_REQ`` = 4 and placed on the planned floorplan. Slow corner,
functional mode, OCV derates and uncertainty, ideal clocks, after
``repair_design`` and before any timing repair.

Changes since R01
-----------------

* Return unit: extraction and row placement in one stage, the same-row merge
  in the next, and rows sent to a bank only in cycles that its slice granted
  a cycle earlier, so every signal between the return unit and the slices
  runs flop to flop.
* Ready and valid ports gated in the top by a second flop pair of each reset
  synchronizer, instead of by the domain reset with its 19,000 loads.
* Coalescer: a two-entry request queue, so that forming a request no longer
  waits on ``l1_req_ready``, and the next room flag chosen from compares of
  the present count.
* Intake: a per-warp "a commit would be held" flag, so ``cp_ready``'s input
  path is one 48:1 select.
* Tracker: events decoded to one-hot fields before the event register, and
  counters updated in their low four bits with a prepared carry into the
  upper five.
* AHB counts: the release popcount over two cycles, and the upper 24 bits of
  WRITES and RELEASES on a registered carry.

Results
-------

================== ============= =============
Figure             R01, 4 lanes  R02
================== ============= =============
cells (synthesis)  78,666        88,067
flops              19,553        23,518
setup WNS          -156.7 ps     -40.4 ps
setup TNS          -65.5 ns      -0.32 ns
placed cells       93,671        103,576
cell area          14,153 um2    16,332 um2
utilization        56.7%         56.8%
SLVT share         6.0%          4.6%
================== ============= =============

The cell count grew by 9,400 and the flops by 4,000, mostly in the return
unit's new stage.

The worst paths left are in the tracker's counter update (-40 ps, one group's
nine bits from the registered retire events) and the coalescer's
``done_valid`` and ``group_last`` (-22 and -13 ps). Across repeated runs on
nearly the same RTL these paths moved by about 30 ps, so they are left to
timing repair after the clock tree. A placement of the working tree twenty
minutes earlier, before the last return-unit and AHB edits, gave -6.0 ps.

Not run here: clock tree, scan stitching, timing repair, routing, hold, and
every sign-off check beyond the early run (runs/index.rst).
