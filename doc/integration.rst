Integration notes
=================

The ACU is one flat hard block with an L-shaped outline. This page lists what
the chip needs to know to place, feed, clock and test it. The port behaviour
is in doc/interface.rst and the sizes are derived in doc/plan.rst.

Outline and pins
----------------

The die is a square of side S less a notch at the top right, S/2 wide and
0.4 S tall, where the SM's load-store address unit sits. S is computed by the
floorplan from the synthesized area at 53% starting utilization, on a step of
2.7 um so that both notch edges fall on whole rows and sites, and is fixed at
RTL freeze (runs/index.rst gives the current value).

================== ==================================== =========== ===========
Edge               Pins                                 Layers      Order
================== ==================================== =========== ===========
notch, horizontal  ``lsu_`` slots 0 to 7 in bank order  M5, M7      from the
                   (valid, write, half, row, ready,                 inner corner
                   rvalid, wmask, wdata, rdata each)
notch, vertical    ``cp_`` control, then lanes 0 to 7   M4, M6      from the
                                                                    inner corner
bottom             ``l1_req_``, ``l1_ret_``, with       M5, M7
                   ``clk_sm`` at x = S/2
left               ``scan_in``/``scan_out``, ``rel_``,  M4, M6
                   ``ahb_``, ``clk_fab``, resets, test
                   clocks, ``test_mode``, ``scan_en``
================== ==================================== =========== ===========

Pins alternate between the two layers of their edge. The pin order of both
notch edges is a hand-off file written by the floorplan stage
(``handoff/notch_pins.csv``: edge, order, pin, layer, x and y of the pin
centre in um).

Power
-----

VDD and VSS are fed from bumps on a 50 um grid over the whole L, the VSS
grid offset by 25 um in x and y. Each bump is a 20 um pad, and a bump is used
when its whole pad lies inside the L. The block's supply pins are its M9
straps under each pad. The floorplan writes ``handoff/bumps.csv`` (rail and
pad centre), and the grid stage writes ``handoff/feed_points.csv`` (rail,
layer and nine points on the three straps under each pad). The static drop limit of the block is 2.4% of 0.7 V at
the workload, which is 3% at 1.25 times it; the chip's own drop above the
bumps comes on top of that and must be budgeted separately.

Clocks and resets
-----------------

``clk_sm`` and ``clk_fab`` are asynchronous to each other. Every crossing
inside the block goes through a two-flop synchronizer or a word held under
one. ``sm_rst_n`` and ``fab_rst_n`` may assert at any time and are
synchronized inside. ``STATUS`` bit 16 shows a clk_sm reset when ``sm_rst_n``
is low for at least two clk_fab cycles. The L1 must take the same
``sm_rst_n`` as the ACU, since an SM reset drops the requests outstanding on
both sides.

Port budgets count from the mean clock arrival at the block's port registers:

======== ======= ========== ============
Prefix   Clock   Input      Output
======== ======= ========== ============
cp\_     clk_sm  400 ps     400 ps
lsu\_    clk_sm  400 ps     400 ps
l1\_     clk_sm  500 ps     500 ps
rel\_    clk_sm             550 ps
ahb\_    clk_fab 900 ps     900 ps
======== ======= ========== ============

Test
----

The 48 scan chains come out on ``scan_in[47:0]`` and ``scan_out[47:0]``.
Chains 16g to 16g+15 belong to chain group g and shift on ``tclk<g>``. The
chip's test controller delivers ``tclk0`` to ``tclk2`` as one 100 MHz clock
in three phases 3.333 ns apart, so only a third of the flops switch on any
edge in shift. In capture every group runs on ``tclk0``.

The test controller must stop all three test clocks low while ``scan_en``
changes, and change ``test_mode`` only with every clock stopped: the group
clock multiplexers at the clock roots then never switch a running clock.
``test_mode`` deselects the SRAMs. The banks stay deselected until the end
of the first clk_sm domain reset in progress when ``test_mode`` falls or begun
after it, so the resets may be applied before or after ``test_mode`` falls,
with the clocks running or not. Both resets must be applied before functional
use. In shift and capture every port has a 2 ns budget against its test clock
(``tclk0`` for the functional ports).

The chain-group map (``handoff/scan_chains.csv``) gives each chain's
elements in order from its scan input: chain, group, position, instance,
cell and functional clock (``lockup`` for the latch). Every flop is an
SDFHx1-class flop whose only output is QN, so each hop inverts: a chain of n
flops returns its input inverted when n is odd. Chain 16, in group 1, holds
the 239 clk_fab flops at its end behind a lockup latch that opens while its
clock is low. The eight reset-synchronizer flops and the banks' 16 test-hold
flops are in no chain, and the test controller drives each domain's reset
directly in test mode.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` (doc/flow.rst lists
them). The timing models cover the functional mode and carry the 5% OCV
derates of the constraints. The abstract is the square of side S with the
notch obstructed on every layer, because LEF has no L-shaped outline, so the
top must cut the notch out before it places the LSU address unit there. The
pins of both notch edges stand 0.1 um back from the notch.
