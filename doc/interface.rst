ACU interface
=============

The ACU copies data from global memory into the SM's shared memory on behalf of
warps. A warp sends a copy of up to 32 lanes on the copy issue port. The ACU
sends one L1 request for each group of lanes that fall in one 128-byte line,
and writes each returned chunk into the shared-memory banks, zero-filled past
its source size. The LSU reads and writes the same banks through its own port
and always has priority. Each warp groups its copies with commits and waits for
the groups to land with waits. An AHB-Lite slave holds settings and event
counts.

This page gives what is seen at the ports and registers. Internal structure is
in the plan (doc/plan.rst). All functional ports but the AHB ones are
synchronous to ``clk_sm`` and sampled on its rising edge. A transfer on a
valid/ready pair happens at a rising edge at which both are high. The ready
outputs are registers, so ``cp_valid``, ``lsu_valid`` and ``l1_ret_valid``
may change or fall before their transfer is accepted. The rule that no other
transfer comes between the beats of one copy still holds. Cycle numbers below
count rising edges of the port's clock, and "cycle t" is the interval that
ends at edge t.

Parameters
----------

``LANES_PER_REQ`` sets how many lanes one L1 request can carry. The design is
built with the value given in ``design.json``.

============== ======= ======= ====================================
Figure         8 lanes 4 lanes Note
============== ======= ======= ====================================
tags           128     256     requests in flight at most
tag width      7       8       width of ``l1_req_tag`` and ``l1_ret_tag``
============== ======= ======= ====================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
clk_sm        in  1      SM clock, 1.0 GHz
clk_fab       in  1      fabric clock, 500 MHz, asynchronous to clk_sm
sm_rst_n      in  1      reset of the clk_sm domain, active low, asynchronous
fab_rst_n     in  1      reset of the clk_fab domain, active low, asynchronous
tclk0..tclk2  in  1 each test clocks, 100 MHz, rising at 0, 3.333, 6.667 ns
test_mode     in  1      1 in shift and capture, 0 in functional mode
scan_en       in  1      1 in shift
scan_in       in  48     chain inputs, chains 16g to 16g+15 in group g
scan_out      out 48     chain outputs; 0 in the RTL, chains are stitched
                         after placement
============= === ====== ==================================================

Copy issue (``cp_``)
~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
cp_valid      in  1      a transfer is offered
cp_op         in  2      0 copy beat, 1 commit, 2 wait, 3 reserved
cp_warp       in  6      warp number, 0 to 47
cp_beat       in  2      copy beat number; the beat carries lanes 8b to 8b+7
cp_wait_count in  2      N of a wait
cp_lane_valid in  8      lane i of the beat takes part in the copy
cp_gaddr      in  8x48   global byte address of lane i, bits [48i+47:48i]
cp_saddr      in  8x16   shared byte address of lane i
cp_size       in  8x2    chunk size of lane i: 0 for 4 bytes, 1 for 8, 2 for 16
cp_srcsize    in  8x5    bytes of lane i taken from global memory, 0 to 16
cp_ready      out 1      the ACU accepts a transfer; a register
============= === ====== ==================================================

LSU (``lsu_``), one slot for each bank b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
lsu_valid     in  8      slot b offers an access to bank b
lsu_write     in  8      1 write, 0 read
lsu_row       in  8x8    row of bank b
lsu_half      in  8      which 16-byte half of the 32-byte row
lsu_wdata     in  8x128  write data, byte j in bits [8j+7:8j]
lsu_wmask     in  8x16   byte enables of a write
lsu_ready     out 8      bank b accepts an access; a register
lsu_rvalid    out 8      read data of slot b is valid
lsu_rdata     out 8x128  read data of slot b
============= === ====== ==================================================

L1 request and return (``l1_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
l1_req_valid  out 1      a request is offered
l1_req_ready  in  1      the L1 accepts it
l1_req_line   out 41     global address bits [47:7] of the line
l1_req_tag    out 7 or 8 tag of the request
l1_req_sector out 2      64-byte halves of the line wanted; bit h for half h
l1_ret_valid  in  1      a returned beat is offered
l1_ret_ready  out 1      the ACU accepts it; a register
l1_ret_tag    in  7 or 8 the request's tag
l1_ret_half   in  1      which half of the line the beat carries
l1_ret_data   in  512    byte j of the half in bits [8j+7:8j]
============= === ====== ==================================================

Wait release (``rel_``)
~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
rel_valid     out 48     bit w pulses for one cycle when warp w's wait
                         releases
============= === ====== ==================================================

AHB-Lite slave (``ahb_``), on ``clk_fab``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==================================================
Port          Dir Width  Meaning
============= === ====== ==================================================
ahb_hsel      in  1      slave select
ahb_haddr     in  12     byte address
ahb_htrans    in  2      IDLE, BUSY, NONSEQ, SEQ; bit 1 marks a transfer
ahb_hwrite    in  1      write
ahb_hsize     in  3      only 2 (32 bits) is legal
ahb_hwdata    in  32     write data, in the data phase
ahb_hready    in  1      bus ready, the previous data phase ends
ahb_hreadyout out 1      this slave's data phase ends
ahb_hrdata    out 32     read data
ahb_hresp     out 1      0 OKAY, 1 ERROR
============= === ====== ==================================================

Copy issue
----------

Transfers
~~~~~~~~~

A copy is four transfers with ``cp_op`` = 0 and ``cp_beat`` = 0, 1, 2 and 3 in
that order, all with the same ``cp_warp``. No other transfer may come between
the beats of one copy, although ``cp_valid`` may be low between them. Beat b
carries lanes 8b to 8b+7 of the copy. A copy in which no lane is valid is
legal.

A commit (``cp_op`` = 1) closes the warp's open group. A wait (``cp_op`` = 2)
asks for a release once at most ``cp_wait_count`` of the warp's committed
groups are incomplete. ``cp_op`` = 3 is accepted and has no effect.

``cp_ready`` is a register and depends only on the ACU's state, never on the
inputs of the same cycle. It is low:

* in every cycle in which the clk_sm domain is in reset,
* while ``COPY_EN`` is 0 in the clk_sm domain, which after a write that
  clears it is from at most 17 clk_sm cycles after its data phase,
* while a commit is held for a free group (below),
* while both warp buffers are occupied and no copy is partly received. A copy
  that has started is always able to send its remaining beats while
  ``COPY_EN`` is 1.

Lanes
~~~~~

A valid lane with global address g, shared address s, size z (4, 8 or 16
bytes) and source size n writes shared bytes s' to s'+z-1, where s' is s with
its bits below z cleared. The first min(n, z) of these bytes are global bytes
g' to g'+min(n, z)-1, where g' is g with its bits below z cleared, and the rest
are zero. Address bits below the chunk size are ignored, so bits [1:0] of
``cp_gaddr`` and ``cp_saddr`` are never used. ``cp_size`` = 3 is taken as 16
bytes, and a source size above z as z.

Shared address bits [7:5] select the bank, [15:8] the row and [4:0] the byte
in the row. Global byte j of a line is byte j mod 64 of the beat with
``l1_ret_half`` = j / 64.

Coalescing
~~~~~~~~~~

The lanes of a copy are sent as requests, each for one 128-byte line and
carrying at most ``LANES_PER_REQ`` lanes. Every valid lane of the copy is in
exactly one request. ``l1_req_sector`` has bit h set when some lane of the
request has its chunk in half h. A request whose lanes all have source size 0
is not sent to the L1; the ACU completes it itself with zero data. How lanes
are split between requests, and the order of requests and of tags, is free.
Throughput requires that the lanes of one line are gathered into as few
requests as ``LANES_PER_REQ`` allows, one request a cycle.

Groups, commits and waits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each warp has four commit groups used as a ring. One of them is open. A copy
belongs to the warp's group that was open when its beat 0 was accepted. A
commit closes the open group and opens the next one.

A group is complete when every copy in it has landed (every byte written to its
bank) and every older group of the warp is complete. A wait with count N
releases once at most N of the warp's committed groups are incomplete. Groups
committed after the wait count too. Because groups complete in order, these are
always the N newest committed groups. A commit with no copy in its group makes
an empty group, which completes as soon as the older ones have.

A warp can have at most four groups that are not complete, the open one
included. A commit that would open a fifth group is accepted and held: from
the next cycle ``cp_ready`` is low until the warp's oldest group completes, and
the commit then takes effect. Copies and commits of other warps wait behind
it.

The release of warp w is a one-cycle pulse on ``rel_valid[w]``. It comes no
earlier than two cycles after the wait is accepted, and:

* if the wait can release when it is accepted, at most 4 cycles after it is
  accepted,
* otherwise at most 4 cycles after the last bank write that lets it release.
  Seen at the ports, with no LSU access to the banks concerned and no other
  copy traffic, that is at most 12 cycles after the last L1 beat of the groups
  concerned is accepted, and 3 more for each further row write that those
  groups leave at one bank. A copy whose requests are all completed locally
  lands within 12 + 3n cycles of its last beat, for n requests.

A warp must not send a second wait before the first has released. If it does,
the second replaces the first and one release is given, or two when the first
wait's release comes in the first or second cycle after the second wait is
accepted. Each of the two then comes at a time that the rules above allow for
its own wait. Copies and commits of a warp with a pending wait are handled
normally.

Data visible to the LSU
~~~~~~~~~~~~~~~~~~~~~~~

Once a wait has released, an LSU read accepted in the same cycle or later
returns the data of every copy in the groups that the wait covered. Before the
release, the copy's bytes may be old or new. When two valid lanes of one copy,
or two copies that are not separated by a released wait, write the same byte,
the byte ends with one of the values written; which one is free.

L1 port
-------

``l1_req_valid`` stays high, with its fields unchanged, until the request is
accepted. The L1 returns one beat for each bit of ``l1_req_sector``, in any
order and at any time, with the request's tag. ``l1_ret_ready`` is a register.
It is low in reset, and may be low when the return unit is busy. In steady
state with 16-byte coalesced copies it stays high, so that one beat is taken
every cycle.

A beat whose tag has no request outstanding, or whose half was not asked for
or has already been returned, is accepted and dropped. It writes nothing and
changes no count but ``BEATS``.

At most ``REQ_LIMIT`` requests are outstanding, counting from acceptance on
``l1_req_*`` to the processing of the request's last beat. Requests completed
locally count too. Requests already formed when a lower limit arrives, at most
two, are still sent, and the limit holds once none of them waits at the port.

LSU port
--------

Bank b serves slot b. A read accepted at edge t returns ``lsu_rdata`` with
``lsu_rvalid`` high in cycle t+5 exactly, for every bank. The data is the
16-byte half ``lsu_half`` of the row as it stands after all LSU writes
accepted before the read.

A write is a read-merge-write of the row: the bytes whose ``lsu_wmask`` bit is
set take ``lsu_wdata`` and the rest keep their value. It uses two bank cycles,
so ``lsu_ready[b]`` is low in the cycle after each accepted write. An access
accepted after the write sees its data.

``lsu_ready[b]`` is a register. Besides reset and the cycle after a write, it
is low when the bank reserves cycles for a copy write that has waited too
long (below). The LSU always wins a bank cycle against copy writes.

Copy writes and progress
~~~~~~~~~~~~~~~~~~~~~~~~

Copy writes use the bank cycles that the LSU leaves free. A copy write that
covers the whole 32-byte row takes one bank cycle. A partial one reads the row
in one free cycle and writes the merged row in a later free cycle; if an LSU
write to the same row is performed in between, the row is read again.

Once a copy write waiting at a bank has been the oldest for 32 cycles, the bank
keeps ``lsu_ready[b]`` low for two consecutive cycles (one for a whole-row
write), not counting the low cycle after an accepted write. The two bank cycles
that this frees come back to back, so the read and the write of the merge
cannot be split by an LSU write, and the copy write retires. A bank that the
LSU writes as often as ``lsu_ready`` allows therefore still retires one copy
write at least every 40 cycles.

When the LSU and a copy write the same bytes, an LSU write accepted before
the copy's lane is accepted is overwritten by the copy. One accepted after
that and before the release of the wait that covers the copy leaves either
value, and one accepted after the release wins.

AHB-Lite slave
--------------

Every transfer of ``hsize`` = 2 to an address in the map below gets an OKAY
response with no wait states. Any other size, an address outside the map, or
an address that is not a multiple of 4 gets the two-cycle ERROR response.
Writes to read-only registers are ignored with OKAY. BUSY and IDLE transfers
get a zero-wait OKAY; NONSEQ and SEQ are handled alike.

======= =========== ==== ====== ===========================================
Address Name        Type Reset  Fields
======= =========== ==== ====== ===========================================
0x000   CTRL        RW   0x3    bit 0 COPY_EN, bit 1 COUNT_EN
0x004   REQ_LIMIT   RW   tags   bits [8:0]
0x008   STATUS      RO   0      bits [8:0] requests in flight; bit 16 the
                                clk_sm domain is in reset
0x00C   COPIES      RO   0      copies accepted (beat 3 of a copy)
0x010   REQUESTS    RO   0      requests formed, local ones included,
                                counted before the L1 accepts them
0x014   BEATS       RO   0      L1 beats accepted, dropped ones included
0x018   WRITES      RO   0      copy row writes retired in the banks
0x01C   RELEASES    RO   0      wait releases
======= =========== ==== ====== ===========================================

Unused bits read 0. ``REQ_LIMIT`` acts as 1 when it is 0 and as the number of
tags when it is larger. Writing it below the number of requests in flight
cancels nothing. The at most two requests already formed are still sent, and
no further request is formed until fewer than the limit are in flight.

The counts are 32 bits wide and wrap. They count in the clk_sm domain while
``COUNT_EN`` is 1 there, and are copied into the clk_fab domain as a snapshot
at least once every 32 clk_fab cycles while both domains run. A read returns
the latest snapshot at once, without waiting for the clk_sm domain, and
``STATUS`` comes from the same snapshot but for bit 16.

Settings written over the AHB reach the clk_sm domain within 16 clk_sm cycles
after the write's data phase.

Resets
------

Each reset asserts its domain's reset at once, asynchronously, and releases it
at the second rising edge of the domain's clock after the reset input rises.
Every ready output of a domain (``cp_ready``, ``lsu_ready``,
``l1_ret_ready``; ``ahb_hreadyout``) is low in every cycle in which that
domain is in reset, so no port accepts a transfer then, and ``l1_req_valid``,
``lsu_rvalid`` and ``rel_valid`` are low. The ready registers rise at the third
edge, so a transfer offered from then on is accepted at the fourth rising edge
after the reset input rises.

A reset of the clk_sm domain alone:

* empties the warp buffers and the command slot, drops every outstanding
  request and queued copy write, and clears every group and pending wait
  (no release is given for them),
* leaves the bank contents as they are, apart from copy writes in progress,
* drops LSU reads in flight; an LSU write accepted before the reset is still
  performed,
* sets the counts to 0,
* sets the clk_sm copies of CTRL and REQ_LIMIT to their reset values, and
  reloads them from the AHB registers within 16 cycles after it ends, provided
  clk_fab runs.

The L1 shares ``sm_rst_n`` and drops its requests too. A beat that still
arrives afterwards is dropped as above.

A reset of the clk_fab domain alone sets CTRL and REQ_LIMIT to their reset
values, which the clk_sm domain takes within 16 clk_sm cycles after the reset
ends, and clears the snapshot. Copies in progress go on and complete. An
address phase that the bus presents while the clk_fab domain is in reset is
recorded; ``hreadyout`` stays low until the reset ends and the transfer is then
performed. A transfer in its data phase when the reset asserts is held the same
way and performed after it.

A read of a count while the clk_sm domain is in reset returns the last
snapshot, with no wait state, and ``STATUS`` bit 16 is 1. Bit 16 shows a clk_sm
reset when ``sm_rst_n`` is low for at least two clk_fab cycles, and follows the
domain's reset within three clk_fab cycles. After a clk_fab reset it reads 0
until it has caught up.

Modes
-----

============ ========= ======= =================================================
Mode         test_mode scan_en Clocks
============ ========= ======= =================================================
func         0         0       clk_sm and clk_fab, clock-gated
shift        1         1       each flop on the test clock of its chain group
capture      1         0       tclk0 for every flop
============ ========= ======= =================================================

The SRAMs are deselected whenever ``test_mode`` is 1. The banks keep their
contents and stay deselected after test mode until the end of the first clk_sm
domain reset that is in progress when ``test_mode`` falls or begins after it.
A reset applied while ``test_mode`` is 1 does not count. The pending table
holds no request across a clk_sm reset, so its macros are deselected only while
``test_mode`` is 1.
While ``test_mode`` is 1 each reset input acts on its domain directly, without
the synchronizer, so the ready and valid outputs of a domain are low exactly
while its reset input is low.
The chip's test controller stops all three test clocks low while ``scan_en``
changes, and changes ``test_mode`` only with every clock stopped. After test
mode, both resets must be applied before functional use.

Where requests meet
-------------------

================================================ =============================================
Case                                             Outcome
================================================ =============================================
LSU and copy write on one bank in one cycle      the LSU is served; the copy write waits
LSU write and copy write on one row, partial     the copy reads the row again after the LSU
copy write read before the LSU write             write, so the LSU's other bytes survive
LSU write and copy on the same bytes             the copy's value if the LSU write is accepted
                                                 before the copy's lane, either value if
                                                 after that and before the release of the
                                                 wait that covers the copy, the LSU's value
                                                 if after that release
LSU write, then an access on the next cycle      ``lsu_ready`` is low on the next cycle; an
                                                 access one cycle later sees the write
Copy write the oldest at its bank for 32 cycles  two reserved bank cycles, see above
Two lanes of one copy on the same bytes          one of the values; which is free
Two copies on the same bytes, no wait between    one of the values; which is free
Two copies on the same bytes, a released wait    the later copy's value
between them
Commit with no copies                            an empty group
Wait with nothing outstanding                    release within 4 cycles
Wait while its copy is still in a warp buffer    the copy belongs to the group that was open
                                                 at its beat 0 and the wait waits for it
Commit that would open a fifth group             held; ``cp_ready`` low until a group frees
Copy with no valid lane                          accepted; adds nothing to its group
Lane with source size 0                          writes z zero bytes
Request whose lanes all have source size 0       not sent; completed locally
Beat for a tag with nothing outstanding          accepted and dropped
``REQ_LIMIT`` written below the number in flight no cancellation; up to two formed requests
                                                 are still sent, and issue resumes below it
Count read while clk_sm is in reset              last snapshot, OKAY, no wait state
AHB address phase during clk_fab reset           held, performed after the reset
Reset of one domain alone                        see Resets
``scan_en`` or ``test_mode`` change              only with the test clocks stopped low
================================================ =============================================
