R12: the whole sign-off run at 93ec521
======================================

R10's whole runs judged the RTL and bench of 251cf87. Since then the tracker's
decode function is automatic (44689c0) and ``dr_progress`` counts the cycles
that a bank reserves (c952a43), so R12 runs the whole functional variant
again on the RTL, bench and configuration of 93ec521. Synthesis of that RTL
gives R10's netlist byte for byte, so the layout is R10's
(``build/flow/final`` the same as 26f725e's) and no layout stage ran again.

Runs
----

============ ================================================ ============== ==========================
Run          Command                                          Time (UTC)     Excerpt
============ ================================================ ============== ==========================
acu-func     ``signoff run signoff/acu.toml -j 12 --record``  22:00 to 04:02 r12_signoff_func.txt
             (every check)
acu-shift-ir ``signoff run signoff/acu.toml -j 3 -D           23:25 to 23:55 r12_signoff_shift_ir.txt
             variant=shift --only power,ir``
own checks   ``make scan-shift four-state-reset               22:31 to 22:43 below
             check-targets``
============ ================================================ ============== ==========================

The shift variant differs from the functional one only in its ``[power]``
table, so the whole functional run and the shift variant's power and drop
checks together judge every item of both variants at this commit. The bench's
``workload`` and ``shift_power`` runs are the same as at 251cf87 (the change
touches only ``dr_progress`` and a default argument of its LSU task), and
their power and drop came out as R10's to the last digit.

Results
-------

The whole functional run gives **SIGNOFF PASS**: 28 checks pass and six do
not apply (frozen, antenna, rebuilt, levels, faults and record). The same five
mutants survive as in R10 and R11 (8, 9, 13, 91 and 94), now without the
note on the proof's assertion, and the RTL comparison again rests on random
cycles for 84 of 74,522 compare points. Every figure that the run records
equals R10's, so ``runs/signoff.csv`` is unchanged. The run took 6 hours,
most of it in the timing audits (the shift mode's alone from 01:20 to 03:43);
R10's took 6.8 hours, with a slower drop check.

=========================== ============== ============== ==================
Figure                      R10            R12            Run
=========================== ============== ============== ==================
drop, func, VDD             1.4677%        1.4677%        acu-func
drop, func, VSS             1.998%         1.998%         acu-func
power, func                 137.6 mW       137.6 mW       acu-func
setup slack, worst          20.0 ps        20.0 ps        acu-func
hold slack, worst           8.2 ps         8.2 ps         acu-func
mutants, all modules        27 of 30       27 of 30       acu-func
mutants, control logic      18 of 20       18 of 20       acu-func
drop, shift, VDD            0.23629%       0.23629%       acu-shift-ir
drop, shift, VSS            0.24929%       0.24929%       acu-shift-ir
power, shift                19.09 mW       19.09 mW       acu-shift-ir
=========================== ============== ============== ==================

The project's own checks on the same layout and RTL (run at f6376c1, which
changes only the CI target of the Makefile) pass: the scan shift
simulation through all 48 chains (51 items), the four-state reset simulation
(18 items) and the targets (9 items: clk_sm skew 71.0 ps at SS, shift groups
62.1, 57.8 and 67.3 ps, hold buffers 8.39% of cell area, SLVT 3.6%,
utilization 52.8%, 48 chains of 490 to 491 flops).

What was not run: the whole run of the shift variant at this commit. Its
other checks read the same files as the functional variant's, and two whole
runs side by side do not fit in the machine's memory.

The CI's two parts now run side by side (f6376c1). A local run of
``.ci/run`` at 0cd9c1c passed in 15 minutes, beside this whole run's timing
audits; the last serial CI run took 1,383 s.
