R08: the repair stage on sign-off's parasitics
==============================================

``make final`` at commit 6a8a78c on R07's routed database (the stages up to
routing are unchanged and were not run again), eight threads.

Cause
-----

R07 missed the clk_sm skew target by 2 ps, although the placer's own
report put the routed tree at 33 ps. Two things were wrong. The placer's
extraction reaches its timer only through a SPEF file, so the repair stage
had aligned the memory clocks and the clk_fab chain on placement estimates.
And our targets check extracted with the technology LEF's resistance
(``-lef_res``), which has no resistance in the cuts, whereas sign-off takes
the wires from the kit's rules and gives each cut the resistance of the
platform's RC file.

A first try (R08a) read the placer's extraction back into its timer before
the alignment. That moved all sixteen memory buffers up the tree and made
things worse on the targets check as it then stood:

==================================== ============= =============
clk_sm at SS                         R07           R08a
==================================== ============= =============
check with ``-lef_res``              82.1 ps       95.7 ps
                                     (439 to 521)  (439 to 535)
check as sign-off extracts           not measured  71.3 ps
                                                   (514 to 585)
==================================== ============= =============

The placer's extraction and the open extractor differ by up to 60 ps on
the clock tree (clk_sm median 537 ps against 472, and the clk_fab flops
5 ps after their group against 30 ps after), so the alignment has to work
on the open extractor's file.

Fix
---

flow/extract.tcl now extracts the routed DEF with the open extractor, as
sign-off does, and the repair stage reads that file before it aligns the
clocks. flow/clock_align.tcl compares every branch of the clk_sm tree (the
clock gates, the leaf buffers outside them and the sixteen memory buffers,
499 in all) with the median register. A branch more than 30 ps late moves
up one level where the level's delay is worth it, and one more than 30 ps
early gets a delay buffer. On R07's routing the median was 536.8 ps, two
memory buffers moved up, and no branch was early. The targets check and
the hand-off models read the same extraction.

Results
-------

The router left no marker after routing the changed nets and the 2,273 new
hold buffers again (152, 20, 4 and 0 over the rounds). On the placer's
extraction every scene met:

=========== ========= ========= ========= =========
Scene       Setup WNS Setup TNS Hold WNS  Hold TNS
=========== ========= ========= ========= =========
func SS     +21.8     0.0       +22.1     0.0
func FF     +222.7    0.0       +8.1      0.0
shift SS    +243.4    0.0       +22.1     0.0
shift FF    +654.6    0.0       +8.1      0.0
capture SS  +4637.3   0.0       +22.1     0.0
capture FF  +4717.3   0.0       +8.1      0.0
=========== ========= ========= ========= =========

``make check-targets``, extracted as sign-off extracts:

============== ============ ==================================================
Target         Limit        R08
============== ============ ==================================================
skew clk_sm    80 ps        71.4 ps at SS (513.7 to 585.1), 50.3 ps at FF
skew tclk0     80 ps        61.6 ps
skew tclk1     80 ps        58.0 ps, clk_fab flops 6 ps after the group
skew tclk2     80 ps        67.7 ps
utilization    53%          52.8%
SLVT share     35%          3.6%
hold buffers   10% of area  8.39% (22,261 buffers, 1,551 of 18,496 um2)
chains         48, 5%       48 of 490 to 491 flops, map matches the layout
============== ============ ==================================================

Every target of the check passes. The alignment itself changed little:
R08a, aligned on the wrong parasitics, reads 71.3 ps on the same check.
The latest registers (585 ps in R08a) hang on two leaf buffers of group
1's tree that clock bank 2's slice, 18 ps past the late limit, where a
level up would take off more than twice that, so the stage leaves them.

Sign-off
--------

``signoff run signoff/acu.toml -j 6 --record`` judged R08 (excerpt in
r08_signoff_func.txt). Twenty checks passed, among them slack (69 of 69
items in every mode at SS and FF), equivalence, gate-level simulation,
crossings, placement, grid, power, DRC and LVS. The electrical check failed
on slew in every mode at SS:

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst rebuffer4401/A 0.5013 ns (at most 0.32)
   fail pending/port_buffers: nothing fails under the pending row acu:electrical:port_buffers

The test clocks' port buffers, added after R05, pass, so that pending row
is gone. The 24 pins lie on three nets of the scan_en buffer tree, driven
by INVx1 repair inverters over about 100 um. scan_en is under case analysis
in every mode, so no repair after placement looked at those slews, and the
placer's timer reads no miss there even on sign-off's parasitics. R09
mends it.

The run was stopped after 2 h 20 min. Its timing audits (the checks clocks,
sdc, constrained and exceptions) search paths from each of the 3,622 port
bits alone, about two seconds each at this size, so each mode's audit needs
close to three hours, and they had run for 45 minutes. The functional IR
drop and the routing check had not reported either. The shift variant's
power and drop ran on their own (r08_signoff_shift.txt): 21.5 mW, and 0.62%
(VSS) and 0.32% (VDD) of drop against 2.4%.
