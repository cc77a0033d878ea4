R09: a rebuild with the placer's hooks, and the slew stage
=========================================================

``make final FLOW_DIR=build/flow_r09`` from synthesis at commit 5cb5622
(the electrical stage was run again at its last two versions), eight
threads.

Rebuild
-------

The layout scripts now call the placer's own options and commands through
tools/pnr_hooks.tcl. Every stage up to the repair stage gave the same
result as R08: the same cell counts and placed figures, the same scene
tables after the tree and routing, and a routed DEF equal byte for byte.

Slew stage
----------

R08's sign-off failed slew on three nets of the scan_en tree (24 pins,
worst 0.501 ns against 0.32). A first version of flow/electrical.tcl read
the open extractor's parasitics into the placer and ran its slew repair,
with and without the case-analysis ports. It found nothing to repair: the
placer's timer reads no slew miss on the tree, which is constant in every
mode, while the open timer reads the same 24 pins as sign-off did. The
stage now takes its list from the open timer (flow/limits.tcl, on the open
extractor's parasitics of the repaired layout):

.. code-block:: text

   limits: 24 pins over their limit, 3 driving cells
   electrical: rebuffer4164 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for 1.57 times its limit
   electrical: rebuffer4334 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for 1.12 times its limit
   electrical: rebuffer4162 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for 1.00 times its limit
   electrical: 4 cells changed, 7 nets routed again

The router left no marker (5, 2 and 0 over its rounds).

Targets
-------

``make check-targets FLOW_DIR=build/flow_r09`` gives R08's figures, since
no clock net changed: clk_sm 71.4 ps at SS, the shift groups 61.6, 58.0
and 67.7 ps, hold buffers 8.39% of cell area, SLVT 3.6%, utilization
52.8%, 48 chains of 490 to 491 flops. The scan shift simulation passes
through all 48 chains and the four-state reset simulation has no unknown
control output (both on R08's netlist, which R09 changes only in three
inverters' sizes).

Sign-off
--------

``signoff run signoff/acu.toml -j 6 -D layout=build/flow_r09/final/acu
--only electrical,slack,corners,parasitics,routing,power,ir,drc,lvs``
(excerpt in r09_signoff_func.txt). Electrical now passes every slew,
capacitance and port item; its one failing item was the pending row of
R05's test-clock buffer, which the run still read and which is gone.
Slack (69 of 69; worst setup +20.8 ps in func at SS, worst hold +8.2 ps at
FF), corners, parasitics, power, routing (no marker, no open or short),
DRC and LVS pass. The static
drop of the functional workload, which no earlier run had reached, fails
on both rails:

.. code-block:: text

   fail drop/VDD: 2.565 % (at most 2.4), 18 mV at u_pending.g_macro[2].u_ram.u_macro (151.222, 27.744)
   fail drop/VSS: 5.7557 % (at most 2.4), 40.3 mV at hold31306 (139.428, 4.32)

The worst drop per 25 um tile of the run's VSS voltages shows where it
comes from (mV, y upward, only the bottom rows):

====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
y \ x  0    25   50   75   100  125  150  175  200  225  250  275
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
50     8    5    7    5    9    9    9    9    6    6    4    5
25     7    9    14   24   36   39   37   36   21   13    9    7
0      9    12   20   30   39   40   40   38   29   21   14   10
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

Above y = 50 no VSS tile reaches 11 mV. The lower strip (y 0 to 54) holds
the four regfiles at 3 mW each, the return unit and the L1 interface. Its
VDD is fed by the bump row at y = 25, inside the strip, but the VSS map's
first row lies at y = 50, so the strip's VSS current runs down to the
straps at y = 43 to 57 through the M9 straps and the lower layers, and the
bottom edge sees 40 mV. VDD peaks at 18 mV between the bumps at x = 125
and 175, over regfile 2. The shift workload, at a fifth of the power,
stays at 0.62%.

The run's power is 172 mW, of which 122.9 mW in the twelve macros, against
the specification's 76 mW (8 mW a bank, 3 mW a regfile). The sign-off
command adds power.macro_mw to what the macro's Liberty states, and the
kit's views state about 3.1 mW for each bank and 5.6 mW for each regfile in
this workload, so the banks count about 11.1 mW and the regfiles 8.6 mW.
The regfiles' own figure is already above the specification's, which no
setting of power.macro_mw can bring down. The lower strip's four regfiles
thus count 34 mW where the specification puts 12.

Next: set the banks' power.macro_mw so that each bank counts the
specification's 8 mW, settle how the regfiles are counted, and add VSS strap
metal in the lower strip below y = 43, with feed points along each pad's
straps rather than on one line across them. Both drop rows are in
signoff/pending.
