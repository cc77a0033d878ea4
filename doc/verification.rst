ACU verification
================

The ACU is checked at its ports by one self-checking testbench, ``acu_tb``
(``tb/acu_tb.sv`` with the sequences in ``tb/acu_tests.sv``), against a
transaction-level reference model, ``acu_ref_pkg`` in ``model/acu_ref.sv``.
Both were written from the interface specification (doc/interface.rst) and the
top's port list, without the units' RTL. The bench drives every port the way
the SM, the L1, the LSU and the fabric would, and the model says what each
output may do. The bench instantiates the design once as ``dut``, sets no
parameter, never looks inside it, and writes no file.

Running
-------

========================= =======================================================
Command                   What it does
========================= =======================================================
``make bench``            builds with Verilator in ``build/bench/default`` and
                          runs every line of ``tb/runs.txt``; fails when a run
                          fails or the runs take more than 40 s together
``make bench-four-state`` the same runs in the four-state simulator, also held
                          to 40 s; its command comes from ``four_state_run`` in
                          ``tools/tools.mk``
``make bench-lanes4``     builds with ``LANES_PER_REQ`` = 4 (``-G`` on the bench
``make bench-lanes8``     top, passed on to the design) and runs
                          ``tb/runs-lanes.txt``
========================= =======================================================

The bench cannot read the design's ``LANES_PER_REQ``, and its tag width and
request counts depend on it. The build passes the design's default to the
bench as the macro ``ACU_LANES_PER_REQ``: ``tb/bench.mk`` reads it from
``rtl/acu.v``, and design.json's bench ``defines`` must carry the same value.
The bench's own default is 4.

A run passes when the simulator exits with 0, no line reports a failure, and
the last line the bench prints is ``BENCH PASS``. Each failed check prints
``BENCH FAIL:`` with the cycle and calls ``$error``. A watchdog ends a run that
hangs. Logs are in ``build/bench/logs*``. Every run adds ``+period_ns`` (the
clk_sm period; clk_fab runs at twice that).

Two plusargs help when a run fails: ``+debug`` prints every transfer at the
ports, and ``+watch=ADDR`` (hexadecimal shared address) prints every copy lane
and LSU access that touches that byte.

How the bench works
-------------------

Inputs change half a cycle after the rising edge, and the bench samples every
port 0.1 cycle before the next one, so a transfer is seen exactly at the edge
that takes it. The ready outputs are sampled a second time just after the edge,
and a ready that changes between the two samples has followed an input in the
same cycle. clk_fab is offset from clk_sm by 0.37 ns so that the two never share
an edge.

================ ==============================================================
Agent            Behaviour
================ ==============================================================
copy issue       a queue of copies (four beats), commits, waits and ``cp_op`` 3;
                 optional gaps before and between beats, and random values on
                 the idle fields
LSU              one queue a bank slot, fed by the test or by a generator of
                 reads or mixed reads and writes; on a release it reads rows of
                 the released copies in the release cycle itself
L1               takes every request, returns each requested half once after a
                 fixed or random latency, in order or not, with data from a hash
                 of the global byte address; it can hold chosen lines, hold
                 ``l1_req_ready`` low, and add beats for unallocated tags,
                 halves not asked for and repeated halves
AHB master       one transfer at a time or back to back, with a default slave
                 that keeps ``ahb_hready`` high when the ACU owns no data phase,
                 and another slave that can hold it low for wait states of its
                 own; it drops the next address phase after an ERROR's first
                 cycle
================ ==============================================================

The reference model
-------------------

The model keeps the state the specification defines and nothing of the RTL's
structure: the copies received, the lanes of each and the bytes they will
write, every warp's groups numbered from the last reset, the waits and what
each one covers, the requests at the L1, the registers of both domains, and the
counts.

Each shared byte holds a set of settled values and the copy writes that may
still land on it. An LSU write settles a byte at once. A copy lane adds its
bytes as pending from the cycle its beat is accepted. When a release covers a
copy, its bytes settle to the copy's value, or to one of several when lanes or
copies without a wait between them overlap. The LSU's value stays allowed only
when the LSU wrote the byte after the copy was accepted. A read returns a byte's
settled values or any pending one, and a read accepted in the release cycle or
later must see the released copies. A byte never written since the start may
read as anything, and in four states as unknown.

A wait covers the groups that were committed when it was accepted, less its
``N`` newest, and groups committed after it count too. A release must not come
before every lane of the groups committed when it was accepted, less the
``N`` newest, has had its beat accepted, which is how the bench sees that
groups complete in order. Release bounds use the groups committed after the
wait as well. A release must come within 4 cycles when the covered groups were
known to be complete at the wait (earlier releases, empty groups, copies with
no valid lane). With no LSU access to the banks concerned and no other copy
traffic, the bench holds it to 12 cycles after the last beat of those groups.
It does not add the 3 cycles that the specification allows for each further
row write at one bank, nor check the bound for copies completed locally.

The clk_sm copy of each setting is modelled as the value it surely has and the
newer values it may already have taken, for 16 cycles after an AHB write or
the end of a reset. A count is a range (certain events and possible events),
and a read must fall within the range over the last 80 clk_sm cycles (32
clk_fab cycles of snapshot and the crossing), or over the time before the
reset for a read during a clk_sm reset.

Checks in every run
-------------------

* Resets: in every cycle of a domain's reset, its ready outputs are low, and
  ``l1_req_valid``, ``lsu_rvalid`` and ``rel_valid`` are low. In the first
  cycle after it, ``cp_ready``, ``lsu_ready``, ``l1_ret_ready`` or
  ``ahb_hreadyout`` are high. Nothing is judged before a reset has acted.
* No control output is unknown once its domain's reset has acted (four-state
  runs).
* ``cp_ready``, ``lsu_ready`` and ``l1_ret_ready`` change only at clock edges.
* ``cp_ready`` is high between the beats of a copy, low while ``COPY_EN`` is 0,
  and low from the cycle after a commit that must be held until the warp's
  oldest group has its data back.
* Every LSU read returns in the fifth cycle with the allowed data. There is no
  ``lsu_rvalid`` without a read. ``lsu_ready`` is low in the cycle after each
  write, and low otherwise only while a copy write may have waited 32 cycles
  at that bank.
* An L1 request holds its fields until accepted, uses a tag in range that is
  not in flight, stays below ``REQ_LIMIT`` (any value the clk_sm domain may
  hold), asks only for halves that hold a lane of a copy received, and is never
  sent for lanes that all have source size 0.
* Junk beats leave the banks and the groups alone, which the data checks see.
* Releases as described above, and one release for each wait.
* Every transfer to a mapped register gets a zero-wait OKAY, and every other
  one the two-cycle ERROR with no effect. Registers read as written; counts and
  ``STATUS`` within the model's ranges.
* A transfer that waits on the bus behind another slave's wait states is
  performed once, when ``ahb_hready`` rises.
* After a clk_fab reset inside a clk_sm reset, every count reads 0 and
  ``STATUS`` reads bit 16 alone until the clk_sm domain leaves reset, because
  the snapshot is cleared and nothing can refill it.
* In the coalesced streams of ``workload`` and ``dr_progress``, each line goes
  out in as few requests as ``LANES_PER_REQ`` allows. The specification makes
  this a condition of throughput, and without it the beat figure would count
  beats that carry no more data.
* Every wait is released in the end: each test drains its warps with a commit
  and a wait 0, and most read the rows they used back through the LSU.
* In test mode (``shift_power``), with the unit idle, the ready outputs of a
  domain are low exactly while its reset input is low, whether the functional
  clocks are stopped or running, and the valid outputs stay low.

Runs
----

================== ============================================================ ==========================
Run                Stimulus                                                     Covers
================== ============================================================ ==========================
``workload``       LSU reads on banks 0 to 5 every cycle; 16-byte coalesced     throughput, DR-6
                   copies of 32 lanes (four 128-byte lines) from 16 warps to
                   banks 6 and 7, a commit every two copies, a wait 1 every
                   other group; L1 latency 24, one beat a cycle; 1,000-cycle
                   window after 300 cycles; drain and readback of banks 6 and 7
``shift_power``    rows written in every bank; clocks stopped low,              test mode, resets after
                   ``test_mode``, ``scan_en``, ``tclk0..2`` at 10 ns rising     test mode, resets in
                   at 0, 3.333 and 6.667 ns, 0, 0, 1, 1 on each chain input for test mode
                   1,000 periods; both resets; readback and one copy; then
                   ``test_mode`` 1 with the unit idle, each reset input
                   pulsed with the clocks stopped, and 12 cycles of the
                   functional clocks with both resets high; both resets and
                   readback
``reset_sm``       random traffic with ``REQ_LIMIT`` 6 and ``COUNT_EN`` 0;      DR-4, R2-6, (e), count
                   ``sm_rst_n`` low for 24 cycles with requests, beats, LSU     read in reset, stale beat
                   reads and waits in flight; ``COPIES`` and ``STATUS`` read
                   during it; a wait, an LSU read and a beat of a pre-reset
                   tag in the first cycle after; traffic again, CTRL back to 3
``reset_fab``      random traffic; ``fab_rst_n`` low during a count read's      R2-4, R2-6, (c), (e),
                   data phase with a write queued behind it; a second reset     STATUS bit 16 after
                   with a write presented during it and a read behind; a        the reset, cleared
                   third with a ``REQ_LIMIT`` read presented during it and a    snapshot
                   ``STATUS`` read taken at the first edge after it; copies
                   go on throughout; at the end, idle, a clk_fab reset inside
                   a clk_sm reset and every count and ``STATUS`` read before
                   the clk_sm reset ends
``dr_groups``      waits with nothing outstanding, empty groups, copies with    DR-1, DR-3, R2-1, R2-5,
                   no valid lane; wait 1 after a slow group 0 and a fast group  (a), (d)
                   1; a fifth-group commit held with other warps queued
                   behind it, and a second one that shows the first took
                   effect; copy, commit, wait 0 back to back with the other
                   buffer busy and ``l1_req_ready`` low for 20 cycles; a second
                   wait replacing the first; waits 3, 2 and 0 over groups of
                   different speed
``dr_drain``       eight warps, one 16-byte lane each to its own bank, beats    DR-2, R2-2
                   back to back while the LSU reads every bank every cycle;
                   the LSU stops 12 cycles later and each release must come
                   within 12 cycles; a beat writing banks 0 and 1 with the LSU
                   on bank 1 for 26 cycles
``dr_progress``    LSU writing bank 3 as often as ``lsu_ready`` allows,         DR-5, R2-3, MC-1, MC-2,
                   alternating between the copy rows (mask 0x0f0f) and other    MC-3, (b), reserved
                   rows, under 4-byte and 8-byte partial copies; one lane to    cycles
                   bank 2 under LSU writes, commit, commit, wait 1; the LSU
                   writing the low half of a row whose high half a 4-byte copy
                   writes; in each bank in turn, a beat with 4-byte lanes on
                   four rows and eight LSU writes to the other bytes of
                   those rows, each after a free bank cycle, starting 0 to 7
                   cycles after the beat; 8-byte coalesced copies as a
                   stream, then 24 more held in the L1 (as many as the tags
                   take) and returned one beat a cycle; 16-lane copies of
                   4-byte lanes on eight rows of bank 5, returned back to
                   back, while the LSU writes the other bytes of those rows
                   every third cycle. Last, in each bank, a whole row (two
                   16-byte lanes of one beat) and then a partial row, each
                   with the LSU offering a write in every cycle. The bank
                   must hold ``lsu_ready`` low for exactly one reserved
                   cycle for the whole row and two consecutive ones for the
                   partial row, not counting the cycles after writes.
``lanes``          source sizes 0 to 16 over every size and size code 3;        lane rules, (d), junk
                   lines whose lanes all have source size 0; overlapping lanes  beats, ``REQ_LIMIT``
                   and copies, then a later copy after a release; 32 lines
                   with address bit 47 set; nine lanes in one line; 30% junk
                   beats; ``REQ_LIMIT`` written as 3 with more requests in
                   flight and the L1 holding them, then 0 and 400
``registers``      reset values, RW masks, writes to read-only registers,       AHB-Lite slave, enables
                   every other ``hsize``, unaligned and unmapped addresses,
                   IDLE, BUSY and a SEQ burst; writes and reads queued
                   behind 1 to 3 wait states of another slave; ``COPY_EN`` 0
                   holding a wait off; ``COUNT_EN`` 0 freezing the counts;
                   ``REQ_LIMIT`` 0 and 511
``warp_groups``    all 48 warps: three committed groups of one held line        every warp and group,
                   each and a wait 2, the lines let go one at a time with       waits 2, 1, 0 pending,
                   waits 1 and 0 in between, each release within 12 cycles      group sizes, local
                   of its beat; then four groups a warp of 136 requests         requests and stale
                   each and four of 72 (32-lane copies, one line a lane),       beats on every tag
                   all issued before the first returns (L1 latency 200);
                   then one locally completed copy for each tag, with the
                   tags below it held in the L1 by another warp in
                   two-half requests; then a beat of each half on every tag
                   with nothing outstanding
``lanes``, end     one 16-byte lane whose request waits at the port with        beats for requests not
                   ``l1_req_ready`` low while a beat of its tag and half is     yet accepted, tags
                   taken; the request is accepted two cycles later and its      offered, ``REQ_LIMIT``
                   line held 15 cycles, then the release must follow the
                   line's own beat. Then six lanes on six lines with
                   ``REQ_LIMIT`` 4: one request accepted, the next at the
                   port, and a beat of each half on every other tag; the L1
                   takes what the limit allows and keeps the lines until no
                   more requests come. No tag may be offered while a request
                   with that tag is outstanding. Run at each width too
``shift_power``,   every row of every bank written; clocks stopped low,         banks kept through test
end                ``test_mode``, ``scan_en``; 400 ns of shift on ``tclk0..2``  mode, state that test
                   and a capture on ``tclk0``, with clk_sm and clk_fab running  mode leaves behind,
                   and every other input random (the resets high seven times    resets before and after
                   in eight); clocks stopped, both resets asserted,             ``test_mode`` falls
                   ``test_mode`` 0, clocks started, resets released; readback
                   of the whole shared memory. Then eight times: 100 ns of
                   shift and a capture as before; clocks stopped, both resets
                   high, every valid input and ``l1_req_ready`` low,
                   ``test_mode`` 0; clocks started and both resets asserted
                   after 2, 3, 5, 9, 17, 26, 33 or 40 clk_sm edges, then
                   released; readback of the whole shared memory
``random``         10 random warps; copies of every size, random masks and      DR-2, every release
(seeds 1, 2)       source sizes, coalesced, scattered, one-line and shared      bound, all of the above
                   global addresses and overlapping shared rows; commits,       at random
                   waits 0 to 3, ``cp_op`` 3; L1 latency 1 to 60 out of order,
                   3% junk beats, ``l1_req_ready`` 75%; LSU reads and writes
                   on all banks; ``REQ_LIMIT`` changed mid-run; count reads;
                   drain and readback of the whole shared memory
================== ============================================================ ==========================

``make bench-lanes4`` and ``make bench-lanes8`` run ``workload`` and
``random`` (seed 3) at each width for DR-6, whichever is the default,
``lanes``, whose tags are one bit narrower at 8 lanes, and ``shift_power``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================== =========================================
Case from the specification                            Run
====================================================== =========================================
LSU and copy write on one bank in one cycle            ``workload``, ``dr_drain``, ``random``
LSU write and partial copy write on one row            ``dr_progress`` (offsets 0 to 7,
                                                       every bank)
LSU and copy on the same bytes before the release      ``dr_progress``, ``random``
LSU write, then an access on the next cycle            every run with LSU writes
copy write waiting 32 cycles                           ``dr_progress`` (every bank)
two lanes or two copies on the same bytes              ``lanes``, ``random``
two copies with a released wait between them           ``lanes``
commit with no copies, wait with nothing outstanding   ``dr_groups``
wait while its copy is still in a warp buffer          ``dr_groups`` (DR-1)
commit that would open a fifth group                   ``dr_groups``
copy with no valid lane                                ``dr_groups``, ``lanes``
lane or request with source size 0                     ``lanes``, ``random``
beat for a tag with nothing outstanding                ``lanes``, ``reset_sm``, ``random``,
                                                       ``warp_groups`` (every tag, both halves),
                                                       ``lanes`` (requests not yet
                                                       accepted)
``REQ_LIMIT`` written below the number in flight       ``lanes``
count read while clk_sm is in reset                    ``reset_sm``, ``reset_fab`` (after a
                                                       clk_fab reset)
AHB address phase during the clk_fab reset             ``reset_fab`` (a write and a read)
reset of one domain alone                              ``reset_sm``, ``reset_fab``
``scan_en`` or ``test_mode`` change                    ``shift_power`` (stimulus
                                                       obeys the rule)
====================================================== =========================================

Figures
-------

====================================== =========== ===================================
Figure                                 Run         Meaning
====================================== =========== ===================================
``copy_beats_per_kcycle``              workload    L1 beats accepted in the window
``window_start_ns``, ``window_end_ns`` workload    the window, for power
``shift_start_ns``, ``shift_end_ns``   shift_power the shift window, for power
``copy8_beats_per_kcycle``             dr_progress 8-byte copy stream, for the record
``copy8_burst_beats_per_kcycle``       dr_progress held 8-byte beats taken; must be
                                                   950 or more
``cycles``                             every run   clk_sm cycles of the run
====================================== =========== ===================================

The workload's activity is the functional power case and ``shift_power`` the
shift case. The AHB is idle during the workload window.

Group sizes and tags
~~~~~~~~~~~~~~~~~~~~

A group's outstanding work can be large, because every request of a copy
counts until its beat has been written. ``warp_groups`` gives each of the 192
groups (48 warps, four each) first 136 requests in flight at once and later
72. With 136 the count passes 64 and 128 on the way up and again on the way
down. A fault in the count's upper bits can put it off by a constant on the
way through 128 and take that back on the way through 64, which a group of
72, draining through 64 alone, shows as an early release.

The design takes the lowest free tag, which the ports do not show, so the run
makes every tag the lowest free one in turn. With ``t`` lines held in the L1
by warp 1, warp 0 sends one copy whose lanes all have source size 0 and waits
for its release, and then warp 1 adds one more held line. These requests never
reach the L1, so only the release and the zero data of each are checked. Each
of warp 1's lines asks for both halves, which the L1 returns in random order,
so requests end on their low half on some tags and on their high half on
others. A beat of each half on every tag follows once nothing is outstanding,
and each of them must be dropped.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over the
twelve runs together, and draws mutants (one bit of one operator, condition,
constant or register changed) that some run must catch: 30 over all modules,
of which 26 are needed, and 20 in control logic, of which 14 are needed. Both
checks are part of ``make ci``.

========================== ================== =====================
Figure                     Value              Run
========================== ================== =====================
coverage points            495 of 497, 2 left R14, ``acu-func``
                           out with a reason
mutants, all modules       27 of 30           R14, ``acu-func``
mutants, control logic     18 of 20           R14, ``acu-func``
twelve runs, Verilator     8.8 s              ``make bench``
twelve runs, four-state    12.3 s             ``make bench-four-state``
========================== ================== =====================

The coverage and mutant figures come from the whole functional sign-off run
at e1ffc72 (runs/r14_test_exit.rst). The run times were taken at 4b95c00
beside a layout run at eight threads, so they are upper figures for this
machine. ``warp_groups`` takes about 4.8 s of the 8.8 s. On the machine of
R13 (at 6808ecf) the four-state runs took 28.7 s, and 42.6 s with all 15
cores busy, over the bench's own 40 s budget.

One piece of RTL is excluded from coverage in ``signoff/acu.toml``: the clamp
that keeps a tracker group count from going below zero. Each event that
lowers a count comes after the event that raised it (a copy's done after its
token, a request's last beat after its issue, a row write's retirement after
its beat), and a clk_sm reset clears the counters and every event register at
the same edge, so no input reaches it. It was added for DR-4 as a guard.
Before the exclusion, the run ``build/cov/run1`` measured 99.8% of lines and
99.4% of branches. The one other point it missed was the AHB slave holding its
state while another slave's data phase keeps ``ahb_hready`` low, which
``registers`` now covers.

The mutant draw depends only on the RTL's text, so it stayed the same while
the bench changed. At the start (``build/cov/mutants1``) six of the 30
survived. Three of them are now caught:

* A bit of a tracker group count inverted in its borrow chain (warp 38,
  group 3). The count jumped from 128 to 255 and came back on the way through
  192, so a group of 136 requests completed on time. A group of 72 reaches
  the faulty borrow at 64 directly and releases early, which
  ``warp_groups`` now checks.
* The return unit's record of an outstanding low half, never cleared for
  tag 48. A two-half request then ends on its high half or never, and a
  stale beat is taken as data. ``warp_groups`` now holds two-half requests
  on every tag, writes each into bytes of its own, and sends a stale beat of
  each half on every tag. The bytes must be the request's own: while the
  held requests still shared theirs, a lost half left a value that the model
  allowed, and mutant 21 (the same record of tag 239 reloaded in every cycle)
  survived.
* A bit of the snapshot's reset value inverted (``RELEASES`` bit 12). It
  shows only until the next snapshot, which cannot come while the clk_sm
  domain is in reset, so ``reset_fab`` reads every count there after a
  clk_fab reset.

Choices where the specification is open
----------------------------------------

* A copy's bytes may land from the cycle its lane is accepted, including while
  an LSU read accepted just before is still in its five-cycle pipeline.
* A clk_sm reset may or may not land a copy write in progress, and also an LSU
  write accepted in the 4 cycles before it. It leaves every other byte alone.
* The 40-cycle progress figure counts one copy write for each row that a beat
  writes.
* The L1 may accept a request in any cycle in which it is offered, so the end
  of ``lanes`` takes an offered tag whose request is still outstanding as an
  error, without waiting for the acceptance.
* The specification gives no time for an accepted LSU write to reach its bank.
  The end of ``shift_power`` therefore leaves 20 idle cycles after its last
  write before it stops the clocks.
* Test mode is not functional use, so the banks must keep their contents
  whatever the inputs do while ``test_mode`` is 1, although the ready outputs
  are high there while the reset inputs are high.
* An ERROR transfer changes no register.

What is not checked
-------------------

* Bank writes are internal, so the 4-cycle rule after the last bank write is
  checked only where the port view allows it: the 12-cycle rule when the banks
  are quiet, the bounds of ``dr_drain`` and ``dr_progress``, and the data seen
  in the release cycle.
* Which lanes a request carries, and the order of requests and tags. The bench
  checks lines, sectors and tags, and that every lane lands.
* ``cp_ready`` high when the buffers are free, except after a reset, inside a
  copy and after ``COPY_EN`` is set in an idle unit.
* The number of reserved cycles with more than one copy row waiting at a bank.
  ``dr_progress`` counts them for a single row only.
* ``REQUESTS`` and ``WRITES`` are checked as ranges, ``STATUS`` in-flight only
  as 0 when idle, and no count is run to its wrap.
* The response and data of a transfer in its data phase when the clk_fab
  reset asserts.
* Local requests on most tags. The local sweep at the end of
  ``warp_groups`` completes its 256 local requests on tags 1 and 159 only
  (a probe of the return unit's local takes at 6808ecf), because the free
  list keeps its next tag ready in a register. A mutant that leaves the
  local mark of tag 173 set after its pseudo-beat survives for that reason
  (mutant 29 of the R13 and R14 draws).
* A slice's copy queue holding a row when test mode ends. The pending table is
  deselected in test mode, so no copy row forms there, and the end of
  ``shift_power`` exercises only the LSU write stages.
* Scan chains and capture mode: ``scan_out`` is 0 in the RTL, and the chains
  are checked by the shift simulation after stitching.
* The clocks keep one phase relation; other phases of clk_fab against clk_sm are
  not tried.
* A read in its data phase when the clk_fab reset asserts is not checked (see
  the choices above). Only a read presented during the reset must return the
  value after it.

Mutants that no port test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some mutants change nothing that the specification defines at the ports, or
only after far more cycles than a run can take. They are left as survivors.
The last column gives the survivors of R14's draw (``acu-func``) that each
row explains.

====================================== ============================================= ============
Mutant                                 Why no test catches it                        Survivors
====================================== ============================================= ============
clock-gate enable stuck at 1           the gated flops load the value they would     91
                                       have kept, so only power changes
clock-gate reset term stuck at 0       flops that a reset valid bit guards keep      94
                                       their old value in reset; they are loaded
                                       before they are used
test pin of a bank's read-data gate    ``lsu_rdata`` follows the bank's read port    8
inverted in functional mode            while ``lsu_rvalid`` is low (in the runs,
                                       only in one cycle of the reset), and the
                                       data is defined only with ``lsu_rvalid``
                                       high
SRAM select stuck at 1                 the macro is read while idle and the data is  none in
                                       not used, so only power changes               this draw
regfile read enable stuck at 1         as above, for the pending table               12
high bits of the 32-bit counts         ``RELEASES`` bit 12 needs 4,096 releases and  none in
(``COPIES`` to ``RELEASES``)           the other counts more events still, too many  this draw
                                       for a short run
====================================== ============================================= ============

For the survivors of these three kinds in R11's draw (``acu-r11``, numbers
8, 9 and 13) a copy of the bench that prints every output in every cycle
gave the same trace with and without the mutant in ``random``
(seed 1) and ``workload``, apart from the one cycle of survivor 8 noted
above.

Survivor 96 (control logic) is caught by the bank 5 phase of ``dr_progress``,
which keeps partial rows of bank 5 waiting at the return unit while the LSU
writes those rows every third cycle. The mutant drops the stale-merge term
from the bank slice's look-ahead of its next copy write (bank 5), so the slice
grants one row too many when an LSU write lands on the row that it has just
read for a merge, and a row is lost if both queue entries are still full
when the extra one lands. Warp 14 is then never released.

The mutant check's own proofs are meant to set the power-only cases aside.
Up to R10 they stopped on an assertion in ``yosys-abc``, because the
tracker's ``decode`` function was static and its inputs, read as variables
written by two processes, gave nine nets two drivers (runs/r11_tracker_decode.rst).
Since 44689c0 the function is automatic and the proofs run, but they
decided none of R11's five: 91 and 94 stayed undecided within the proof's
time, and 8, 9 and 13 changed more than the macros' idle pins in the proof's
view.

The same change moved the control-logic draw by one mutant. The new one,
109, holds ``head_full`` of bank 2 at 0, so a whole row that waits at the
head of the queue is read and merged like a partial row. The data is the
same, but the bank reserves two cycles for it instead of one, which the
reserved-cycle phase of ``dr_progress`` catches.

Checkers bound to the clock-gate cell and to both macros, which held the
gates and the SRAM selects to stated rules for reset, idle and test mode,
caught all five of R11. They were withdrawn, because the sign-off's design
check fails a bench that reaches inside the design, and a bind does
(runs/bench_pin_checks.rst). Such mutants stay survivors.
