Design review
=============

The plan was read against the requirements by readers who had no part in
writing it, each working concrete cases through it. The table keeps every fault
that was shown with a failing case, and the fix that the specification now
carries. Rows R1 to R11 come from the first review and S1 to S5 from the second.
Rows G1 to G3 were found after RTL freeze, G1 by reading the group engine and
all three by the bench run ``limit_race``, which is now in the bench's list. Row G4 was found by
the bench run ``lane_late`` of ECO 1 (release 1.1), which is now in the bench's list.
Rows G5 to G7 were found by a review of G4's fix, by reading, by a reviewer who
had no part in the fix and read the requirements, the specification's Rebalance and
Schedule sections and the patch. Row G8 was found by a directed case of tenant limit
writes on a saturated bank with the rebalance off, which the bench run
``limit_displaced`` repeats. The last two columns name the test or run
that covers the row and its current result, with the run and commit.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Two operations on one entry accepted five cycles apart. The second reads
       at the edge that writes the first, outside a compare that spans D1 to
       D4, so the first debit is lost. A rotation over five tenants loses every
       other debit, and the same holds between a dequeue and maintenance.
     - serious
     - One update pipeline per memory, shared by dequeues and maintenance, with
       a five-deep history of D5 results and a compare against D2 to D6.
     - Pipeline model check (distance five case); bench run ``hazards``
       (distances 1 to 6, dequeues and maintenance mixed)
     - ``hazards`` passes in run r11 (6f9e619); the model check passes as
       recorded in Landing-RRB model check of the bucket update rules, Results,
       outside run r11
   * - R2
     - One maintenance operation per cycle cannot carry 1,024 tenant and 128
       group rewrites plus sweeps in 1,024 cycles. The group memory is read by
       every dequeue and has about 65 free slots a period at 1.19 Gpps, and a
       forwarded read frees no write slot.
     - serious
     - A maintenance path per bank and one for the group memory; rewrites are
       posted without waiting; a rewrite merges into a dequeue of its entry;
       a steal drops ``deq_ready`` a cycle ahead, at most once in 128 cycles.
     - Message model check; bench run ``rewrite`` (every rate of eight groups
       changed under line-rate spread traffic, and traffic on one bank)
     - ``rewrite`` passes in run r11 (6f9e619); the model check passes as
       recorded in Landing-RRB model check of the bucket update rules, Results,
       outside run r11
   * - R3
     - A rewrite skipped for unchanged rates also skipped the capture, so a
       converged tenant's estimator froze and its counter overflowed; an idle
       entry was never touched and its timestamp wrapped.
     - serious
     - Free-running byte counts captured every period, a dirty bit for idle
       tenants, only the rate write skipped, and a refresh of every entry
       within half the timestamp range.
     - Bench run ``converge``; elapsed-time assertion in the bench; model
       check at reduced timestamp width
     - ``converge`` passes at two lanes in run r11 (6f9e619), with the
       assertion in every run; the model check passes
       as recorded in Landing-RRB model check of the bucket update rules,
       Results, outside run r11
   * - R4
     - One dequeue drives tenant, group and class below zero together; three
       words leave in cycles 8, 9 and 10 against the 8-cycle bound, and a steal
       that held an accepted event added a cycle.
     - serious
     - Tenant and group words from the D5 compare, the class word from flops
       in D3, a direct load of the output register, and no steal ever holds an
       accepted event.
     - Bench run ``burst``; goal on ``bench_max_elig_latency_cycles``
     - ``burst`` passes in run r11 (6f9e619); the goal is met at 8 cycles
   * - R5
     - Eligibility by sign makes a node at its cap change twice per packet;
       eighty capped tenants need 2.38 G words/s against 1.2 G/s out.
     - serious
     - Hysteresis at one maximum frame of tokens, one pending word per node,
       falling words first, no change lost, ``deq_ready`` never held by the
       output.
     - Bench run ``capped`` with long ``elig_ready`` stalls
     - ``capped`` passes in run r11 (6f9e619)
   * - R6
     - Thirty-two groups capped at 10 Gb/s need about 19.5 M recovery sweeps
       a second, but the group memory gives at most 10 M, so they reach about
       half their rate.
     - serious
     - ``group_wake`` computes each ineligible group bucket's recovery cycle
       and reports it without a memory access.
     - Bench run ``groups``
     - ``groups`` passes in run r11 (6f9e619)
   * - R7
     - A ring write of a tenant's maximum lands between a lane's read and
       write-back of its estimator word, and the old limit returns.
     - serious
     - Limits are written only outside the rebalance window; the station holds
       one request and answers a second with a retry.
     - Bench run ``config``
     - ``config`` passes in run r11 (6f9e619)
   * - R8
     - ``rst_n`` asserts just after an edge with ``deq_valid`` high, and a
       ready from a synchronously reset flop takes a transfer while the logic
       is in reset.
     - serious
     - Superseded by S5: the reset is synchronized on assertion too, the
       handshakes fall from their flops at the first edge and the logic is
       reset from the next.
     - Bench run ``resets``
     - ``resets`` passes in run r11 (6f9e619)
   * - R9
     - Eight cycles per group use the whole 1,024-cycle bound and leave no room
       for the drain, the last class node and the class level.
     - serious
     - Seven cycles per group (896), the rest in the remaining 128; 56/L cycles
       per group at L lanes.
     - ``FIGURE rebalance_cycles`` of the workload run; goal on
       ``rebalance_lane_cycles``
     - 3,843 cycles at two lanes, 7,686 lane cycles of at most 8,192, in run
       r11 (6f9e619)
   * - R10
     - Saturating ``tokens + refill`` at the cap before the debit: with cap
       10,000, tokens 9,000, refill 5,000 and length 1,500 it gives 10,000
       instead of 8,500.
     - moderate
     - ``min(tokens + (refill - L), cap - L)``, both terms formed in D4.
     - Reference model test of the example; bench scoreboard at full buckets
     - the reference model tests pass in the CI run on 6f9e619, and the
       scoreboard in every run of r11
   * - R11
     - The size split put 53,000 instances outside the lanes, which gives
       61,000 at two lanes against the stated 55,000.
     - moderate
     - About 5,000 instances a lane and 45,000 fixed, checked by synthesis at
       eight and at two lanes.
     - Synthesis at both lane counts (run s1), and the netlist of run r11
     - missed: 180,938 cells at two lanes in run r11 (6f9e619) against 55,000;
       the corrected estimate is given in Landing-RRB specification, Size
   * - S1
     - The history held only tokens and the timestamp. Two 64-byte packets of
       one tenant in cycles 0 and 1 both read count 1,000 and both write
       1,064; a rewrite in cycle 0 is overwritten by a dequeue of cycle 3 that
       read the old rates.
     - serious
     - The whole word is forwarded: rates in time for the D3 multiply, the
       byte count through its own add in D5, ok bits with the tokens.
     - Pipeline model check with the tokens-only variant kept as a failing
       fault; bench run ``hazards``
     - ``hazards`` passes in run r11 (6f9e619); the model check passes as
       recorded in Landing-RRB model check of the bucket update rules, Results,
       outside run r11
   * - S2
     - A core reset alone clears the last-sent state while the scheduler runs
       on, leaves old timestamps in the SRAMs against a restarted counter,
       and after power-up or MBIST leaves random or March data as tokens and
       rates.
     - serious
     - After a core reset or MBIST every macro entry is initialized while
       ``deq_ready`` is low, then all 1,168 node states are sent; the queue
       manager resends its backlog.
     - Bench run ``resets``
     - ``resets`` passes in run r11 (6f9e619)
   * - S3
     - Two tenants saturate bank 0, so the other 126 dirty tenants there cannot
       be captured within the 1,024-cycle rebalance; waiting takes about
       16,000 cycles and a zero gives away guarantee in use.
     - serious
     - The lanes never wait for a capture; an uncaptured tenant keeps its EWMA
       and dirty bit, and its next capture divides the difference by the
       periods missed; captures oldest first.
     - Bench run ``rewrite`` (traffic on one bank)
     - ``rewrite`` passes in run r11 (6f9e619)
   * - S4
     - With bank 0 saturated, about 119 rewrites must wait with two rates each,
       about 4,760 flops, and a small store either stalls the lane or drops
       rates.
     - serious
     - A pending bit per tenant; the rates are derived again from the
       estimator word and the group's result in the scratch memory when a slot
       or a dequeue comes.
     - Bench run ``rewrite`` (traffic on one bank)
     - ``rewrite`` passes in run r11 (6f9e619)
   * - S5
     - ``deq_ready`` and ``elig_valid`` gated by the asynchronous reset change
       at any time, inside the setup and hold window of the scheduler's flops,
       so the scheduler can record a transfer that the block never saw.
     - serious
     - Reset assertion is synchronized too; both outputs fall from flops at an
       edge and the logic is reset from the next edge.
     - Bench run ``resets``; the outputs are timed as registered ports in
       every mode
     - ``resets`` passes in run r11 (6f9e619), and sign-off slack passes 96 of
       96 items in every mode
   * - G1
     - A group limit write that meets the merge read or the staged load of a
       queued rewrite of its group is lost, because that rewrite carries the
       limits read before the write and clears the pending bit. The bench run
       ``limit_race`` lost 2 of 512 writes on 6f9e619.
     - serious
     - The group engine matches each limit or final write with the queued
       rewrites a cycle ahead, from registered compares: a staged rewrite of
       the group is dropped and read again, a merge read in flight leaves the
       bit set, and an offered rewrite is marked stale.
     - Bench run ``limit_race`` (all 128 offsets of the window); the pending
       bit checker of ``make bench-checked``; ``make pending-proof`` (24 cycles
       from reset)
     - passes in run r13 on e172df6
   * - G2
     - Four of 512 groups written without dequeues did not load the limit
       write's rewrite within one refresh round of 32,768 cycles in
       ``limit_race``. With the group memory saturated by dequeues, a due
       refresh took every stolen slot ahead of the staged rewrite (traced on
       6f9e619: 679 of 735 accepted operations found a refresh due).
     - serious
     - The rewrite of the entry that the refresh reaches next is read ahead
       and sent in place of that refresh, so a rewrite loads within one
       refresh round.
     - Bench run ``limit_race``
     - passes in run r13 on e172df6
   * - G3
     - With G2's change, a rewrite offered in place of a refresh and then
       marked stale by a second limit write could be taken after a merge of
       the new limits had cleared the bit, so the old maximum was loaded over
       the merged rates (2 of 128 writes lost in ``limit_race``).
     - serious
     - A merge leaves the bit set while a stale rewrite of its group is
       offered or a taken rewrite of it is still held in the slot arbiter.
     - Bench run ``limit_race``; ``make bench-checked``. Since ECO 1 the run
       ends with four merges placed while a stale rewrite of their group
       waits, two while it is offered and two while it is held in the slot
       arbiter, and a later dequeue must load the second write.
     - passes in run r13 on e172df6; the held trials reach all four cases
       and pass on the RTL of release 1.0 (ECO bench of 400c614), and the
       fault ``held_rewrite_merge`` loses all four second writes
   * - G4
     - Tenant rewrites load late through the refresh. With bank 1 saturated by
       dequeues and the maximum of its 64 idle tenants written over the ring
       (answers at cycles 2,060 to 5,384), ``lane_late`` found 20 writes not
       in the bucket 32,768 cycles after their answers and 8 loaded 33,931 to
       37,146 cycles after them. A refresh offered in the rebalance window
       carries no rewrite, because the lanes derive none there, and with
       every other steal taken by configuration reads the round is four
       periods, so the same tenants meet the window in every round: tenant 745
       (answer at cycle 4,487) was refreshed at cycles 42,092 and 74,860, both
       933 cycles into the period, whose window is the first 3,843, and still
       held maximum rate 0 instead of 9,376 at cycle 97,298. At eight lanes
       the window uses the lane's one estimator port in every cycle, and the
       same run left 2 writes unloaded and 3 late on f30e0fa.
     - serious
     - The lane derives the rewrite of the next refresh entry in the
       rebalance window too, as the group engine does since G2, with its
       estimator read on a bank that the window leaves idle in that cycle and
       its scratch read in a cycle that the group engine leaves. A lane with
       one bank takes round 3's word from round 2's read and gives round 3's
       port cycle to that estimator read. A staged rewrite stays through the
       window. The group engine marks a scratch word from its head write to
       its result write, and a rewrite read from a marked word takes the
       backlog flag of the tenant's step and leaves the pending bit set. A
       derivation whose estimator read a limit access displaces is asked for
       again, and a limit write does not evict the staged rewrite of the
       refresh entry.
     - Bench run ``lane_late`` at two lanes in the bench's list, and at eight
       lanes on a copy of the top whose ``LANES`` default is 8. No run fails
       without the marked-word rule, the second read or the kept refresh
       rewrite, which are closed by reading.
     - passes on 73b1ecd, worst delay 23,368 cycles at two lanes in sign-off's
       bench and 26,403 cycles at eight lanes in the simulator; fails at eight
       lanes on f30e0fa
   * - G5
     - A limit write made while an older rewrite of the same tenant is
       offered on the maintenance port is lost. On a saturated bank the
       staged rewrite of entry 40 is offered in place of its refresh, the
       ring writes a new maximum for the tenant before the steal that takes
       it, and with the refresh entry's rewrite kept nothing is staged and
       the pending bit is set. The steal then takes the old rewrite without
       a stale mark and clears the bit, so the new maximum never loads.
     - serious
     - A limit write whose tenant matches the offered rewrite marks it stale,
       as a final does and as the group engine does. A stale rewrite loads
       without clearing the pending and owed bits.
     - Bench run ``limit_offered`` (second maxima of 16 tenants swept around
       their refresh)
     - fails on f30e0fa (3 of 16 second maxima lost); passes on 73b1ecd at two
       and eight lanes
   * - G6
     - A redo whose estimator read is decided one cycle after a limit
       access, when only the access's late valid is high, is not displaced.
       Its read takes the old word, and its rewrite later replaces the
       configuration's staged rewrite of the same entry and clears the
       pending bit, so the write is lost. A merge read in that cycle loses it
       the same way.
     - serious
     - Merge and redo reads give way to the whole limit access, from its read
       to its write-back. A redo carries a doubt flag from its request to its
       rates stage, which a limit write or a final of its tenant sets, and a
       doubted redo is dropped there and its refresh entry asked for again.
     - No run of the bench's list fails without these rules, which are closed
       by reading
     - fixed on 73b1ecd; no bench run
   * - G7
     - At eight lanes a redo can hold a scratch answer from early in the
       rebalance window until the window's sequence ends, and then stage the
       old share over the final's new one.
     - moderate
     - A lane with one bank reads the estimator for a redo in round 3's port
       cycle, so a redo no longer waits for the end of the window's
       sequence, and a final of the redo's tenant while the redo is in flight
       drops it, as in G6.
     - No run fails without the doubt flag, which is closed by reading
     - fixed on 73b1ecd; no bench run
   * - G8
     - A limit write's rewrite displaced from the staging register by a later
       limit write or by the refresh entry's rewrite lives on only as a
       pending bit, which does not record that it came from a limit write.
       Derived again from the estimator word and the scratch share, or merged
       into a dequeue, it loads the water-filling minimum. With the rebalance
       off, bank 7 saturated and the limits of tenants 943, 887 and 71 written
       back to back, the three held minimum rate 0 for good instead of
       304,160, 191,712 and 263,648.
     - serious
     - A per-tenant owed bit records a limit write. Every rewrite derived
       again for that tenant, for a refresh, the scan or a merge, loads
       ``cfg_min << 5`` and ``cfg_max << 5``, and only the load of a rewrite
       read after the write, or a final of the rebalance, clears the bit.
     - Bench run ``limit_displaced``
     - fails on f30e0fa (3 of 4 tenants); passes on 73b1ecd at two and eight
       lanes
