ACU plan
========

The ACU is the asynchronous global-to-shared copy unit of one SM, built
together with the SM's 64 KB of shared memory in ASAP7 at 1.0 GHz. A warp
hands it a copy of up to 32 lanes. The unit groups the lanes by 128-byte line,
sends one L1 request per group, keeps the lane records in a pending table
while the request is out, and writes each returned chunk, zero-filled past
its source size, into eight shared-memory banks. The LSU uses the same banks
through its own port and always wins. A commit-group tracker counts what each
warp has outstanding and releases waits in order. The port-level behaviour is
in doc/interface.rst; this page explains how the block is built and derives
its main sizes.

Why 1.0 GHz
-----------

The L2 delivers 6.1 TB/s to 96 SMs, which is one 64-byte beat per SM per
cycle at 1.0 GHz (6.1e12 / 96 / 64 = 0.99e9). The return path therefore takes
one beat every cycle, and every stage behind it (extraction, bank writes,
tracker) is sized for that rate.

Units
-----

============== ======= ========================================================
Unit           Clock   Job
============== ======= ========================================================
intake         clk_sm  input registers, two 32-lane warp buffers, command
                       slot, group stamping and tokens, open-group pointers
coalescer      clk_sm  leader line, 32-lane match, one request a cycle, tag
                       free list, request limit
pending table  clk_sm  four fakeregfile_128x64, one 256-bit row a tag at 8
                       lanes, half a row at 4
return unit    clk_sm  skid buffer, in-flight halves per tag, extraction,
                       zero fill, same-row merge, per-bank copy-write queues
bank slice x8  clk_sm  one fakeram7_256x256 each, LSU first, merge register,
                       re-read, progress rule
LSU port       clk_sm  notch-edge input and output registers, ready registers
tracker        clk_sm  48 x 4 group counters, eight completions a cycle,
                       in-order retirement, release vector
AHB slave      clk_fab registers, count snapshots, crossings to clk_sm
============== ======= ========================================================

A copy of 32 lanes of 16 bytes, coalesced, is four lines: four requests of
eight lanes (eight of four lanes) and eight returned beats. It enters in four
cycles and leaves in eight, so the intake is never the limit. Two warp
buffers let one fill while the other is coalesced.

Lane record
~~~~~~~~~~~

Each lane of a request is kept as a 32-bit record in the pending table.

====== ========================================================================
Bits   Field
====== ========================================================================
31     valid
30:26  word offset of the chunk in the 128-byte line (global address [6:2])
25:21  source size, 0 to 16 bytes
20:19  size code
18:5   shared address [15:2]
4:0    spare; lanes 0 and 1 carry the request's warp (6 bits) and group (2)
====== ========================================================================

At 8 lanes a request fills a 256-bit row and there are 128 tags. At 4 lanes a
row holds two requests, written through the regfiles' write enables, and there
are 256 tags, so the bytes in flight stay the same. ``LANES_PER_REQ`` is set
at the first synthesis to the value whose cell count lies nearer 52,000
(runs/).

Group accounting
~~~~~~~~~~~~~~~~

The tracker counts charges, not lanes. A group is charged one token when a
copy's beat 0 is accepted, one for each request at issue, and one for each row
write that a returned beat queues. The token is removed when the copy's last
request issues (at once for a copy with no valid lane), the request's charge
when its last beat has been queued, and a row write's charge when a bank slice
performs it. A group whose count is zero is complete once every older group of
the warp is, so groups retire in order, and a wait of N releases when at most N
committed groups remain.

The counters are 9 bits: a group holds at most one charge for each of the
256 tags, two copy tokens, and the row writes waiting at the banks (eight row
registers in the return unit and the slices' two-row queues, 24 rows) or in
the return unit's stages, fewer than 64 in all, so under 512.

Completion events from the eight slices are registered, the counters update in
one cycle with every delta of that cycle, and the release is judged from the
updated counts and registered, so a release comes at most four cycles after
the write that allows it.

Return unit and banks
~~~~~~~~~~~~~~~~~~~~~

A returned beat is checked against the in-flight halves of its tag in the
cycle after it is accepted, the pending-table row is read, the next stage
extracts, zero-fills and places each lane's chunk in its 32-byte row, and the
stage after that merges each bank's row. Every signal between the return unit
and a slice runs from a flop to a flop, because banks 6 and 7 are about
250 um away: a slice grants a row a cycle ahead from its own registers, the
return unit sends a row to a bank only in a granted cycle, and the slice keeps
up to two rows, so that a bank still takes one whole row every cycle.

Memories
--------

=============== ================== ============= =================================
Instance        Macro              Size (um)     Use
=============== ================== ============= =================================
pending 0..3    fakeregfile_128x64 8.36 x 33.60  64 bits of each 256-bit row
bank 0..7       fakeram7_256x256   33.25 x 84.00 256 rows of 32 bytes
=============== ================== ============= =================================

Shared address bits [7:5] select the bank, [15:8] the row and [4:0] the byte,
so consecutive 32-byte rows rotate over the banks. The bank macro has no write
mask, so every LSU write and every partial copy write is a read-merge-write.
The merge is combinational from ``rd_out`` to ``wd_in`` inside the slice: the
macro's 0.22 ns clock-to-output, with the 10% derate for its typical-only
view, leaves about 0.6 ns for the byte multiplexer and the wire. Both macros
have only a typical Liberty view, so every figure that rests on their timing
or power is an estimate. The kit's regfile model has the wrong ports and its
RAM model ORs writes into the array, so the project has its own models
(model/macros/).

LSU read in five stages
~~~~~~~~~~~~~~~~~~~~~~~

The LSU read latency is five cycles for every bank, the far banks 6 and 7
included (about 250 um of route each way).

===== ============================= ==========================================
Stage Register                      Budget of the path into it (ps, at SS)
===== ============================= ==========================================
1     notch-edge input register     400 outside delay, about 500 left for the
                                    input buffer and ready logic
2     bank-side register, channel   clock-to-output, 250 um of repeated wire
                                    (about 200), address decode
3     SRAM                          setup of the macro
4     read register, channel        220 x 1.1 clock-to-output, half select
5     notch-edge output register    250 um of repeated wire, then 400 outside
===== ============================= ==========================================

Clocks, resets and modes
------------------------

=============== ========== ============================ ==========================
Clock           Period     Edge of the die              Use
=============== ========== ============================ ==========================
clk_sm          1.0 ns     bottom, near the middle      everything but the AHB
clk_fab         2.0 ns     left                         AHB slave; asynchronous
tclk0..tclk2    10 ns      left                         shift, rising at 0,
                                                        3.333 and 6.667 ns
=============== ========== ============================ ==========================

Each reset synchronizer asserts its domain's reset asynchronously through the
kit's asynchronous-reset flop and releases it on the second clock edge after
the reset input rises. It is left out of scan and bypassed in test mode, so
the tester drives the reset directly. Every other flop but the banks' test
hold (below) has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. The domain's reset also opens every clock
gate, so gated flops are reset too.

Crossings between clk_fab and clk_sm are two-flop synchronizers on single
bits. Settings and counts cross as data held still under a request and
acknowledge that loop continuously, so either side reloads the other after
its reset without any software action.

In shift mode each flop runs on the test clock of its chain group, so the
tester's supply sees a third of the flops switch on each edge. In capture all
groups run on tclk0. The group clock multiplexers sit at the clock roots. They
are inserted by the scan step after the first placement, not in the RTL, and
are transparent in functional mode for equivalence. The chip's test controller
stops all three phases low while ``scan_en`` changes, so the multiplexers
never switch a running clock.

The SRAMs are deselected while ``test_mode`` is 1. When test mode ends, the
LSU write stages, which have no reset so that a write accepted before a reset
is still performed, and the copy queues hold scan data. They would write bank
rows at the first clk_sm edges, and they go on writing through a reset. So
each bank wrapper has two test-hold flops, both forced by ``test_mode``.
``reset_seen`` is cleared by ``test_mode`` and set at a clk_sm edge with the
domain's reset asserted. ``test_hold`` is set by ``test_mode`` and cleared at
the first clk_sm edge with ``reset_seen`` set and the reset released, and the
bank is deselected while it is set. A reset in test mode, which the tester
drives freely, does not count, and by the end of a reset seen after test mode
the write stages and the copy queue are empty. Both are DFFASRHQNx1 like the
reset synchronizers' flops and stay out of scan.

Timing budgets
--------------

Functional port budgets, counted from the mean clock arrival at the port
registers, with a minimum delay of zero:

======== ================== ======= ======== ====================================
Prefix   Edge               Clock   In / out Note
======== ================== ======= ======== ====================================
cp\_     notch, vertical    clk_sm  400/400  ``cp_ready`` registered
lsu\_    notch, horizontal  clk_sm  400/400  ``lsu_ready`` registered
l1\_     bottom             clk_sm  500/500  ``l1_ret_ready`` registered
rel\_    left               clk_sm  -/550    registered
ahb\_    left               clk_fab 900/900
======== ================== ======= ======== ====================================

Setup uncertainty is 30 ps on clk_sm, 60 ps on clk_fab and 200 ps on the test
clocks, hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the
two macros. Every input is driven by a BUFx4 and every output loaded with
10 fF.

In shift and capture the tester drives and samples every port against a test
clock, and we give each port 2 ns of outside delay each way, a fifth of the
10 ns period: ``scan_in`` and ``scan_out`` of chain group g against
``tclk<g>`` in shift and against ``tclk0`` in capture, and every functional
port against ``tclk0``. In functional mode the idle chain ends have 500 ps
against clk_sm, timed for hold (see Scan).

Floorplan
---------

The outline is an L in a square box of side S. The notch at top right is S/2
wide and 0.4 S tall and holds the LSU address unit, so the L has 0.8 S2 of
area. The cells are estimated at 10,000 um2 and the macros take 23,470 um2,
so 53% starting utilization needs (10,000 + 23,470) / 0.53 = 63,150 um2 and
S = sqrt(63,150 / 0.8), about 280 um. The bottom arm is then 280 x 168 um and
the left arm 140 x 112 um. S is recomputed from each synthesis and fixed at
RTL freeze; R02 (runs/) gives 13,470 um2 of cells and S = 299.7 um.

Two banks cannot stack in the bottom arm (2 x 84 um is its whole height), and
eight in one row need about 350 um. So the banks go in pairs that face a
shared channel of about 19 um, each pair 85.5 um wide, with both pin edges
toward the channel, where the slice logic sits.

* Bottom arm, middle band (y 54 to 140): banks 0 to 5 in three pairs from
  x = 20 to 277.
* Bottom arm, upper strip (y 140 to 168): LSU port registers under the notch
  edge, the coalescer under the left arm.
* Bottom arm, lower strip (y 0 to 54): L1 interface on the bottom pins, the
  return unit, the four regfiles in two facing pairs, the copy-write queues.
* Left arm: banks 6 and 7 at the top left, the tracker below them near the
  ``rel_`` pins, and the intake against the ``cp_`` pins.
* The corridor at x = 0 to 20 carries the request, row and return-write buses
  between the strips. Signals may cross the banks on M5 to M7, since the
  macros block M1 to M4 only.

Macros have a 1 um halo and sit on whole rows of 0.27 um. The second pair
of regfiles starts at x = 147 um, so that no M5 strap pair lies over a pin
edge: at x = 150 one did, and its vias to the macro's M4 supply pins left
the router 390 spacing markers at the signal pins beside them (R05).

Pins
~~~~

The LSU edge carries about 2,290 pins on S/2, about 140 um, or 61 nm a pin.
M5 (48 nm pitch) has 2,900 tracks there and M7 (64 nm) 2,190, so the pins
alternate between the two layers and each uses under half its tracks. The
copy issue edge carries about 590 pins on 0.4 S, 112 um, one every 190 nm on
M4 and M6. The bottom edge carries the 576 ``l1_`` pins and ``clk_sm``; the
left edge the release, AHB, clock, reset and test pins. The pin order of both
notch edges is a hand-off file written by the flow. The router takes the
notch for an obstruction, and a pin that touches it breaks the end-of-line
spacing (5,740 markers in the first routing, R05), so the pins of both notch
edges stand 0.1 um back from them.

Power grid
----------

Signals use M1 to M7; M8 and M9 carry only VDD and VSS. Each rail has bumps on
a 50 um grid over the whole L, the VSS grid offset by 25 um in x and y, and
each bump is taken as a 20 um pad. The grid is M1 and M2 rails, M5 and M6
straps over cells and macros (M5 crosses the macros' M4 supply pins), M7
straps, and M8 and M9 straps, three under every bump and one more to each
side of it. VSS has three more M8 straps along the bottom edge, since its
first bump row lies 50 um up and the lower strip holds the four regfiles.
The sign-off feed points are nine points on the three M9 straps under each
pad.

The static drop limit is 3% of 0.7 V at 1.25 times each workload, so 2.4% at
the workload itself.

============ =============================================== ===============
Workload     Activity                                        Estimate
============ =============================================== ===============
functional   LSU reading six banks every cycle, copies       76 mW of macros
             landing at the full rate on the other two       (8 x 8 + 4 x 3)
                                                             and about 50 mW
                                                             of logic
shift        every flop toggling on half its edges at        about 5 mW of
             100 MHz, macros deselected at 0.2 mW each       flops and 2.4 mW
                                                             of macros
============ =============================================== ===============

The functional workload is about 2 W/mm2 over the core and is expected to set
the drop; the shift drop concentrates over the flop-dense intake and tracker.
Both are judged by the sign-off command.

Scan
----

The synthesized netlist has 23,534 flops (R03), so 48 chains, 16 to a group,
hold 490 or 491 flops each and a shift takes 491 test clocks (4.9 us). The
scan step runs in three parts:

* After the floorplan every DFFHQN becomes an SDFHx1 of the same threshold
  voltage, its SI on a tie until stitching. The reset synchronizers' eight
  asynchronous-reset flops and the banks' 16 test-hold flops have no scan twin
  and stay out of the chains.
* After the first global placement each clock-gate domain (a gate and all its
  registers) and each ungated register is placed along the L by its mean
  location: down the left arm from its top, then along the bottom arm from its
  left end. The domains are cut into three groups of equal flop count, and
  single flops next to each cut even the groups out exactly (7,845, 7,844 and
  7,845). The 239 clk_fab flops all join the group that holds most of them
  (group 1).
* Each group is cut along the L into 16 chains of equal length. A chain runs
  to and fro across the L in strips of 5.4 um, so that most hops are a few
  microns. It ends at the side nearer the scan pins, and never on a
  synchronizer's first stage. The clk_fab flops close the chain that runs
  nearest to them, behind a DLLx1 lockup latch that the last clk_sm flop's
  clock opens while low.

SDFHx1 has only QN, so each hop inverts. The map of every chain, its group and
its elements in order (``scan_chains.csv``) is a hand-off file.

Each group has a clock multiplexer for each functional clock that it holds,
four in all, built from AO22 cells beside the test clock pins on the left
edge. ``test_mode`` selects the functional clock or the group's test clock,
and for groups 1 and 2 a first AO22 selects ``tclk<g>`` with ``scan_en`` high
and ``tclk0`` with it low. The multiplexers are dont_touch, and only clk_sm,
which the tree buffers, comes from afar (its pin is at the bottom).

With ``scan_en`` low every scan flop takes D, so in functional mode the chain
ends carry no function: ``scan_in`` reaches only SI pins, and ``scan_out`` is
read by the tester in shift alone. Their functional budget (500 ps) is kept
for hold, and setup from ``scan_in`` and to ``scan_out`` is a false path in
that mode. Hops inside a chain are timed in every mode.

Clock trees
-----------

The trees are built once, in functional mode, from clk_sm and clk_fab through
the group multiplexers, so the three clk_sm group trees are balanced as one
clock. The skew of clk_sm and the skew of each shift group then come from the
same tree, which is built to 50 ps (the builder keeps the rest of the 80 ps
for legalizing and routing). The memories' clock pins leave the roots while
the tree is built. Each is then driven by a buffer of its own, fed from the
net ahead of the nearest leaf buffer of its group, so a memory is clocked
with the registers around it rather than on a macro tree of its own.

The clk_fab tree is about 230 ps deep against about 600 ps for clk_sm. In
shift both hang from the group's test clock, so buffers on the test input of
the clk_fab multiplexer bring the clk_fab flops to the mean arrival of their
group's clk_sm flops (DR-8). They add nothing to clk_fab in functional mode.
On the routed layout the repair stage moves late memory clock buffers up
the tree and turns the delay buffers to faster threshold voltages where the
clk_fab flops come late, both on extracted wires. Sign-off's timer reads the
routed tree about 50 ps wider than the placer does (R06), so the skew
targets are still open.
``scan_en`` reaches every flop through a buffer tree made by the repair step.

Every input port holds its budget from the mean clock arrival at its
registers with a minimum delay of zero. With 5% OCV on a latency of 350 to
600 ps and the tree's skew, an input register needs about 50 to 90 ps of hold
delay, so the repair step puts hold buffers (HB1xp67 to HB3xp67, freed for
this step alone) on most of the 3,400 functional inputs. They stay within the
10% of cell area that the specification allows.
