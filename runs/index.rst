Runs
====

One row for each run that decided something. Each has a record in this
folder. Timing is at the slow corner (SS) in functional mode with OCV and
uncertainty, before any timing repair; placement runs use ideal clocks and a
placement-based parasitic estimate, so their slacks are estimates.

===== ================================= ========= ========= ========== ====== ======== ===== ===========
Run   What                              Stage     WNS (ps)  TNS (ns)   Hold   Overflow DRC   Cell area
===== ================================= ========= ========= ========== ====== ======== ===== ===========
R01a  first synthesis, 8 lanes          placement -365.9    -400.3     -      -        -     15,393 um2
R01b  first synthesis, 4 lanes          placement -156.7    -65.5      -      -        -     14,153 um2
R02   timing changes in the RTL,        placement -40.4     -0.32      -      -        -     16,332 um2
      4 lanes
R03   one-hot tag in the return unit,   placement -17.8     -0.02      -      -        -     16,331 um2
      the CI run of 30485e7
R04   scan chains, clock trees, repair  clock     +0.2      0.0        +5.5   -        -     18,252 um2
      in every mode, 428cde5            tree
R05   routing, repair on the routed     routed    +6.2      0.0        +7.6   0        0     19,243 um2
      database, GDS, whole sign-off,
      bb37c33
R06   repair stage with the clocks      routed    +6.7      0.0        +7.7   0        0     19,249 um2
      aligned, on R05's routing,
      3ca3603
R07   clean rebuild with buffered test  routed    +21.8     0.0        +8.1   0        0     18,497 um2
      clocks and aligned clocks,
      25ff15a
R08   repair stage with the clocks      routed    +21.8     0.0        +8.1   0        0     18,496 um2
      aligned on sign-off's
      parasitics, on R07's routing,
      6a8a78c
R09   rebuild from synthesis with the   routed    +21.8     0.0        +8.1   0        0     18,496 um2
      placer's hooks, and the slew
      stage, 5cb5622
R10   power grid reinforced on R09's    routed    +21.8     0.0        +8.1   0        0     18,496 um2
      routed database, 26f725e
R11   tracker's decode function made    routed    +21.8     0.0        +8.1   0        0     18,496 um2
      automatic (same netlist, layout
      of R10), reserved-cycle phase in
      the bench, c952a43
R12   whole sign-off run at 93ec521     routed    +21.8     0.0        +8.1   0        0     18,496 um2
      (layout of R10)
R13   two RTL repairs (22a060a),        routed    +7.4      0.0        +9.5   0        0     18,350 um2
      rebuilt from synthesis, memory
      clock buffers moved (142dc8f)
R14   test-mode exit repair           routed    +35.6     0.0        +6.3   0        0     18,169 um2
      (4b95c00), rebuilt from
      synthesis, hold repaired to 6 ps
      (e1ffc72)
===== ================================= ========= ========= ========== ====== ======== ===== ===========

From R04 on, WNS, TNS and hold are the worst over the three modes at SS and
FF after repair, on estimated wires (R04) or on the placer's extraction of
the routed wires (R05). Overflow is the global router's over the true
tracks, DRC the detailed router's markers, and cell area is without fill
and taps.

Records
-------

* r01_first_synthesis.rst: cell counts at both lane settings, the choice of
  four lanes, and the long paths that placement showed.
* r02_placement_closed.rst: the RTL changes for those paths and the placed
  result.
* r02_early_signoff.txt: the early sign-off run on R02's placed design.
* r03_ci_run.rst: the first whole CI run and its placed figures.
* r04_scan_and_clock_tree.rst: the scan step, the clock trees and hold in
  every mode.
* r05_routed_and_signed.rst: routing, the repair stage, GDS, the whole
  sign-off run in both variants and the project's own checks, and R06;
  r05_signoff_func.txt and r05_signoff_shift.txt are excerpts of the two
  sign-off logs.
* r07_clean_rebuild.rst: a rebuild from synthesis with the test clocks
  buffered and the clocks aligned, and the project's targets on it.
* r08_clock_alignment.rst: why the clock alignment and the skew check
  missed sign-off's parasitics, the repair stage on the open extractor's
  file, the targets, and the whole sign-off run of that layout;
  r08_signoff_func.txt and r08_signoff_shift.txt are excerpts of its logs.
* r09_slew_repair.rst: the rebuild that reproduced R08 stage by stage, the
  slew stage on the open timer's list, and the sign-off checks that it
  touches; r09_signoff_func.txt is an excerpt of that run.
* r10_power_grid.rst: why the functional drop missed in the lower strip,
  the grid stage, the macro power settings, the drop of both workloads and
  the whole runs of both variants; r10_signoff_power_ir.txt,
  r10_signoff_func.txt, r10_signoff_func_rerun.txt and
  r10_signoff_shift.txt are excerpts of those runs. The whole runs of both
  variants give SIGNOFF PASS (r10_signoff_func_rerun.txt and
  r10_signoff_shift.txt).
* r11_tracker_decode.rst: the nets with two drivers in the RTL as the
  mutant check reads it, the tracker's decode function made automatic with
  the netlist unchanged, the survivor that moved into the draw and the
  bench phase that catches it; r11_signoff_rtl_checks.txt and
  r11_signoff_bench.txt are excerpts of the two runs of the checks that
  read the RTL and the bench.
* r12_head_signoff.rst: the whole functional sign-off run (SIGNOFF PASS),
  the shift workload's power and drop, and the project's own checks at
  93ec521, on R10's layout; r12_signoff_func.txt and
  r12_signoff_shift_ir.txt are excerpts of the two runs.
* r13_rtl_repairs.rst: the repairs of beats taken before their request was
  accepted and of the bank write at the end of test mode, the rebuild from
  synthesis, the memory clock buffers that the alignment stage now moves,
  and the sign-off checks on R13 (no whole run yet), with the excerpts
  r13_signoff_func.txt and r13_signoff_shift_ir.txt.
* r14_test_exit.rst: the repair of the bank rows written when test mode
  ends before the resets, the rebuild from synthesis, the hold miss of the
  first whole run and the repair target that closed it, and the whole runs
  of both variants on R14, with the excerpts r14_signoff_func.txt and
  r14_signoff_shift.txt.
* bench_pin_checks.rst: checks at the pins of the clock gates and the
  macros that caught the five surviving mutants, and why the sign-off's
  design check made us withdraw them.
* signoff.csv: the main figures of the whole runs on R14 (acu-func and
  acu-shift), written by the sign-off command (``signoff run ...
  --record``); later runs compare their figures with it.

Picture
-------

acu_routed.png is R14's final layout, drawn from its DEF by ``make
final-picture`` (flow/picture.tcl) at 0.25 um a pixel with fill and supplies
hidden. acu_placed.png is R02's placed design.
