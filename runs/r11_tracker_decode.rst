R11: the tracker's decode function made automatic
=================================================

The whole runs on R10 passed, but two notes of their mutant check pointed at
the RTL rather than at the bench (r10_signoff_func_rerun.txt):

::

  note: survivors were not tried for equivalence: yosys-abc exited with -6: ...
        Assertion `!Abc_ObjIsNet(pObj) || !Abc_ObjFaninNum(pO...
  note: survivors were not tried for differences that no output uses: the
        design has a loop, or a net with two drivers

Cause
-----

We read the RTL as the mutant check reads it (its own Yosys script from
``build/signoff/acu-func/mutants``) and looked for bits with more than one
driver. There were nine: ``trk_retire_valid[7]``, the six bits of bank 7's
retire warp and the two of its group. Each was driven by the bank slice's
retire register and by a second register named ``u_tracker.decode.valid``
(``.warp``, ``.group``). The tracker's ``decode`` function was declared
without ``automatic``, so its inputs were static variables shared by every
call. The retire decode calls it from a combinational block (last for bank 7)
and the event stage calls it from the clocked block, where the variables
hold their value in reset. Read strictly, that is one set of variables
written by two processes, and a register for them. Simulation and synthesis
gave the intended logic, but the RTL as read had two drivers on those nets,
which made the BLIF reader of the survivor proof fail.

Fix
---

``function automatic [17:0] decode`` (44689c0). The same read of the RTL
then has no bit with two drivers and six cells fewer. Synthesis gives a
netlist byte-identical to R10's, so no layout stage runs again and the
layout, timing, power and drop results of R10 stand as they were. The
equivalence proof of the placed netlist against the new RTL passes
(``make equiv``, 40 s).

Results
-------

``signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants,
gatesim,size,equiv,rtl,structure,crossings`` on the new RTL
(r11_signoff_rtl_checks.txt) passes all eleven checks. The survivor proofs
now run: survivors 91 and 94 stay undecided within the proof's time, and 8,
9 and 13 are not set aside, since their change reaches more than the
macros' idle pins.

The mutant draw follows the RTL as read, and the control-logic draw lost
its old mutant 107, whose place was named after ``u_tracker.decode.group``.
In its place came a new survivor, 109: bank 2's ``head_full`` stuck at 0, so
a whole row waiting at the head is handled as a partial one.

======================== ========== ========== ======================
Figure                   R10        R11a       Run
======================== ========== ========== ======================
mutants, all modules     27 of 30   27 of 30   acu-func, acu-fn
mutants, control logic   18 of 20   17 of 20   acu-func, acu-fn
RTL bits, two drivers    9          0          the mutant check's read
RTL compare points on    84         84         acu-func, acu-fn
random cycles
======================== ========== ========== ======================

The RTL comparison still rests on 20,000 random cycles for 84 compare
points (tracker group counts), so that note had another cause.

The new survivor is a real change at the ports: the bank reserves two cycles
for a whole row that the LSU keeps out, where the specification gives one.
The bench did not count reserved cycles, which its list of unchecked items
said. ``dr_progress`` gained a last phase (c952a43) that sends, in each bank,
a whole row and then a partial row while the LSU offers a write in every
cycle, and counts the cycles in which ``lsu_ready`` is low outside reset and
outside the cycle after a write. Every bank reserves one cycle for the whole
row and two consecutive ones for the partial row. On copies of the RTL, the
phase fails with ``head_full`` held at 0 and with the whole-row term taken
out of the reservation (two cycles on every bank), and with no second
reserved cycle (the partial row never retires).

``signoff run signoff/acu.toml --only lock,design,bench,coverage,mutants,
gatesim`` at c952a43 passes (r11_signoff_bench.txt). Mutant 109 is caught by
``dr_progress``, and the survivors are the five of R10.

======================== ========== ========== ==========
Figure                   R10        R11a       R11b
======================== ========== ========== ==========
mutants, all modules     27 of 30   27 of 30   27 of 30
mutants, control logic   18 of 20   17 of 20   18 of 20
twelve runs, Verilator   14.7 s     -          14.3 s
twelve runs, four-state  24.8 s     -          25.1 s
======================== ========== ========== ==========

R11a is the new RTL with R10's bench (acu-fn), R11b the new RTL with the
new phase (acu-r11, ``make bench``, ``make bench-four-state``).

Not run at this commit: the layout, timing, power and drop checks, whose
inputs (the netlist, the layout and the constraints) are unchanged from
R10, and a whole sign-off run in either variant. The whole runs of R10 were
made on the RTL and bench of 251cf87.
