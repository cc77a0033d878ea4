R10: the power grid reinforced on the routed database
=====================================================

``make final gds`` at commit 26f725e, on R09's stages up to the slew
repair, which were left as they were. The new grid stage (flow/grid.tcl)
took 45 s. Sign-off settings of commit befcb64.

Cause
-----

R09's functional drop missed 2.4% on both rails: VSS 5.76% (40.3 mV at
the bottom edge, x = 139) and VDD 2.57% (18 mV over regfile 2). The lower
strip, y = 0 to 43, holds the four regfiles, the return unit and the L1
interface. Its VDD has a bump row at y = 25, inside the strip, but the VSS
bump map's first row lies at y = 50. The strip's VSS current therefore
climbed 45 um of M7 (0.74 ohm per um a strap, one strap every 10.8 um) to
reach the first VSS straps of M8 at y = 43. The M9 VSS straps ran down to
the bottom edge but met no VSS M8 strap there, so they carried nothing.

The run also counted the macros high. The command adds power.macro_mw to
the power that the kit's Liberty gives each macro on the workload, and R09
added the specification's whole figure: 11.1 mW a bank and 8.6 mW a
regfile, 122.9 mW in all against the specification's 76.

Fix
---

The grid stage adds, on M8 and M9, a strap of each rail 10.5 um to either
side of every bump's centre, in the 10 um gaps between the two rails'
groups, so each bump has five straps of its rail instead of three. The
grid generator dropped straps at 9.58 um (1.3 um from the next strap) and
at 10.0 um (1.7 um) and kept them at 10.5 um (2.2 um). VSS gets three M8
straps along the bottom edge (y = 1.88, 6.67 and 10.5 um), which tie the M9
VSS straps to the strip's M7. Only M8, M9 and their vias to M7 change, so
every signal wire stays as routed, and the timing, electrical and clock
figures are R09's.

The feed points are now nine a pad: on each of the three M9 straps under
the pad, at its centre and 6.67 um above and below it, 243 points on VDD
and 171 on VSS (R09: three a pad). The straps at 10.5 um reach no pad and
get none.

The banks' power.macro_mw is 5.2 mW, so that each bank counts at least
8 mW (its Liberty gives 2.82 to 3.26 mW). The regfiles' Liberty alone gives
5.6 mW, above the specification's 3 mW, and the command refuses an entry
of zero, so they have none and count at 5.6 mW. In shift the Liberty alone
gives a deselected bank 0.40 mW and a regfile 0.67 mW, above 0.2 mW, and
neither has an entry.

Results
-------

``signoff run ... --only power,ir`` in each variant
(r10_signoff_power_ir.txt):

=================== ============= ============= ============= =============
Workload            R09 VDD       R09 VSS       R10 VDD       R10 VSS
=================== ============= ============= ============= =============
func, 2.4% limit    2.565%        5.756%        1.468%        1.998%
                    18.0 mV       40.3 mV       10.3 mV       14.0 mV
shift, 2.4% limit   0.32% (R08)   0.62% (R08)   0.236%        0.249%
=================== ============= ============= ============= =============

The functional power is 137.6 mW (R09: 172.0), of which 88.5 mW in the
macros. The worst VSS point is still in the lower strip, at regfile 1
(134.6, 27.4), and the worst VDD point has moved to the right end of the
bottom arm under the notch (210.1, 156.3), where the VDD bump row at
y = 175 is left out because its pads would reach into the notch. The worst
VSS drop per 25 um tile of the lower strip is now 14 mV (R09: 40 mV).

The project's own checks on R10 pass: the scan shift simulation through
all 48 chains, the four-state reset simulation (18 items), and the targets
(clk_sm skew 71.0 ps at SS, shift groups 62.1, 57.8 and 67.3 ps, hold
buffers 8.39%, SLVT 3.6%, utilization 52.8%, 48 chains of 490 to 491
flops). The hand-off views were built again from R10 and pass their check.

Whole run
---------

A whole run of the functional variant (``signoff run signoff/acu.toml -j 6
--record``) ran on R10 from 22:22 to 04:52 UTC with the settings of 67af9bf
(r10_signoff_func.txt). It ended in SIGNOFF FAIL with 26 checks passed and
two failed, power and ir, which stopped on the regfiles' macro_mw entry of
zero. The command refuses such an entry, befcb64 removes it, and the two
runs with ``--only power,ir`` above repeat those checks on the same layout
and pass. Every other check passes: lock, size, design, structure, bench,
equivalence, coverage, placement, LVS, RTL comparison, gate-level
simulation, grid, crossings, macros, mutants, DRC, parasitics, electrical,
slack (69 of 69, worst setup +20.0 ps, worst hold +8.2 ps), corners,
exceptions, constrained, clocks (24 of 24), sdc (33 of 33), routing and
goals. The timing audits behind the last four search from each port bit
alone and took close to six hours, shift and func side by side and capture
after shift. The run wrote runs/signoff.csv (20 figures, ``--record``),
which has no power or drop figure because those checks stopped.

A whole run of the shift variant, started beside it, was stopped after 15
minutes, because the two runs together left 6 GB of the machine's 47 free.
The shift variant differs from the functional one only in its power and
drop checks, which the run above with ``--only power,ir`` covers.

Whole run of the shift variant
------------------------------

A whole run of the shift variant (``signoff run signoff/acu.toml -j 12
-D variant=shift --record``) ran on R10 from 05:13 to 11:46 UTC on
2026-12-21 with the settings of f186286, alone on the machine
(r10_signoff_shift.txt). It ended in **SIGNOFF PASS**: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. The shift power is 19.1 mW, the drop passes on both rails, slack is
69 of 69 (worst setup +20.0 ps, worst hold +8.2 ps), and DRC, LVS,
routing, crossings and mutants (27 of 30, the same five survivors as
before) pass. The run added its 21 figures to runs/signoff.csv.

At 12 cores the run took no less time than at 6. The command lets large
steps run side by side only while its memory estimates fit, so at most two
timing audits ran at once (shift and capture, then func), and they set
the run's length.

Whole run of the functional variant
-----------------------------------

On a new machine every stage was rebuilt from 40a4e8d (``make final gds
check-feed-points``, 25 minutes), and the limits and electrical stages
printed the same lines as R09 and R10, so the layout is R10's. A whole run
of the functional variant (``signoff run signoff/acu.toml -j 12 --record``)
then ran from 12:35 to 19:24 UTC on 2026-12-21, alone but for short runs
of the bench (r10_signoff_func_rerun.txt). It ended in **SIGNOFF PASS**:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Functional power is 137.6 mW, the drop passes on
both rails, slack is 69 of 69 (worst setup +20.0 ps, worst hold +8.2 ps),
and DRC, LVS, routing, crossings, equivalence and mutants (27 of 30, the
same five survivors) pass. The run wrote its figures to runs/signoff.csv.

With this run each workload has a whole run with SIGNOFF PASS on R10, and
the project's own scripts pass on the rebuilt layout (scan shift 51 of 51,
four-state reset 18 of 18, targets 9 of 9).
