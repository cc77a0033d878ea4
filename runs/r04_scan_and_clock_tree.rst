R04: scan chains, clock trees and repair in every mode
======================================================

Commit 428cde5, ``make cts``, eight threads. This was the first run of the
scan step and of the clock-tree stage on the full design. Figures are on
wires estimated from the placement with the platform's extraction rules.

Scan
----

The scan step put the 23,534 flops into three groups of 7,845, 7,844 and
7,845 and 48 chains of 490 or 491 (0.2% apart), with the 239 clk_fab flops
behind one lockup latch in chain 16 (group 1). The equivalence proof of the
stitched placed netlist, with ``scan_en`` and ``test_mode`` low, passed in
46 s (23,727 of 23,728 registers paired; the lockup latch has no partner in
the RTL).

The first stitch cut each group's flops in one serpentine over the whole
group, and whole clock-gate domains, such as the return unit's 522-flop
head register, reach across the bottom arm. Hops then jumped between
distant flops of the same group, and the chain ends lay up to 280 um from
the scan pins::

  scan_out[34] (output)                 470.0  644.0 -174.0 (VIOLATED)
  u_return.head_data[356]$_DFF_P_/SI    909.6 1015.4 -105.9 (VIOLATED)

Cutting each group along the L first, then running each chain to and fro in
its own stretch, left 157 of 23,487 hops over 50 um (the longest 181 um, at
the corner of the L). The chain ends still span the die, and in functional
mode they carry nothing, so setup from ``scan_in`` and to ``scan_out`` became
a false path in that mode (doc/plan.rst, Scan).

Clock trees
-----------

============================= ============================================
clk_sm, from its pin through   2,277 buffers, latency 630 to 663 ps, skew
the three group multiplexers   33 ps by the builder (127 ps by the timer
                               with the 5% derates), largest register slew
                               39 ps
clk_fab                        36 buffers, latency 220 ps, skew 1.3 ps
clk_fab against its shift      254 ps early; 11 BUFx2 on the multiplexer's
group (tclk1, SS)              test input left 3.3 ps
============================= ============================================

Hold
----

The first try of the stage failed. With the scenes defined after the
constraints, the port budgets found no registers of the test clocks and
counted from the clock pin, so every test-mode input missed hold by its
registers' whole latency (12,705 endpoints, up to -449 ps), and hold repair
stopped at its buffer cap (RSZ-0060). Defining the scenes first cured that.
A memory clock pin hung straight on a leaf net was 200 ps late against the
flops that feed it (``wd_in`` hold -158 ps at FF); a buffer of its own fed
ahead of the leaf brought it in line.

What remains is real: every input port holds from its registers' mean
arrival with no minimum delay, so with 5% OCV on 350 to 600 ps of latency
and the tree's skew each input register needs 50 to 90 ps. Hold repair,
with the kit's HB cells freed, added 17,212 hold buffers for 3.0% more area.

Result
------

=========== ========= ========= ========= =========
Scene       Setup WNS Setup TNS Hold WNS  Hold TNS
=========== ========= ========= ========= =========
func SS     +0.2      0.0       +10.4     0.0
func FF     +201.4    0.0       +5.5      0.0
shift SS    +155.4    0.0       +20.1     0.0
shift FF    +588.2    0.0       +5.5      0.0
capture SS  +4602.7   0.0       +20.1     0.0
capture FF  +4681.4   0.0       +5.5      0.0
=========== ========= ========= ========= =========

(ps and ns, from cts/reports/scenes.txt). 124,531 cells, 18,252 um2 of cell
area, 59.5% of the core with taps and macros, SLVT 2.3% of cells. Skew is
measured by the project's own script on the routed design (R05).
