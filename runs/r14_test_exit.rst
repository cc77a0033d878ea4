R14: test mode left before the resets, laid out again from synthesis
====================================================================

R13's bank wrapper cleared its test hold at the first clk_sm edge with the
domain reset low. When ``test_mode`` fell outside a clk_sm reset, that was
the first edge after test mode, before any reset had been applied. The LSU
write stages and the slice's copy queue still held scan data, and the write
stages go on through a reset so that an accepted write is still performed.
Rows were written both before the reset that followed and during it.

Each bank wrapper now has a second flop, ``reset_seen``, cleared by
``test_mode`` and set at a clk_sm edge with the reset asserted, and
``test_hold`` clears only at an edge with ``reset_seen`` set and the reset
released (4b95c00). A reset in test mode does not count, because the tester
drives the reset inputs freely there. The domain reset lasts at least two
clk_sm edges, and by its end the write stages and the copy queue are empty.

The new bench part, ``test_mode_exit_late_reset`` at the end of
``shift_power``, leaves test mode eight times with both resets high and the
inputs idle, asserts the resets 2, 3, 5, 9, 17, 26, 33 and 40 clk_sm edges
later, and reads the whole shared memory back once at the end.

================================ ======================= =======================
Bench                            R13 wrapper (b71a9fd)   new wrapper (4b95c00)
================================ ======================= =======================
``shift_power``, 4 lanes         fails: bank 6 row 6     passes, 4,343 cycles
                                 half 1 reads 0xbd,
                                 0x4a written
``make bench``                   not run                 12 runs pass, 8.8 s
``make bench-four-state``        not run                 12 runs pass, 12.3 s
``make bench-lanes4``, ``-8``    not run                 4 runs each pass
================================ ======================= =======================

The change adds eight flops to the netlist, so the layout was built again from
synthesis with every stage of the flow (``make final gds
check-feed-points``, 15 minutes at eight threads). Every stage ran again,
the repair on the routed database and the grid stage included, so no
earlier ECO script or patch is left outside the build.

Hold at the fast corner
-----------------------

The first whole functional run on this layout (at 4b95c00) failed its slack
check on one path, which misses at the fast corner in all three modes:

::

  FAIL  slack        66 of 69 items passed, 1792 s
        fail hold/func/FF: -0.00016 ns (at least 0), u_coalescer.formed_records[92]$_DFF_P_/QN to
             u_pending.g_macro[1].u_ram.u_macro/wdata_in[28]; 1 of 49699 endpoints miss, by 0.00016 ns in all

The repair on the routed database had left this path at 3.7 ps of hold
slack, on the placer's extraction. The sign-off extraction put the write
clock of regfile 1 at 331.4 ps instead of 327.0 ps, with the data 0.2 ps
later, so the same path missed by 0.16 ps. The repair now aims at 6 ps of
hold slack instead of 2 ps (e1ffc72). Only the repair stage and the ones
after it ran again. It added two hold buffers and reports 6.3 ps of hold
slack at the fast corner in every mode, and in the sign-off run the worst
hold slack is 4.3 ps, on a neighbouring bit into the same regfile. The
first run was stopped after its slack check and started again on the
repaired layout.

Runs
----

============ ================================================ ============== ==========================
Run          Command (at e1ffc72)                             Time (UTC)     Excerpt
============ ================================================ ============== ==========================
acu-func     ``signoff run signoff/acu.toml -j 12 --record``  05:36 to 08:42 r14_signoff_func.txt
             (every check)
acu-shift    ``signoff run signoff/acu.toml -j 4 -D           05:44 to 09:03 r14_signoff_shift.txt
             variant=shift --record`` (every check)
own checks   ``make scan-shift four-state-reset               05:37 to 05:44 below
             check-targets``
============ ================================================ ============== ==========================

The two whole runs ran side by side with the shift variant at four jobs,
which kept both within the machine's memory. After them, ``make handoff``
built every hand-off view of R14 and its own checks passed (13 items and
the three SDC files), and a local run of ``.ci/run`` at d4a97bb, with an
empty home folder, passed in 331 s.

Results
-------

Both whole runs give **SIGNOFF PASS**: 28 checks pass in each and six do
not apply (frozen, antenna, rebuilt, levels, faults and record). R14 is
therefore signed off in both IR workloads. The timing audits took most of
each run (acu-func's from 06:18 to 08:32), and the RTL comparison again
rests on random cycles for 118 of 74,603 compare points. Both runs wrote
their figures to ``runs/signoff.csv``, which held R10's until now.

=========================== ============== ============== ==================
Figure                      R13            R14            Run
=========================== ============== ============== ==================
cells after synthesis       88,945         89,120         flow, synthesis
flops                       23,561         23,569         flow, synthesis
setup slack, worst          8.7 ps         43.9 ps        acu-func, slack
hold slack, worst           8.2 ps         4.3 ps         acu-func, slack
skew, clk_sm at SS          75.3 ps        74.7 ps        own targets check
skew, tclk0 to tclk2 at SS  46.7, 75.3,    68.6, 68.1,    own targets check
                            55.1 ps        53.1 ps
hold buffers                7.43%          6.90%          own targets check
SLVT share                  3.4%           4.2%           own targets check
power, func                 not finished   138.0 mW       acu-func, power
drop, func, VDD             not finished   1.6124%        acu-func, ir
drop, func, VSS             not finished   1.9931%        acu-func, ir
power, shift                18.99 mW       18.93 mW       acu-shift, power
drop, shift, VDD            0.23986%       0.25543%       acu-shift, ir
drop, shift, VSS            0.24729%       0.24571%       acu-shift, ir
mutants, all modules        26 of 30       27 of 30       acu-func, mutants
mutants, control logic      18 of 20       18 of 20       acu-func, mutants
=========================== ============== ============== ==================

The R13 figures come from its ``--only`` runs (runs/r13_rtl_repairs.rst),
whose functional power and drop had not finished. The worst slacks are read
from the slack check's reports of acu-func (``timing/<mode>/<corner>/setup.rpt``
and ``hold.rpt``): setup at SS in functional mode, from ``cp_warp[1]`` to
``u_intake.ready_q``, and hold at FF into the write data of regfile 1. The
mutant draw follows the RTL's text, so it changed with the wrapper. Its
mutant 9 holds ``test_hold`` of bank 3 at 0, so that the bank is never held
after test mode, and ``shift_power`` catches it. R13's mutant 9 (a bank
select stuck at 1, which changes only power) is not in this draw, and the
survivors are 8, 12, 29, 91 and 94.

The project's own checks on R14 pass: the scan shift simulation through all
48 chains (51 items), the four-state reset simulation (18 items) and the
targets (9 items: utilization 52.9%, SLVT 4.2%, hold buffers 6.90%, 48
chains of 490 to 491 flops, the chain map, and the skews above).

What was not run
----------------

* A bench run in which a slice's copy queue holds a row when test mode
  ends. The pending table is deselected in test mode, so the RTL bench
  cannot form one, and the new part exercises the LSU write stages only.
* A test that completes a local request on every tag (mutant 29).
* The bench timings were not taken on a quiet machine.
