Design review
=============

The plan was checked against the requirements by working concrete cases
through it. Each row below is a fault shown with a failing case, the change
made to the plan, and the test or run that covers it. Test names are the
bench's ``+test=`` runs (doc/verification.rst).

First review
------------

==== ======================================= ======== ============================================ ===========================
ID   Failing case                            Severity Fix                                          Covered by
==== ======================================= ======== ============================================ ===========================
DR-1 Warp 9 copies into buffer 1 while       high     A copy is stamped with its warp's open group  ``dr_groups``: copy, commit,
     buffer 0 is coalesced, then commits and          at beat 0 and charges it one token until its  wait 0 with the other buffer
     waits 0. The commit closed group 0 with          last request issues. Commit and wait are      busy and ``l1_req_ready`` low
     a count of zero, and the wait released           handled in arrival order.                     for 20 cycles
     about 100 cycles before the data landed.
DR-2 Eight warps each wait on one write       high     ``rel_valid[47:0]``, one bit a warp. The      ``dr_drain``; every release
     queued behind the LSU at a different              tracker takes eight completions a cycle and   in ``random`` is checked
     bank. When the LSU stops, all eight               judges every warp every cycle.                against its bound
     retire on one edge; a release port of
     one warp a cycle released the eighth
     10 cycles later.
DR-3 ``cp_ready`` held low for a commit       high     ``cp_ready`` is a register of state only.     ``dr_groups`` (fifth group);
     that would open a fifth group was                 The commit is accepted into a command slot    placed timing of ``cp_``
     combinational from ``cp_op`` and                  and held there.                               outputs
     ``cp_warp``: 170 ps left for a decode,
     a 48-way OR and a wire.
DR-4 An SM reset alone in mid-traffic left    high     The L1 shares ``sm_rst_n``; beats for         ``reset_sm``, ``reset_fab``
     stale state: a late beat was taken into           unallocated tags are dropped; counters never
     a new request, a counter went from 0 to           go below zero; reset opens every clock gate;
     255, gated flops kept their values, and           reset asserts at once and every ready output
     ready outputs stayed high for two cycles          is low while its domain is in reset.
     of reset.
DR-5 With the LSU on bank 3 every other       medium   The return unit merges all chunks of a beat   ``dr_progress``
     cycle, a two-cycle read-merge-write               that share a row; a full row is a plain
     never found its slot; 8-byte coalesced            write. A partial write reads into a merge
     copies made eight read-merge-writes a             register in any free cycle and writes in the
     beat (125 beats per 1,000 cycles).                next. A write waiting 32 cycles reserves
                                                       bank cycles.
DR-6 At 4 lanes a request, the coalescer      medium   Match vectors per buffer; the next-leader     ``workload`` at 4 lanes and
     lost a cycle at each buffer switch: 889           compare takes the other full buffer's first   ``make bench-lanes8``
     beats per 1,000 cycles.                           lane when the current one has none left.
DR-7 The clk_fab flops (200 to 320) could     high     They join a clk_sm chain of the same group    chain-length check; shift
     not form a chain within 5% of about 417.          behind a lockup latch.                        simulation of every chain
DR-8 The clk_fab tree broke the 80 ps skew    medium   The clk_fab tree is built to its group's      skew measurement per shift
     of its shift group: 130 ps of insertion           clk_sm insertion delay.                       group; hold in shift
     against about 450 ps.
DR-9 Three bank pairs from x = 22 ended at    medium   19 um channels, a 20 um corridor, 1 um        floorplan check in CI
     281.5 um with no halo, outside the                halos, macros on whole rows, and a larger
     outline.                                          tracker zone.
==== ======================================= ======== ============================================ ===========================

Second review
-------------

==== ======================================= ======== ============================================ ===========================
ID   Failing case                            Severity Fix                                          Covered by
==== ======================================= ======== ============================================ ===========================
R2-1 Warp 3 commits G0 (slow L1 return) and   high     A group is complete only when its count is    ``dr_groups`` (G0 slow, G1
     G1 (fast), then waits with N = 1. G1              zero and every older group of the warp is     fast, wait 1; commit behind
     lands first, one committed group is               complete. The wait rule and the four-group    an incomplete G0)
     incomplete, and a count-only rule                 limit both use it, so groups retire in
     released the wait before G0 landed. The           order.
     four-group limit let a commit reuse
     G0's live counter.
R2-2 One beat writes rows in banks 0 and 1.   high     Each beat charges the group once for every    ``dr_drain``, ``random``
     The LSU holds bank 1 for 30 cycles. No            row write it queues and removes the request's
     unit knew which write was a request's             own charge once its last beat is queued.
     last, so the group was discharged when            Every bank slice discharges one count for
     bank 0 wrote, 30 cycles early.                    each write it retires.
R2-3 A partial copy write to row 5 of bank    high     An overdue partial write reserves two         ``dr_progress`` (LSU writing
     0 with the LSU writing row 5 as often             consecutive bank cycles, not counting the     the same row as often as
     as allowed: each forced cycle was spent           low cycle after an LSU write, so its read     ``lsu_ready`` allows)
     on a read, the next LSU write made the            and write come back to back.
     merge stale, and the copy never landed.
R2-4 A write address phase accepted in the    medium   The address-phase capture has priority over   ``reset_fab``
     cycles that the ACU's synchronizer holds          the domain reset; ``hreadyout`` is low until
     the fabric domain in reset was lost with          the reset ends and the transfer is then
     an OKAY response.                                 performed.
R2-5 A copy with no valid lane charged its    medium   The token is discharged when the coalescer    ``dr_groups`` (empty copy)
     token and issued no request, so its               takes up a buffer with no valid lane.
     group never completed and four such
     groups blocked ``cp_ready`` for all warps.
R2-6 The effect of one domain's reset on      medium   Settings cross continuously and reload into   ``reset_sm``, ``reset_fab``
     settings and traffic was open: the SM             clk_sm after either reset; a fabric reset
     copy of the settings could differ from            restores the register defaults and stops
     the AHB's, and a count read could wait            nothing in progress; AHB reads return the
     on a clk_sm domain in reset.                      last snapshot at once.
==== ======================================= ======== ============================================ ===========================
