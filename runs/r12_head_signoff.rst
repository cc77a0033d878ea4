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
acu-func     ``signoff run signoff/acu.toml -j 12 --record``  from 22:00     (running)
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

When this record was written, the whole functional run had passed 22
checks in its first 70 minutes (lock, size, design, structure, placement,
bench, coverage, equivalence, gate-level simulation, RTL comparison, grid,
mutants, LVS, crossings, DRC, macros, power, parasitics, electrical, slack,
corners and static drop), with the same five mutant survivors as R11 (8, 9,
13, 91 and 94). Routing and the timing audits (clocks, sdc, constrained and
exceptions) were still running; in R10 they took about six and a half hours.

=========================== ============== ============== ==================
Figure                      R10            R12            Run
=========================== ============== ============== ==================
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
