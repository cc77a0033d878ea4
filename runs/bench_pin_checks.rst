Pin checks for the mutants that the ports do not show
=====================================================

The whole runs on R10 left the same five mutants of the sign-off's draw
alive: 27 of 30 caught over all modules and 18 of 20 in control logic. All
five change only power or the state of gated flops in reset, which the
bench cannot see at the ports.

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

Fix
---

doc/interface.rst now states three rules for the clock gates and the SRAM
selects, with idle defined at the ports: ``SE`` of every gate is ``scan_en``,
a domain's reset opens every gate of that domain (but the held copy of the
counts), and an idle unit selects no SRAM and keeps its gates closed (but
the count snapshot's two). The bench binds a checker to every instance of
the kit's clock-gate cell and of both macros (``tb/acu_pins.sv``) and
checks the rules at their pins once a cycle. The design was not changed.

Before any check was written, every gate was measured over the twelve runs
in four states: each gate but the held copy's is open in every held reset
cycle, and only the snapshot's gates open in an idle unit.

Results
-------

============================= ================ ================ =============
Figure                        Before           After            After run
============================= ================ ================ =============
mutants, all modules          27 of 30         30 of 30         tb-final
mutants, control logic        18 of 20         20 of 20         tb-final
lines, branches covered       100%, 100%       100%, 100%       tb-final
gate-level runs, both         24 of 24         24 of 24         tb-final
netlists
twelve runs, four-state       27.7 s           24.0 s           make
                                                                bench-four-state
============================= ================ ================ =============

"Before" is the whole functional run on R10 started at 12:35 UTC on
2026-12-21 (the same draw). "tb-final" is ``signoff run signoff/acu.toml -j 4
--only bench,coverage,mutants,gatesim`` on the bench of 2748a24:

::

    PASS  bench        19 of 19 items passed, 1258 s
    PASS  coverage     4 of 4 items passed, 1283 s
    PASS  gatesim      24 of 24 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1468 s
            note: survivors were not tried for equivalence: yosys-abc exited with -6: ...

All five mutants are caught in ``dr_drain``, for example:

::

    BENCH FAIL: acu_tb.dut.g_bank[6].u_slice.u_read_gate.u_pins has SE 1 in functional mode in cycle 2
    BENCH FAIL: acu_tb.dut.u_coalescer.u_next_gate.u_pins is closed in reset (ENA 0, SE 0) in cycle 4

The first binding, to the gate cell alone, made the four-state simulator's
model of the cell about three times slower (51.2 s for the twelve runs).
Binding to the gate's wrapper in the four-state build gave 24.0 s, but the
mutant check flattens the wrappers, and a run with the wrapper binding in
Verilator too (tb-mut2) left 8, 91 and 94 alive again. So Verilator keeps
the cell binding, and only the four-state build defines
``ACU_PINS_ON_WRAPPER``. Mutants 8, 91 and 94 applied by hand to a copy of
the RTL fail all twelve four-state runs with the wrapper binding.

SRAM deselect in test mode
--------------------------

A fourth check holds every macro's selects low while ``test_mode`` is 1.
In the RTL no flop follows the test clocks, so the shift alone never asks
for a macro, and hand-made copies of the RTL without the ``~test_mode``
term in the bank's or the regfile's read select first passed. So
``shift_power`` now drives LSU reads and writes on every bank and stale L1
beats for 24 cycles of test mode with the functional clock running, and its
readback after the resets shows that no write landed. The shift window of
the run, and so the shift power, is unchanged.

==================================== ==========================================
Hand-made change                     Result in four states
==================================== ==========================================
bank select without ``~test_mode``   ``shift_power`` fails at every bank
bank write select without it         ``shift_power`` fails on ``we_in``
regfile read select without it       ``shift_power`` fails at every regfile
regfile write select without it      passes: no copy is sent in test mode, so
                                     nothing asks for a pending-table write
==================================== ==========================================

``signoff run signoff/acu.toml -j 4 --only bench,coverage,mutants,gatesim``
on the bench of f0f646a (tb-testmode) passes all four checks, again with
100% of lines and branches and 30 of 30 and 20 of 20 mutants caught. The
twelve runs take 18.1 s in Verilator and 24.8 s in four states.

Not checked
-----------

The sign-off's gate-level simulation flattens the clock gates into logic,
so on the netlists only the macro checks run. In the final netlist the
flops follow the test clocks in test mode, so there the test-mode check
watches the shift alone. The regfile's write select in test mode is never
asked for by any run. The mutant check's own equivalence step still stops
on an assertion in ``yosys-abc``, which no longer matters with no
survivor.
