R05: routing, repair on the routed database, and the whole sign-off run
=======================================================================

Layout of commit bb37c33 (``make route eco final gds``, eight threads),
judged by the sign-off command at commit cf75e9f (which only holds
``test_mode`` low for the proofs). This was the first layout to reach GDS.

Routing
-------

The first routing stopped after eight rounds with 6,135 markers, of two
kinds::

  5,740  Short / EndOfLine spacing, M4 to M7, pin against the die's notch
         (DRT-9950: the router takes the notch for an obstruction)
    390  M4 spacing beside u_pending.g_macro[2]'s pin edge at x = 158.3 um

The notch pins now stand 0.1 um back from the notch, and the second regfile
pair starts at x = 147 um instead of 150, where an M5 strap pair and its vias
to the macro's M4 supply pins lay against the pin edge. The fill also
stopped on LVT rows (DPL-0050) until the fillers of all three threshold
voltages were named. With those changes the router finished clean in seven
minutes. On global routes the repair added 4,740 hold buffers and brought
setup back from -141 ps.

On extracted wires the routed design missed setup by 128.8 ps at SS
(``lsu_wdata`` into the slot registers, where hold buffers of the routing
stage had grown the path) and hold by 4.7 ps in shift. The repair stage
(``flow/eco.tcl``, timing repair on extracted wires, two rounds kept)
closed every scene:

=========== ========= ========= ========= =========
Scene       Setup WNS Setup TNS Hold WNS  Hold TNS
=========== ========= ========= ========= =========
func SS     +6.2      0.0       +21.9     0.0
func FF     +211.8    0.0       +7.6      0.0
shift SS    +204.3    0.0       +21.9     0.0
shift FF    +615.1    0.0       +7.6      0.0
capture SS  +4651.0   0.0       +21.9     0.0
capture FF  +4719.9   0.0       +7.6      0.0
=========== ========= ========= ========= =========

(ps and ns, eco/reports/scenes.txt, on the placer's own extraction.) The GDS
merge matched the DEF's 1,039,359 instances, 1,586,162 vias and 1,536,631
wires and patches.

Sign-off, functional variant
----------------------------

``signoff run signoff/acu.toml -j 6`` (build/signoff/acu-func). The lines
that decide, from its log::

  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     4 of 4 items passed
  PASS  bench        19 of 19 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  crossings    11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tclk0
  PASS  slack        69 of 69 items passed
  PASS  corners      14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed

runs/r05_signoff_func.txt has the log as far as the run had come when this
record was written: the timing audits of the constraints (sdc, constrained,
exceptions, clocks), routing, power, drop, levels, goals and record were
still running, each over an hour on one core at this size, so their verdicts
are not in this record.

``tclk0`` drives the test multiplexers of all three groups straight from its
pin, since the scan step gave only the scan inputs a port buffer. The next
scan step buffers the three test clocks too.

Sign-off, shift variant
-----------------------

``signoff run signoff/acu.toml -D variant=shift --only power,ir`` on the
same layout (build/signoff/acu-shift-ir), while the functional run went on:
22.0 mW over the shift window of ``+test=shift_power`` (8.3 of it macros),
and a static drop of 0.633% on VSS (4.43 mV) and 0.364% on VDD, against
2.4%. Only power and drop differ between the variants. The whole run of the
shift variant was started when the functional one reached its timing
audits. It passed lock, design, size, structure, placement, equiv,
coverage, bench, rtl, lvs, power (7 of 7) and crossings, and was then
stopped, short of memory beside the functional run and the next layout's
build, with no verdict (runs/r05_signoff_shift.txt).

Project checks
--------------

On the final netlist the scan shift passed through all 48 chains (51 of 51
items, with the chain order against the map) and the four-state reset passed
18 of 18 items. ``make check-targets`` on extracted wires:

================== ============ ===========================================
Target             Limit        R05
================== ============ ===========================================
skew clk_sm        80 ps        109.6 ps at SS (81 ps without the memories)
skew tclk0         80 ps        46.4 ps
skew tclk1         80 ps        86.1 ps, clk_fab flops 50 ps late
skew tclk2         80 ps        109.6 ps
utilization        53%          52.8%
SLVT share         35%          5.7%
hold buffers       10% of area  9.64% (27,176 buffers)
chains             48, 5%       48, 490 to 491 flops
================== ============ ===========================================

The clock-tree stage had balanced the tree to 33 ps on wires estimated from
the extraction rules, and the placer's extraction of the routed tree agreed
(registers 675 to 704 ps at SS). Sign-off's timer reads the technology LEF's
resistance, and with it the same tree spreads over about 100 ps. The
memories' own clock buffers came up to 95 ps after their registers, and the
clk_fab delay chain, set on the placer's estimate, left the clk_fab flops
50 ps late in shift.

R06: the repair stage again, with the clocks aligned
----------------------------------------------------

``make eco`` at 3ca3603 on R05's routing (eight threads). The stage moved
nine of the sixteen memory clock buffers one to three levels up the tree,
and left the clk_fab delay chain as it was, since by the placer's timer the
clk_fab flops were already 6.5 ps from their group's median. Every scene met
setup and hold again (func SS +6.7 ps setup, FF +7.7 ps hold). The project's
check on this layout, with sign-off's timer:

============== ============ ===================================================
Target         R05          R06
============== ============ ===================================================
skew clk_sm    109.6 ps     98.5 ps (515 to 614 ps, the extremes are
                            u_pending.g_macro[3] early and g_bank[1] late)
skew tclk0     46.4 ps      46.5 ps
skew tclk1     86.1 ps      85.9 ps, clk_fab flops 50 ps after the group
skew tclk2     109.6 ps     76.0 ps
hold buffers   9.64%        9.75% (27,561 buffers)
============== ============ ===================================================

The two timers disagree on the routed clock tree: the placer reads the
registers of clk_sm within 30 ps and the clk_fab flops within 6.5 ps of
their group, sign-off's timer (OpenROAD's, on its own extraction with the
LEF's resistance) reads 80 ps and 50 ps. Extracting with the LEF's
resistance in the placer changed none of its figures. R06 has not been
through the sign-off command, and build/flow/final still holds R05.

Next
----

Skew has to be balanced on the arrivals that sign-off's timer reads: the
clock alignment of the repair stage should take its figures from that timer
(the project's check already computes them) rather than from the placer's,
first for the clk_fab delay chain and the memories, then for the gated
branches that come early (``u_return.spare_data`` behind its clock gate at
525 ps against 605 ps for the bank slices). The test clocks get port
buffers at the next scan step (committed, not yet run), and the whole
sign-off run in both variants has to be made again on that layout.
