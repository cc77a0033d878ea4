Protocol model checking
=======================

The commit-group protocol and the bank slice's write scheduling are
model-checked. Two Murphi models in
``model/murphi`` are checked with rumur: ``protocol.m`` follows copies,
commits and waits as messages through the intake, coalescer, L1, return unit,
bank queues and tracker, and ``pipeline.m`` runs one bank slice and the tracker
cycle by cycle. Both pass at the sizes below. The rules they found wanting are
listed under Counterexamples and each one is a test case at the end.

Running
-------

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and
runs it with four threads and a time-out of 300 s. It fails when rumur is
missing, when a model does not compile, when the verifier reports an error or
when it times out. ``make model-faults`` applies each patch in
``tests/cases/model`` to a copy of its model and passes only if the verifier
then reports the error named on the patch's ``Expect:`` line. Both targets work
from the repository root as ``make -f model/murphi/model.mk model``. Output goes
to ``build/model``.

Message model
-------------

Two warps share the command port, which takes one message at a time in order.
A copy is one message carrying its number of requests (0, 1 or 2, where 0 is a
copy with no valid lanes). On acceptance it is stamped with its warp's open
group, charges one token and takes a warp buffer. The coalescer takes the
oldest buffer, issues one request a step onto a free tag (charge +1) and
discharges the token with the last request. Each request returns 1 or 2 beats
in any order. A beat queues 1 or 2 row writes, each to either bank, charges
+k and, if it is the request's final beat, removes the request charge in the
same update. A bank retires its queue head (-1) whenever it likes, which is how
the LSU's hold on a bank is modelled. The tracker retires the oldest group when
its count is zero and it is not the open group, and releases a wait of N once
``(open - oldest) mod 4 <= N``. A commit that would make five groups is held
in the command slot, which blocks the port until the warp's oldest group
retires.

A ghost table follows every copy from acceptance until its last row write has
retired, with its warp, group and age (commits of its warp since it was
stamped). The checks read the ghost table, not the counters.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - warps
     - 48
     - 2
   * - groups per warp
     - 4
     - 4
   * - warp buffers
     - 2
     - 2
   * - copies in flight
     - unbounded
     - 2
   * - tags
     - 128 or 256
     - 2
   * - requests per copy, beats per request, row writes per beat
     - up to 8, 1 or 2, 1 to 8
     - 0 to 2, 1 or 2, 1 or 2
   * - banks, queue depth per bank
     - 8, design choice
     - 2, 1
   * - wait count N
     - 0 to 3
     - 0 to 3

Pipeline model
--------------

One bank slice and the tracker of one warp are stepped one clock cycle per
rule. In each cycle the LSU may offer a read or a write to the copy's row
(row 0) or to another row, and the other completion source (standing for the
other seven slices) may retire its head write. The slice applies the plan's
rules and nothing more:

* The bank does one access a cycle and the LSU wins. An LSU write reads in
  the cycle it is accepted and writes in the next, and ``lsu_ready`` is low in
  that next cycle.
* A full-row copy write takes one free cycle. A partial one reads the row into
  the merge register in a free cycle and writes in the next free cycle. An LSU
  write that lands on the row drops the merge register, so the row is read
  again.
* Once the head copy write has waited the threshold, ``lsu_ready`` is held low
  for two cycles (one for a full row) that are not the low cycle after an
  accepted LSU write.
* Completions are registered, the counters are updated in the next cycle,
  the release is judged from the updated counters and registered, and
  ``rel_valid`` is asserted the cycle after.

The start state is chosen freely: one or two copy writes at the slice (full
row, low byte or high byte), up to two writes at the other source, each
belonging to one of three committed groups, and a pending wait of 0, 1 or 2.
Rows are two bytes of two bits. The first copy write carries the value 1 and
the second the value 2, and an LSU write puts any value 0 to 3 on the bytes of
its mask (low, high or both). A ghost row applies every write in bank order,
and ghost counters drop in the cycle of the bank write itself.

The threshold is 3 cycles in place of 32. The argument for the bound below
does not depend on its value.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - a wait never releases while a group it waits for has a row write not yet retired
     - message
     - at release, no live copy of the warp is older than N commits
   * - groups retire oldest first
     - message
     - at a group's retirement, no live copy of that group or an older one
   * - a wait of N never releases with more than N older committed groups incomplete
     - message
     - same check as the first row, with the age taken when the release fires
   * - every wait and every held commit can complete
     - message
     - liveness: from every reachable state some run ends with no wait and no held commit
   * - no counter underflow or overflow
     - both
     - error on a decrement at zero or an increment past the type
   * - the four-group limit never overwrites a live counter
     - message
     - at each commit the new open group has a zero count and no live copy
   * - counters equal the work in flight
     - message
     - invariant: tokens in buffers plus requests out plus queued row writes
   * - the row holds the writes in bank order
     - pipeline
     - invariant: row equals ghost row, and a valid merge register equals the row
   * - a copy write always makes progress
     - pipeline
     - the head copy write retires within ``THRESHOLD + 3`` cycles of reaching the head
   * - release bound
     - pipeline
     - no release before the ghost count allows it, and a release within 4 cycles of the allowing write

The liveness property is rumur's "from every state a good state is reachable".
It lets the LSU release its banks and the L1 return beats, because those are
rules the run may choose. It does not claim that a run with new commands
always drains, since a warp can keep sending copies.

Results
-------

Runs with four threads on the project machine, other jobs running beside them.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol.m``
     - 2,685,460
     - 20,198,011
     - 134 s (70 s without the liveness pass)
     - no error
   * - ``pipeline.m``
     - 2,073,249
     - 7,235,018
     - 17 s
     - no error

The progress bound is tight. With ``THRESHOLD + 2`` the model fails, because
the reservation is armed after the threshold, may have to wait out the second
cycle of an LSU write accepted just before, and then needs its two cycles. At
the real threshold the head copy write retires by its 35th cycle at the bank.

The release follows the allowing write by exactly 3 cycles (a bound of 3
passes, 2 fails), which leaves one cycle of the 4-cycle limit, for example for
an extra register on the completion path from banks 6 and 7.

To check the liveness property itself, the release rule was changed so that a
wait of 0 never releases. The verifier reported "liveness property ... violated"
after 246 s.

What the models leave out
-------------------------

The message model with two copies in flight and a queue depth of 2 had
10,216,810 states in 273 s with no liveness pass, too close to the limit, so
the queues hold one row write. Queue order does not enter the counters, so this
loses little. It also leaves out:

* the four beats of a copy (a copy is one message),
* SM reset, stale beats and the zero-size pseudo-beat (seen by the tracker as
  an ordinary request),
* the request limit, AHB counts and the exact cycle of each step,
* absolute ring positions. After a group retires, the model renumbers the
  warp's groups so that the oldest is group 0 again. Every ring comparison is
  still written modulo 4, but a fault in the RTL's pointer arithmetic alone
  would not show.

The pipeline model tracks only the copy's row (other rows just take bank
cycles), one warp with three committed groups, and counts that only fall
(charges from issue and beats are in the message model). At most two copy
writes reach the slice. LSU read data is covered only through the row
contents.

Decisions
---------

The rules leave these points open. We chose as follows, and the specification
must say the same.

1. Charges reach the tracker no later than any discharge they cause. The
   token's discharge is in the same counter update as the last request's
   charge, and a request's discharge is in the same update as its final beat's
   +k. Otherwise a count can pass through zero while work remains.
2. A wait is judged against the warp's current groups. A commit of the same
   warp that arrives after the wait and before its release therefore delays
   the release. This is safe, and a stalled warp sends nothing in that window.
3. Copies and commits of a warp may follow its wait. Only a second wait is an
   error ("unexpected message"). The sender in the model never sends one.
4. A beat whose row writes do not fit the bank queues waits, with all its
   writes, until they fit.
5. The tracker counts committed incomplete groups as a prefix over the four
   counters in one cycle. A pointer that steps past one group a cycle would add
   up to three cycles to the release.
6. The copy uses every free bank cycle. It never leaves a free cycle idle while
   it has a write to do.
7. The merge register is dropped when an LSU write to its row is written (the
   second cycle). Dropping it at acceptance is equivalent, since the copy cannot
   use the bank between the two cycles.
8. The reservation is armed at the end of the cycle in which the head copy
   write reaches the threshold, skips the second cycle of an LSU write, is
   cleared when the head write retires, and is armed again if the head still
   waits.

Counterexamples
---------------

No counterexample was found against the rules as stated above. Each case below
was found by breaking one rule, and is kept as a patch for ``make
model-faults``.

**Release without the in-order rule** (``release-without-order.patch``). The
release counted only committed groups with a nonzero count. Warp 1 sends a copy
(group 0 charged), commits twice (group 1 stays empty) and waits 1. Group 0 is
the only nonzero group, so the wait of 1 released while the copy's requests had
not even issued. The release must count every group from the oldest incomplete
one to the newest committed one (decision 5). MC-1.

**One reserved cycle** (``one-cycle-reservation.patch``). The bank dropped
``lsu_ready`` for one cycle each time the copy write had waited the threshold.
A low-byte copy write reads the row in cycle 0, an LSU write to the row is
accepted in cycle 2 and lands in cycle 3, dropping the merge register. The
reserved cycle 4 only reads the row again, and from cycle 5 the LSU may write
the row again, so the pattern repeats and the write never retires. The rule is
now two consecutive cycles that are not the low cycle after an LSU write. MC-2.

**Stale merge register** (``stale-merge-register.patch``). The merge register
stayed valid across an LSU write. The copy reads the row in cycle 0, an LSU write
to the other byte of the row is accepted in cycle 1 and written in cycle 2, and
the copy's write would then put back the old byte. MC-3.

Test cases
----------

MC-1
  Warp 3 sends a copy of one lane to bank 2 while the LSU writes bank 2 every
  cycle ``lsu_ready[2]`` allows, then commit, commit and wait 1.
  ``rel_valid[3]`` must stay low until the copy's row write reaches bank 2, and
  must rise within 4 cycles after it.

MC-2
  The LSU writes row 5 of bank 1 (byte mask of the low 16 bytes) every cycle
  ``lsu_ready[1]`` allows, while a warp copies 4 bytes to the high half of that
  row, then commits and waits 0. The copy's write must reach the bank within 35
  cycles of reaching the head of the bank's copy-write queue (a probe on the
  slice), ``rel_valid`` must follow within 4 cycles, and the row must end
  with the copy's bytes and the LSU's last bytes.

MC-3
  A 4-byte copy to bytes 0 to 3 of row 9 in bank 4, and an LSU write to bytes
  16 to 31 of the same row, offered 0, 1, 2 and 3 cycles after the copy's beat
  is accepted (one run for each offset). An LSU read of the row afterwards must
  return the copy's bytes and the LSU's bytes.
