Flow
====

The flow takes the RTL through synthesis, the floorplan, placement with scan,
the clock trees, routing, a repair stage on the routed database and the GDS
with the scripts in flow/, the constraints in sdc/ and the tool calls in
tools/, driven by the Makefile. Tool versions and which tool runs each step are in
tools/README.rst.


Running it
----------

::

  make                     synthesis, floorplan, placement and picture
  make synth               netlist in build/flow/synth/acu.v
  make floorplan           build/flow/floorplan/acu.odb and acu.def
  make place               scan swap, global and detailed placement,
                           build/flow/place/acu.odb and acu.def
  make picture             build/flow/place/acu.png
  make ci-flow             the above through placement, then the checks
                           that stop a landing (see below)
  make check-floorplan     floorplan and scan targets on the placed DEF
  make check-floorplan-faults, check-sdc-faults, check-layout-faults
                           the checks run on broken copies and must fail
  make cts                 clock trees and repair in every mode at SS and FF,
                           build/flow/cts/acu.odb and acu.def
  make route               global routing, repair, detailed routing on M2 to
                           M7, fill: build/flow/route/
  make eco                 the clocks aligned and the last repair on the
                           routed database: build/flow/eco/
  make final               the repaired layout and its chain-group map in
                           build/flow/final/
  make gds, make handoff   the GDS and the hand-off views (below)
  make signoff             all of the above, the sign-off command in both
                           workload variants, and the project's own checks

LANES_PER_REQ=8 on the make command line builds the 8-lane variant in
build/flow/lanes8/. Every run uses 8 threads and gives the same netlist and
DEF byte for byte. A stage is redone when the content of its inputs or
settings changes: it depends on a stamp in build/flow/stamps/ that is
rewritten only when the hash of those inputs changes.


Outline
-------

The outline is an L: a square of side S less a notch at the top right, S/2
wide and 0.4 S tall. The die is that polygon (the placer and OpenROAD both
take an L-shaped die), and the core is the same L inset by 1.08 um, four rows.
Rows, taps and the power grid exist only inside the L, so the notch needs no
blockages. Whether the router also keeps out of the notch has not been seen
yet, since routing is a later stage.

S is derived in flow/floorplan.tcl from the synthesized netlist. The core of
the L is

::

  A(S) = (S - 2m)(0.6 S - 2m) + (0.5 S - 2m)(0.4 S),   m = 1.08 um

and S is the smallest multiple of 2.7 um with (cells + macros) / A(S) at or
below 53%. The step of 2.7 um keeps both notch edges on whole rows (0.27 um)
and sites (0.054 um). S is never below 280.8 um, the least side that holds
the corridor and three bank pairs (20 + 3 x 85 + 2 halos + margin). For the
first estimate (10,000 um2 of cells and 23,470 um2 of macros) this gives
S = 286.2 um, a little above the 280 um of 0.8 S2 because the core margin
takes about 1,200 um2. The RTL as synthesized now gives S = 294.3 um (see
the results below). To freeze S at RTL freeze, set DIE_SIDE in the make
command or in flow/settings.mk.


Macros
------

Both memories have their pins on the west edge on M4. In each pair the left
macro is mirrored (MY), so both pin edges face the shared channel.

::

  banks 0 to 5     three pairs in the bottom arm, y = 54, from x = 20, each
                   pair 33.25 + 18.5 + 33.25 = 85 um, pairs 1 um apart, so
                   the row ends at x = 277
  banks 6 and 7    one pair at the top left of the left arm, x = 20, top
                   edge one halo below the core edge
  pending table    g_macro[0] and [1] from x = 106, g_macro[2] and [3] from
                   x = 150, y = 10.8, 16 um channels, in the lower strip

Bank 2p is the left (mirrored) member of pair p and bank 2p + 1 the right.
Bottom edges are multiples of 2.16 um, which is a whole number of rows and
puts the M4 pins on their tracks; x is on the site grid. Every macro has a
1 um halo, and tapcell cuts the rows one halo away. Macros are found by
master and name (g_bank[N], u_pending ... g_macro[K]), so the floorplan stops
with an error if synthesis renames them.


Pins
----

::

  bottom           l1_req_* then l1_ret_*, split around clk_sm, which sits
                   at x = S/2; M5 and M7
  notch, vertical  cp_valid, cp_ready, cp_op, cp_warp, cp_beat,
                   cp_wait_count from the inner corner up, then lanes 0 to 7,
                   each lane_valid, gaddr, saddr, size, srcsize; M4 and M6
  notch, horizontal  LSU slots 0 to 7 in bank order, slot 0 at the inner
                   corner (x = S/2). Each slot: valid, write, half, row[7:0],
                   ready, rvalid, wmask, wdata, rdata; M5 and M7
  left             scan_in/scan_out pairs at the top, rel_valid beside the
                   tracker (around y = 0.6 S), the AHB slave with clk_fab and
                   fab_rst_n, then sm_rst_n, tclk0 to tclk2, test_mode and
                   scan_en; M4 and M6

Pins alternate between the two layers of their edge, two tracks apart on
each layer. The LSU edge holds 2,280 pins: 1,302 on M5 and 978 on M7 at
S = 294.3 um. The pin order of both notch edges is written by the floorplan
to build/flow/floorplan/handoff/notch_pins.csv with the columns edge, order,
pin, layer, x, y (um, pin centre). Order counts from the inner corner.


Power grid
----------

::

  M1, M2      rails on every row, 0.018 um
  M5          0.12 um straps, 5.4 um pitch, over cells and macros; they cross
              the macros' M4 supply pins, joined by a macro grid (M4 to M5)
  M6          0.288 um straps, 5.4 um pitch
  M7          0.544 um straps, 10.8 um pitch
  M8, M9      1.6 um straps, five to a bump: three under its pad and
              one 10.5 um to either side of its centre

VDD bumps sit at (25 + 50 i, 25 + 50 j) um and VSS bumps 25 um further in x
and y, each a 20 um pad. A bump is kept if its whole pad lies in the L. The
M8 and M9 straps of each rail run under the pad centre and 6.67 um either
side of it. Vias use a cut pitch of 0.078 um from M6 to M7 and 0.114 um from
M8 to M9, since the default via arrays there break the kit's spacing rules.
The M9 straps are the design's supply pins. The floorplan writes
build/flow/floorplan/handoff/bumps.csv (rail, x, y of each pad centre).

The grid stage (flow/grid.tcl) adds straps on the routed database, after
R09 missed the functional drop limit in the lower strip. The VSS bump map's
first row lies at y = 50, so the strip's VSS current had only M7 to reach
the first M8 straps. The stage adds a strap of each rail 10.5 um to either
side of every bump's centre on M8 and M9, which fills the gaps between the
two rails' groups (the grid generator drops a strap nearer than about 2 um
to another), and three VSS straps of M8 along the bottom edge at 1.88, 6.67
and 10.5 um. Only M8 and M9 shapes and their vias to M7 change. The stage
writes build/flow/grid/handoff/feed_points.csv: the rail, layer, x and y of
each M9 strap of the rail that lies wholly under a pad, at the pad's centre
and 6.67 um above and below it, nine points a pad. ``make feed-points``
turns it into signoff/acu.sources.toml, ``make check-feed-points`` fails
when the committed file differs from it, and ``make
check-feed-points-faults`` shows that comparison failing on a copy with one
point moved.
Place sets the M8 and M9 resistance (8.4e-3 and 8.9e-3 per um), which the
platform leaves at 0.


Constraints
-----------

sdc/acu_func.sdc, acu_shift.sdc and acu_capture.sdc each source
acu_environment.sdc (drivers, loads and derates, the same in every mode) and
the sign-off command's procedures for the port budgets. The numbers below
are the ones the specification can state for the test modes.

::

  mode      clocks                           case analysis
  func      clk_sm 1000, clk_fab 2000        test_mode 0, scan_en 0,
                                             tclk0 to tclk2 held at 0
  shift     tclk0, tclk1, tclk2, 10000,      test_mode 1, scan_en 1,
            rising at 0, 3333, 6667          clk_sm and clk_fab held at 0
  capture   tclk0, 10000                     test_mode 1, scan_en 0,
                                             clk_sm, clk_fab, tclk1, tclk2
                                             held at 0

::

  ports                    func                      shift and capture
  scan_in[16g+k],          500 ps in and out,        2000 ps in and out against
  scan_out[16g+k]          against clk_sm            tclk<g> in shift, tclk0
                                                     in capture
  cp_, lsu_, l1_, rel_,    the specification's       2000 ps in and out against
  ahb_                     budgets                   tclk0
  sm_rst_n, fab_rst_n      0 ps against their clock, 2000 ps in against tclk0
                           max_delay of one period
                           of their clock with
                           -ignore_clock_latency,
                           no hold

Minimum delays are 0 everywhere. Both clock domains are crossed only through
synchronizers, so each direction has set_max_delay -ignore_clock_latency
1000 and set_false_path -hold, and there are no clock groups.

The flow must source acu_func.sdc again after the clock tree is built, with
set ::clock_tree_built 1 before it, so that the budgets count from the mean
clock arrival at the port registers.

The test modes are written for the clock muxes that the scan step puts at
the clock roots (doc/plan.rst, Scan). make ci-flow times the functional mode
and reads the two test SDC files for unmatched objects. From the clock tree
on, every stage reads all three modes at SS and FF as six scenes
(flow/modes.tcl), defining the scenes before it reads the constraints so
that each mode's port budgets find its registers.


Clock trees, routing and repair
-------------------------------

flow/cts.tcl builds both functional trees through the group multiplexers in
functional mode, then hangs each memory clock pin on a buffer of its own
(doc/plan.rst, Clock trees). flow/clock_balance.tcl then sets the clk_fab
delay chain against its shift group on estimated wires. Setup, then hold, is
repaired in all six scenes; the kit's HB hold cells are freed for hold
repair alone, and the new hold buffers are listed in reports/hold_buffers.txt
of each stage, which the targets check reads.

flow/route.tcl routes globally, repairs on the global routes, routes in
detail on M2 to M7 and fills every row with fillers of all three threshold
voltages. The open extractor then reads the routed DEF as sign-off does
(flow/extract.tcl: the kit's rules for the wires and the platform's cut
resistances), because the placer's own extraction put the clock trees up to
60 ps away from sign-off's figures. flow/eco.tcl works on the routed
database with those parasitics: flow/clock_align.tcl compares each branch of
the clk_sm tree (a clock gate, a leaf buffer or a memory's buffer) with the
median register, moves a late branch up the tree and gives an early one a
delay buffer, then sets the clk_fab delay chain against its shift group. A
memory's buffer that hangs from a distant tree net, where two group regions
meet, and that a level up would overshoot, takes the nearest tree net above
the clock gates that brings it inside the limits (R13).
The nets that changed are routed again, and the placer's repair runs on its
own extraction for a few rounds, each kept only if it gains. The scan_en
tree is under case analysis in every mode, so no repair after placement
looks at its slews, while sign-off checks them on the routed wires. So
flow/electrical.tcl reads the open extractor's parasitics of the repaired
layout once more, repairs slew and capacitance with the case-analysis
ports included, and routes again the nets of every cell that changed. Each stage up to the repair writes
reports/scenes.txt, the worst setup and hold of every scene on its own
parasitics, and the last one writes reports/limits_before.rpt, the slew
and capacitance misses that it found.


Scan swap
---------

flow/scan_swap.tcl runs at the start of placement. Every DFFHQN and DFFLQN
becomes SDFHx1 or SDFLx1 of the same threshold voltage, with D, CLK and QN
kept, SE on the scan_en net and SI on a tie-low. One TIELO serves 32 flops
(SCAN_TIE_FANOUT); the tie nets are dont_touch until the chains are stitched,
because repair would otherwise give every SI pin a tie cell of its own (one
per flop, about 1,700 um2). The DFFASRHQNx1 flops of the reset synchronizers
and the banks' test hold stay as they are, and the ICGs stay ICGs. repair_design runs with -case_ports so
that scan_en and test_mode, which are under case analysis, get buffer trees.


Checks
------

make ci-flow fails on:
  - any warning while reading each mode's SDC on the placed design, and
    any query in it that finds nothing, with -quiet or without
  - anything that check_setup -verbose reports in functional mode
    (unconstrained endpoints, missing port delays, unclocked flops, loops)
  - a macro that is not fixed, leaves the L, is off the manufacturing grid,
    lacks its halo or lies in another macro's halo, and check_placement
  - an open supply pin, or a grid that check_power_grid finds split
It leaves build/flow/place/acu.def for
  signoff run signoff/acu.toml --early build/flow/place/acu.def

tests/check_floorplan.tcl holds the placed DEF and flow/settings.mk to:
utilization at the start within 2 points of 53%, the L outline, 1 um halos
with nothing inside them, each port prefix on its edge (clk_sm near the
middle of the bottom), bank and pending-table pairs facing their channels,
banks 0 to 5 in the bottom arm and 6 and 7 in the left arm with the corridor
free, signals on M1 to M7, and 48 chains with 16 to a group, each within 5%
of the longest. Until the chains are stitched the chain item fails with
"not stitched". make check-floorplan passes only when every failing item
is listed in signoff/pending under floorplan_ITEM, and every such row still
fails.
The cases in tests/cases/floorplan/ (a bank that lost its mirror, a macro
without a halo, a copy pin on the wrong edge, signals allowed on M9) must
each fail the named item. Those in tests/cases/sdc/ (a port that does not
exist, a -quiet query that finds nothing) must fail the SDC check, and those
in tests/cases/layout/ (a bank moved into the notch, a flop without VDD) the
layout checks of ci-flow.

The chain item follows each chain from scan_in[i] through buffers,
inverters and lockup latches to scan_out[i]. It does not yet check that a
chain's flops sit on its group's test clock, which needs the clock muxes.


GDS and hand-off views
----------------------

The last two targets turn the final layout (build/flow/final/acu.odb and
acu.def) into what the chip team takes over:

::

  make gds                 build/flow/final/acu.gds
  make handoff             build/handoff/, every view checked
  make check-gds-faults, check-handoff-faults
                           the merge and the view check on broken copies

The GDS is merged by KLayout (flow/gds.py) from the final DEF and the
kit's cell layouts of all three threshold voltages, with the layer map of
the platform's asap7.lyt. Cells stay instances, and every via is an
instance of a via cell. The script hands the reader each LEF by its full
path, because the .lyt names the technology LEF relative to the DEF's
folder, and a DEF read from anywhere else loses every via of that LEF with
nothing but a warning. The kit has no layout for the fakeram and
fakeregfile macros, so they stay empty cells, as GDS_ALLOW_EMPTY = fake.*
in flow/handoff.mk allows. The stock flow's fakeram.* would stop on the
register files. Any other cell without a layout stops the merge.

Before it writes the file, gds.py counts in the DEF text the instances of
each master, the vias of each name (a DO ... BY array counts every copy)
and the wire segments and patches, and compares them with the merged
layout. Any difference stops the merge, and so does a written file that
does not read back with the same instances. The GDS is written without
timestamps, so the same DEF gives the same file.

The hand-off folder holds:

=================== ==========================================================
File                Contents
=================== ==========================================================
acu.gds             copy of build/flow/final/acu.gds
acu.lef             abstract from write_abstract_lef: signal pins on M4 to M7,
                    VDD and VSS on the M9 straps, obstructions grown from the
                    block's own shapes
acu.v               final netlist without taps, fillers and decaps
acu_ss.lib,         timing model of the functional mode at SS, TT and FF, on
acu_tt.lib,         extracted parasitics and propagated clocks
acu_ff.lib
acu_ss.spef,        parasitics extracted as sign-off extracts them
acu_ff.spef         (flow/extract.tcl)
acu_func.sdc,       each mode's constraints as written by write_sdc after
acu_shift.sdc,      reading them on the layout with propagated clocks, so
acu_capture.sdc     every port budget names its reference register
notch_pins.csv      pin order of both notch edges, from the floorplan
scan_chains.csv     chain-group map, from the scan step
=================== ==========================================================

Each corner runs in a session of its own (flow/handoff_timing.tcl). It
reads the Liberty of that corner only, under the names of the slow files
that flow/setup.tcl reads, reads the open extractor's SPEF of the final
layout and writes the model. With two corners loaded, a fast model takes the slow
clock-to-output times, which hides hold misses at the top. The models are
written from a copy of the constraints without set_driving_cell, since the
model would otherwise count the clock port's driver into every arc. The
memories have a typical view only, used at every corner under the 10%
derate of the constraints. The platform's extraction rules hold one
corner, so acu_ss.spef and acu_ff.spef carry the same resistances and
capacitances.

LEF can only describe a rectangle, and the kit's technology LEF has no
OVERLAP layer, so the abstract is the square of side S. The abstract
obstructs the notch on every layer, and the top must cut it out of the
block before it places the LSU address unit there.

make handoff fails when a view is missing or empty, and checks the rest:
the abstract and each model have exactly the netlist's ports, signal pins
lie on M1 to M7, VDD and VSS are supply pins, each SPEF names acu and has
nets, each SDC propagates every clock it creates, both tables have their
headers and rows, and each written SDC reads back on the layout without a
warning or a query that finds nothing (flow/check_sdc.tcl). The cases in
tests/cases/gds/ (an undefined via, a master without a layout) must stop
the merge on the named item, and those in tests/cases/handoff/ (an
abstract without VDD, an empty model, a model short of one port, ideal
clocks) must fail the view that they break.

To try the targets before the final layout exists, we point them at copies
of the placed design, with GDS_DEF, GDS_OUT, HANDOFF_ODB, HANDOFF_DIR,
HANDOFF_WORK, HANDOFF_NOTCH_PINS and HANDOFF_SCAN_CHAINS on the make
command line. Copies are needed because the placed files have a rule of
their own, which make would otherwise run.
