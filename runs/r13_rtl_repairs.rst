R13: two RTL repairs, laid out again from synthesis
===================================================

Two defects of the RTL showed at the ports, each with a bench run that
failed before the repair and passes after it (22a060a, runs folded into
``lanes`` and ``shift_power`` at 6808ecf):

* A beat whose tag belonged to a request still waiting in the coalescer's
  L1 request queue was kept as that request's data. The return unit loaded
  a tag's outstanding halves from the issue pulse, one cycle after the
  request was formed, instead of from its acceptance on ``l1_req_*``. In
  the failing run warp 0 released at cycle 37 before its line came back,
  bytes 0x40 to 0x4f held the stray beat's data, and tag 2 was offered
  again at cycle 595 while its first request was outstanding.
* Ending test mode wrote a bank row. The LSU write stages have no reset, so
  that a write accepted before a reset is still performed, and after test
  mode they held whatever the test had left in them. The first clk_sm edges
  then wrote a row (bank 4 row 85 half 0 read 0x00 where 0xc0 was written).

The repairs load the halves from the registered acceptance, and add to each
bank wrapper a test-hold flop, set by ``test_mode`` and cleared at the first
edge after the clk_sm reset ends, which keeps the macro deselected until
then. Both change the netlist, so the layout was built again from synthesis
with every stage of the flow (``make final gds``), the repair on the routed
database and the grid stage included. No earlier ECO script or patch is left
unused by the new layout.

Clock skew
----------

The first rebuild (flow of 22a060a) missed the 80 ps skew target in clk_sm
and in chain group 2:

::

  FAIL skew clk_sm: 83.8 ps at the slow corner (491.2 to 575.0, mean 518.4)
  FAIL skew tclk2: 83.8 ps at the slow corner (433.6 to 517.3, mean 458.8)

Both late ends were one pin, a clock pin of regfile 3 (575 ps against 555 ps
for the next sink). Its clock buffer hung from a leaf buffer 91 um away, at
x = 234 um, where the regions of groups 1 and 2 meet, and the alignment stage
could not move it up the tree without overshooting the early limit. The
alignment stage now gives such a memory buffer the nearest tree net above the
clock gates that brings it inside the limits, with the wire delay scaled by
distance (142dc8f). It moved seven memory buffers to nearer tree nets, all
of group 1. The read clock of regfile 3 now comes from group 1's tree
and its write clock from group 2's. Both carry clk_sm in functional mode and
tclk0 in capture, and the regfile is deselected in shift, so nothing crosses
between them, but the crossings check now notes that it does not look inside
a regfile that takes two unrelated clocks.

================= ================= =================
Skew at SS        22a060a           142dc8f (R13)
================= ================= =================
clk_sm            83.8 ps (fail)    75.3 ps
tclk0             46.7 ps           46.7 ps
tclk1             59.9 ps           75.3 ps
tclk2             83.8 ps (fail)    55.1 ps
================= ================= =================

Results
-------

The runs below all use ``--only``, so none of them is a sign-off, and
r13-all had not finished when this record was written: its functional
drop (ir), its timing audits (read by the constrained, clocks and sdc
checks) and its routing and goals checks were still running, and the
exceptions check was left out of it. Every check that finished passed, the
power check included. The whole runs of both variants on
R13 have not been made.

============== ============================================== ============================
Run            Command (at 142dc8f unless named)              Result
============== ============================================== ============================
r13-rtl        ``--only lock,design,size,bench,coverage,      design failed on 14 bench
               mutants,equiv,rtl,gatesim -j 6`` at 22a060a    runs, at most 12 allowed;
                                                              the others passed
r13-quick      ``--only structure,crossings,slack,            all five passed, setup
               electrical,corners`` on the first              8.0 ps, hold 9.1 ps
               rebuild (22a060a)
r13-all        ``--only`` every check but exceptions,         see r13_signoff_func.txt
               ``-j 10``
r13-shift-ir   ``-D variant=shift --only power,ir -j 3``      both passed
own checks     ``make scan-shift four-state-reset             51, 18 and 9 items passed
               check-targets``
============== ============================================== ============================

The design check's limit of twelve bench runs made us fold the two new runs
into ``lanes`` and ``shift_power`` (6808ecf), after which r13-all's design,
bench, coverage and mutant checks passed on the folded bench. The mutant
draw follows the RTL, and one new survivor came with it: mutant 29 leaves
the local mark of tag 173 set after its pseudo-beat. A probe of the return
unit's local takes showed that the local sweep of ``warp_groups`` completes
its 256 local requests on tags 1 and 159 only, because the coalescer's free
list keeps its next tag ready in a register, so tag 173 is never completed
locally in any run. A stand-in for the mutant on tag 0 failed three runs.
The bench has no better test for it yet, and the weakness is listed in
doc/verification.rst.

======================== ================ ================ ==================
Figure                   R10 and R12      R13              Run
======================== ================ ================ ==================
cells after synthesis    88,353           88,945           flow, synthesis
flops                    23,542           23,561           flow, synthesis
setup slack, worst       20.0 ps          8.7 ps           r13-all, slack
hold slack, worst        8.2 ps           8.2 ps           r13-all, slack
skew, clk_sm at SS       71.0 ps          75.3 ps          own targets check
hold buffers             8.39%            7.43%            own targets check
SLVT share               3.6%             3.4%             own targets check
drop, func, VDD          1.4677%          not finished     r13-all, ir
drop, func, VSS          1.998%           not finished     r13-all, ir
power, shift             19.09 mW         18.99 mW         r13-shift-ir
drop, shift, VDD         0.23629%         0.23986%         r13-shift-ir
drop, shift, VSS         0.24929%         0.24729%         r13-shift-ir
mutants, all modules     27 of 30         26 of 30         r13-all, mutants
mutants, control logic   18 of 20         18 of 20         r13-all, mutants
======================== ================ ================ ==================

The worst slacks are read from the slack check's reports
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` of r13-all). The
setup margin fell from 20 ps to 8.7 ps with the new netlist.

What was not run
----------------

* The whole runs of both variants on R13. Only they give SIGNOFF PASS, and
  each takes about six hours.
* On R13, the functional static drop and the exceptions, constrained,
  clocks, sdc, routing and goals checks. They passed on R10 with the same
  constraints.
* A test that completes a local request on every tag (mutant 29).
* ``runs/signoff.csv`` keeps R10's figures, since only a whole run with
  ``--record`` writes it.
