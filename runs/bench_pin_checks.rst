Pin checks for the mutants that the ports do not show (withdrawn)
=================================================================

The whole runs on R10 left the same five mutants of the sign-off's draw
alive: 27 of 30 caught over all modules and 18 of 20 in control logic. All
five change only power or the state of gated flops in reset, which the
bench cannot see at the ports (doc/verification.rst gives the reason for
each).

=========== ========================================================================
Mutant      Change
=========== ========================================================================
8           test pin of bank 6's read-data gate inverted (``rtl/acu_clock_gate.v:9``)
9           bank 1's SRAM select stuck at 1 (``rtl/acu_bank_ram.v:15``)
13          read enable of pending regfile 1 stuck at 1 (``rtl/acu_regfile.v:16``)
91          warp 3's tracker gate enable stuck at 1 (``rtl/acu_tracker.v:136``)
94          reset term of the coalescer's next-leader gate stuck at 0
            (``rtl/acu_coalescer.v:361``)
=========== ========================================================================

What was tried
--------------

We stated four rules for the clock gates and the SRAM selects: ``SE`` of
every gate is ``scan_en``, a domain's reset opens every gate of that domain
(but the held copy of the counts), an idle unit selects no SRAM and keeps
its gates closed (but the count snapshot's two), and no SRAM is selected in
test mode. The bench bound a checker to every instance of the kit's
clock-gate cell and of both macros and checked the rules at their pins. The
design was not changed.

``signoff run signoff/acu.toml -j 4 --only bench,coverage,mutants,gatesim``
on that bench (2748a24, then f0f646a with the test-mode rule) passed all
four checks and caught 30 of 30 and 20 of 20, with 100% of lines and
branches. All five were caught in ``dr_drain``, for example:

::

    BENCH FAIL: acu_tb.dut.g_bank[6].u_slice.u_read_gate.u_pins has SE 1 in functional mode in cycle 2
    BENCH FAIL: acu_tb.dut.u_coalescer.u_next_gate.u_pins is closed in reset (ENA 0, SE 0) in cycle 4

Why it was withdrawn
--------------------

Those runs left out the design check. The CI run of a clean clone of
536081c, which has it, failed there:

::

    FAIL  design       13 of 14 items passed, 16 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/acu_pins.sv:166 bind ICGx1_ASAP7_75t_R, tb/acu_pins.sv:168 bind fakeram7_256x256, tb/acu_pins.sv:169 bind fakeregfile_128x64

The sign-off's rules for the bench forbid reaching inside the design, and a
bind does. The checkers, their stimulus and the rules' text were taken out
again, so the bench is that of 40a4e8d, and mutants 8, 9, 13, 91 and 94
remain survivors with the reasons in doc/verification.rst. What stays is
the 40 s budget on ``make bench-four-state``, which the twelve runs meet
(24.8 s).

Lessons: a bench change is judged by the design check as well as by the
bench, coverage, mutant and gate-level checks, so it is run with
``--only design,bench,coverage,mutants,gatesim``. A check of a rule that
never shows at the ports would have to live in the RTL as an assertion,
and the RTL is frozen and is not changed to remove a mutant.
