Landing-RRB specification
=========================

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from a minimum and a maximum token bucket at each of three
levels of a fixed tree, tells the scheduler when a node gains or loses
eligibility, and every 8,192 cycles moves unused guarantee to backlogged
siblings. The block is one flat level, ``rrb``, in ASAP7 at 1.2 GHz, with full
scan, March C- memory BIST on all 28 macros and an IEEE 1149.1 TAP. Ports,
registers and the ring packet format are given in the interface description
(Landing-RRB interface, all sections). This document gives the behaviour, the
number formats, the pipeline and the unit boundaries.

Tree
----

The tree has a fan-out of eight at every level. Tenant ``t`` (0 to 1,023)
belongs to group ``t[9:3]``, group ``g`` to class node ``g[6:3]`` and class node
``n`` to port ``n[3]``, so the class field of a dequeue is ``t[8:6]`` and its
port field ``t[9]``. The group, class and port fields of a dequeue are compared
with the tenant. A dequeue whose fields disagree is still debited from its
tenant's own ancestors, and it increments the saturating error counter
``TREE_ERRORS``.

The eight siblings of group ``g`` sit at entry ``g`` of the eight tenant banks
(bank ``t[2:0]``, entry ``t[9:3]``), so the rebalance lanes work on one group
at a time and their results are summed by one adder tree.

Number formats
--------------

All arithmetic is fixed point in core clock cycles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit of the least significant bit
     - Range
   * - Tokens (bucket content)
     - 26, signed
     - 1/16 byte
     - -2 MB to +2 MB
   * - Bucket fill rate
     - 20
     - 2^-14 byte per cycle
     - 0 to 64 bytes per cycle (614 Gb/s)
   * - Estimator rate (EWMA, configured minimum and maximum)
     - 15
     - 2^-9 byte per cycle (18.75 Mb/s)
     - 0 to 64 bytes per cycle
   * - Timestamp
     - 17
     - one cycle
     - modulo 131,072
   * - Byte count
     - 17
     - 16 bytes
     - modulo 2 MB
   * - Bucket depth (register)
     - 21
     - one byte
     - 0 to 2 MB - 1
   * - Packet length
     - 15
     - one byte
     - 0 to 32,767

An estimator rate ``r`` is the bucket fill rate ``r << 5``. A byte count
difference taken over one rebalance period of 8,192 cycles is, without scaling,
a rate in estimator units, because 16 bytes / 8,192 cycles is 2^-9 byte per
cycle. A dequeue adds ``(length + 8) >> 4`` to its tenant's byte count, which
rounds to the nearest 16 bytes.

Buckets
-------

Every node (tenant, group, class node) has a minimum bucket and a maximum
bucket. Each bucket has tokens, a fill rate and a depth. The depth is set per
level and per kind by the six depth registers; the cap of a bucket is
``depth * 16`` in token units.

Refill
~~~~~~

An operation accepted in cycle ``c`` on a bucket last updated at timestamp
``s`` refills it by::

    elapsed = (c - s) mod 2^17
    coarse  = elapsed with every bit below its eight most significant ones cleared
    refill  = min((rate * coarse) >> 10, 2^26 - 1)

An elapsed time below 256 cycles is used exactly. A longer one keeps its eight
leading bits, so the refill is never larger than the exact one and
less than 1/128 (0.78%) smaller. This cuts each rate multiply to 20 by 8 bits plus a shift, and
busy buckets, which are updated every few cycles, see no error at all.

The timestamp written back is ``c mod 2^17``. The background refresh keeps
``elapsed`` below 2^16 for every entry (see the slot budget), and the testbench
asserts that no refill sees an elapsed time of 2^16 or more.

Debit and saturation
~~~~~~~~~~~~~~~~~~~~

A dequeue of ``length`` bytes (``L = length * 16`` token units) on a bucket
holding ``tokens`` sets::

    tokens' = max(min(tokens + (refill - L), cap - L), -2^25)

Both ``refill - L`` and ``cap - L`` are formed a cycle ahead of the sum, so the
single-cycle loop is a select, one add, a compare and a select. Taking the
minimum against ``cap - L`` rather than saturating ``tokens + refill`` first
gives the right result when the bucket is at its cap: with cap 10,000, tokens
9,000, refill 5,000 and length 1,500 the bucket holds 8,500. A maintenance
operation applies the same formula with ``L = 0``.

Eligibility and hysteresis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket has an ok bit that is kept in the bucket word. After an update:

* an ok bucket becomes not ok when its tokens are below zero;
* a bucket that is not ok becomes ok when its tokens reach
  ``MAX_FRAME * 16`` or more;
* otherwise the bit keeps its value.

The node state is the pair ``(min_ok, max_ok)``. A change of the pair is
reported as an eligibility word ``{level, node, min_ok, max_ok, cause}``. The
cause is 0 for a dequeue, 1 for a refill by a sweep, a refresh, a wake-up of a
group or the per-cycle refill of a class node, 2 for a rate rewrite from the
rebalance, and 3 for a configuration write or the initialization. A
dequeue's word has cause 0 also when the dequeue loads a rewrite, and a
maintenance operation that loads a rewrite has that rewrite's cause. Because a
bucket served at its cap must refill a full frame before it becomes ok again, a
node changes state about twice per bucket depth, not twice per packet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Word
     - Instances
   * - Tenant buckets
     - fakeregfile_128x64 (1R1W)
     - 16, eight banks of two
     - bucket word, 128 bits
     - ``g_bank[b].u_bucket_lo``, ``g_bank[b].u_bucket_hi``
   * - Group buckets
     - fakeregfile_128x64
     - 2
     - bucket word, byte count zero
     - ``u_group_lo``, ``u_group_hi``
   * - Tenant estimators and limits
     - fakeram7_128x64 (single port)
     - 8
     - estimator word, 64 bits
     - ``g_bank[b].u_estimator``
   * - Group limits
     - fakeram7_128x64
     - 1
     - estimator word, with ``last_count`` holding the group's minimum rate
       and ``missed`` the cause of its next rewrite
     - ``u_group_limits``
   * - Water-filling scratch
     - fakeram7_128x64
     - 1
     - per-group results
     - ``u_scratch``

Class-node state (tokens, rates, ok bits, limits and EWMA of the 16 nodes) is
held in flops.

The bucket word is, from bit 127 down: ``max_ok``, ``min_ok``,
``byte_count[16:0]``, ``stamp[16:0]``, ``max_rate[19:0]``, ``min_rate[19:0]``,
``max_tokens[25:0]``, ``min_tokens[25:0]``. Bits 63 to 0 are held in the low
macro and bits 127 to 64 in the high macro of the pair, which are always read
and written together. The estimator word is, from bit 63 down: ``missed[1:0]``,
``ewma[14:0]``, ``cfg_max[14:0]``, ``cfg_min[14:0]``, ``last_count[16:0]``. The
SystemVerilog package ``rrb_pkg`` defines both as packed structures.

The read port of a 1R1W macro registers its address at the rising edge and
gives data 218 ps later. A read of an entry at the edge that also writes it
gives an undefined word, and the design never relies on it.

Debit pipeline
--------------

Each of the nine bucket memories (eight tenant banks and the group memory) has
one update pipeline, ``bucket_pipe``, which is shared by the dequeue path and
the memory's maintenance path. Dequeues and maintenance operations therefore
run through the same stages and the same forwarding network, and operations on
one entry are ordered by their issue cycle whichever path issued them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D0
     - Input register with a two-entry skid buffer, so ``deq_ready`` comes from
       a flop. Tree-field check. Issue to the tenant bank ``t[2:0]``, the group
       memory and the class node.
   * - D1
     - Slot arbitration per memory, address through the MBIST input mux to the
       macros; the read edge closes D1. Compare of the entry against the
       operations in D2 to D6 of the same memory. Class-node debit from flops
       starts. A dequeue taken at edge E is in D1 in the cycle that begins at
       edge E.
   * - D2
     - Macro data into a register. The elapsed-time subtract starts on the
       timestamp in 4-bit blocks, the only logic after the macro.
   * - D3, D4
     - Elapsed time and the two rate multiplies, split over two cycles;
       ``refill - L`` and ``cap - L`` formed in D4.
   * - D5
     - Forwarding select, ``min(select + (refill - L), cap - L)`` with the floor,
       and the ok-bit update: the only single-cycle loop.
   * - D6
     - Write back (the write edge closes D6); eligibility changes go to
       ``elig_queue``.
   * - D7
     - ``elig_queue`` and its output stage.

Forwarding
~~~~~~~~~~

An operation accepted up to five cycles after another on the same entry must
not use the word that it reads from the macro, because the predecessor has not
written it yet. Each D5 result is kept with its entry until it has been written
(a five-deep history), and the D5 select takes the tokens of the newest older
operation on the same entry, or the macro word when there is none. Back-to-back
operations on one entry take the result of the previous D5 without a stall.

The whole word is forwarded, not the tokens alone:

* The timestamp of the predecessor is its acceptance cycle, which is known at
  D1, so the refill of a forwarded operation is computed from it in D3.
* The rates of the predecessor are its read rates, or its new rates if it
  carries a rate rewrite. Both are known when the predecessor reaches D2, which
  is in time for the successor's D3 multiply.
* The byte count has its own single-cycle add in D5, forwarded like the
  tokens.
* The ok bits are forwarded with the tokens.

Maintenance operations
~~~~~~~~~~~~~~~~~~~~~~

A maintenance operation (``maint_op_t``) names an entry and may carry new rates.
It refills both buckets up to its acceptance cycle at the rates in force (the
old rates), writes the refilled tokens and the timestamp, writes the new rates
when it carries them, and reports the updated word. A read-only operation
writes nothing and reports the word as the D5 select sees it. The same
operation serves as rate rewrite, byte-count capture, sweep of an ineligible
entry and timestamp refresh.

Ordering rules
~~~~~~~~~~~~~~

The model check of the update rules (Landing-RRB model check, Rules the
specification does not state) found that forwarding alone does not order the
operations on one entry. These rules complete it.

#. An operation is accepted in the cycle in which it is in D1. Its timestamp
   and its place in the order of its entry are those of that cycle.
#. A D5 result stays in the history for five cycles, its cycle in D6
   included.
#. A read-only operation never matches in the D1 compare. A later operation
   forwards from the newest older operation that writes.
#. Merge rates also go to the D3 rate select of an operation on the same
   entry that is in D3 in the cycle in which they arrive, so an operation one
   cycle behind a merged dequeue refills and writes at the new rates. Merge
   rates come from lane flops.
#. The lane decides when ``dq_issue_valid`` is high whether it will merge. If
   it will, it clears the pending bit and supplies the rates three cycles
   later. Otherwise the bit stays set.
#. The lane merges no rewrite into a dequeue of the tenant whose operation it
   holds on its maintenance port, or whose rewrite the port has taken and the
   slot arbiter still holds.
#. The rates of an offered maintenance operation are fixed when it is offered.
   A rewrite posted while it is offered sets the pending bit again.
#. A capture is a maintenance operation that the lane issues in the capture
   window of its tenant's group, and its report gives the byte count that
   the estimator update uses. Reports of other operations are not captures,
   because the lane holds captured counts only inside that window.
#. The dirty bit is cleared when a capture whose report will reach its
   tenant's estimator step enters D1, and set when any dequeue of the tenant
   enters D1, merged or not. The estimator update does not change it.
#. A stolen cycle serves, on each memory, the waiting maintenance operation
   that has waited longest, the lane's or the configuration port's. In a free
   slot the lane's goes first.

Slot budget
~~~~~~~~~~~

Every dequeue reads its tenant bank and the group memory in D1 and writes both
in D6, and has priority on both. A memory is free for maintenance only in a
cycle in which no dequeue reads it. A forwarded read frees nothing, because the
forwarded operation still writes in D6 and each macro has one write port.

A maintenance operation that has waited 16 cycles makes D0 issue no dequeue
for one cycle (a steal), and ``deq_ready`` is dropped one cycle ahead so that
the skid buffer takes nothing it cannot issue. At most one steal happens in any
128 cycles, and each memory serves one waiting maintenance operation in the
stolen cycle. An accepted dequeue is never held by a steal. This leaves 127 of 128
cycles for dequeues (1.1906 G events/s against the 1.19 Gpps needed).

The background refresh issues one maintenance operation for every entry of a
memory within 16,384 cycles when the memory has no other free slot. A
configuration access that waits on that memory takes a stolen cycle by the
oldest-first rule, and the station holds one access at a time, so at worst
every other steal goes to configuration and the round takes 32,768 cycles. Both
keep the elapsed time of every entry below 2^16 cycles. On a saturated bank the
lane derives the rewrite of the tenant that the refresh reaches next ahead of
it, and sends that rewrite in place of the refresh, so a tenant that does not
dequeue loads its new rates within one refresh round. The group engine does
the same on the group memory (see Group rewrites).

Merging a rewrite into a dequeue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a dequeue reads a tenant entry that has a rate rewrite pending, the owning
lane may supply the new rates for that entry exactly three cycles after the
dequeue's D1. The dequeue then refills at the old rates as usual and writes the
new rates, and the rewrite is complete. A lane that cannot supply the rates in
time leaves the rewrite pending.

Class nodes
~~~~~~~~~~~

The 16 class nodes are refilled in turn, node ``now mod 16`` in each cycle, by
sixteen cycles of its rate (``tokens + (rate >> 6)``, then the cap), so one
refill datapath serves all of them and no multiply is needed. A dequeue debits
its class node in D1 to D3 with the debit formula and no refill of its own.
When the node in turn is also debited, the two are one update by the debit
formula, with the turn's refill. The class eligibility word of a
dequeue leaves from the D3 compare, so that a dequeue accepted in cycle 0 shows
all three of its words by cycle 8 when the output is ready and nothing is
waiting.

Group wake-up
~~~~~~~~~~~~~

Group buckets are read by every dequeue, so their memory has almost no free
slots and no sweep can refresh an ineligible group. ``group_wake`` instead
computes, from the D5 result of every group operation that leaves a bucket not
ok, the cycle at which that bucket reaches ``MAX_FRAME * 16`` tokens at its
current rate, and holds it in flops. The wait is the deficit times a
reciprocal of the rate that is never below the exact one, rounded up to the
first elapsed time of 8 significant bits at which the refill gives the full
bucket. Each group is compared once every 16 cycles, and not before two cycles
after that crossing, so that every operation that reads the woken state was
accepted at or after it. It then reports the group as eligible with cause 1
and marks the bucket as woken, so that the next D5 of that group treats the
bucket as ok. The crossing is an acceptance cycle, counted as for a dequeue
(see the D1 row of the pipeline table). If it begins at edge W, the word
enters the output stage at an edge from W + 5 to W + 20 when the output is
free, and leaves at the next edge with ``elig_ready`` high. A group with rate
zero is never woken.

Eligibility queue
-----------------

``elig_queue`` keeps, for each of the 1,168 nodes, the state last sent, one
pending word with the latest state and cause, and an unsent mark. The marks of
all nodes are set when the initialization words are queued, and a node's mark
is cleared when its first word leaves. A change that returns an unmarked node
to the state last sent drops its pending word. A marked node always has a
pending word, so the initialization sends one word for every node, with the
state that the node has when the word leaves. Words reach the port through an
output stage of three words, which they leave in the order they entered. The
head word drives ``elig_valid`` and ``elig_data`` straight from flops, and one
word leaves per cycle when ``elig_ready`` is high.

Words enter the stage only in a cycle that begins with at most one word in it.
In such a cycle the queue moves one or two changes that arrive when nothing is
pending, which go straight to the stage, or else one pending word. The
permission to enter is a register, so two words always fit whether or not the
head word leaves in that cycle, and ``elig_ready`` drives nothing but the pop
of the head word and the stage's own muxes and count. With ``elig_ready`` high
the stage holds at most two words, and a change that arrives while nothing is
pending enters it whenever the stage is empty or its only word leaves in that
cycle.

Words whose state has a bit falling relative to the state last sent enter the
stage before words that only rise. Among pending words of one kind the order is
free. When ``elig_ready`` goes low, up to two words can still enter the stage in
the first cycle of the stall, and then none until the stage has drained to one
word. A word that only rises can therefore leave ahead of a falling word that
became pending after it entered the stage. No change is ever lost, however long
``elig_ready`` stays low, and the queue never holds ``deq_ready`` low. A core
reset or a low enable empties the stage.

Backlog
-------

Backlog events are taken one per cycle, always. A tenant counts as backlogged
for the rebalance when its last state was 1 (backlogged and not paused), and
only that bit is kept, in flops. A group is backlogged when any of its
tenants is, and a class node when any of its groups is. When a dequeue and a
backlog event name one tenant in the same cycle, they act independently: the
dequeue is debited and the backlog state takes the event's value.

Rebalance
---------

Every 8,192 cycles, counted from the end of the initialization, the
rebalance engine runs once. For each group in turn, the lanes read the
estimator words, the backlog state and the captured byte counts of the group's
eight tenants, update the EWMA, run the water-filling and post the new rates
as rewrites to their banks.

Estimator update
~~~~~~~~~~~~~~~~

For a tenant whose byte count was captured since the last rebalance, with
``delta = (count - last_count) mod 2^17`` and ``m`` the missed-period count::

    measured = min(delta / (m + 1), 2^15 - 1)
    ewma'    = ewma + ((measured - ewma) >>> EWMA_SHIFT)
    last_count' = count,  missed' = 0

The division is an integer division rounded down, and ``>>>`` an arithmetic
shift rounded toward minus infinity. A tenant that was not debited since its
last capture (its dirty bit is clear) has ``measured = 0`` without a read. A
dirty tenant whose count could not be captured in time keeps its EWMA and its
dirty bit, and its missed count is incremented (saturating at 3). The lanes
never wait for a capture. Captures are served oldest first.

The measured rate of a group is the sum of its tenants' measured rates, where a
tenant that was not captured contributes its EWMA. The measured rate of a class
node is the sum of its groups' measured rates. Groups and class nodes update
their own EWMA from these sums by the same formula.

Water-filling
~~~~~~~~~~~~~

The same procedure runs for the eight tenants of each group, the eight groups
of each class node and the eight class nodes of each port. For child ``i`` with
guarantee ``G = min(cfg_min, cfg_max)``, maximum ``M = cfg_max``, EWMA ``E`` and
backlog flag ``B``::

    alloc_i = B_i ? G_i : min(E_i, G_i)
    pool    = sum of (G_i - alloc_i)
    open_i  = B_i and alloc_i < M_i
    repeat up to four passes:
        n = number of open children
        stop if n = 0 or pool = 0
        share = pool / n                      (rounded down)
        stop if share = 0
        for each open child:
            give_i  = min(share, M_i - alloc_i)
            alloc_i = alloc_i + give_i
            pool    = pool - give_i
            open_i  = alloc_i < M_i

The new minimum fill rate of child ``i`` is ``alloc_i << 5`` and its maximum
fill rate ``M_i << 5``. A rewrite whose rates equal the rates in force is
skipped, but its tenant is still captured. Water-filling moves guarantee only
among siblings, so the three levels need no result from one another within a
period.

Schedule
~~~~~~~~

Each lane serves ``S = ceil(8 / LANES)`` sibling slots of every group, four
at two lanes and one at eight. Slot ``j`` of lane ``l`` is tenant bank
``l + LANES * j`` with its estimator macro, so every lane count from 2 to 8
covers the eight banks. Where ``LANES`` does not divide 8, the last slot of
some lanes would be bank 8 or above. Such a slot has no bank, and its lane
idles in the slot's cycles and adds nothing to the group's sums. The lanes
take ``7 * S`` cycles per group, pipelined so that several groups are in
flight, which is ``896 * S`` cycles for the 128 groups. The group engine
follows one class node behind and runs the class level from flops at the end.
The whole rebalance, from its start to the hand-off of the last new rate,
finishes within ``1,024 * S`` cycles. Loading the rates into the buckets then
follows the slot budget.

A rate rewrite that waits for a slot is kept as a pending bit per tenant in its
lane. Its rates are derived again, from the estimator word and the group's
water-filling result in the scratch memory, when a free slot or a dequeue of
that tenant comes. On a bank that dequeues saturate, the new rates therefore
load within one period for every tenant that dequeues, and in the stolen slots
for the others.

A tenant that does not dequeue loads its rewrite through the background
refresh, in the same way as a group (see Group rewrites). A limit write stages
its own rewrite in the cycle after the write. It takes the place of a rewrite
staged for another tenant, which then waits as a pending bit, but not of the
staged rewrite of the entry that the refresh reaches next. The lane derives the
rewrite of the tenant that the refresh of a bank reaches next as soon as the
refresh before it is loaded or the tenant is written (the bank's turn, a
scratch read, an estimator read and the derivation, about ten cycles on a free
scratch port), and sends it in place of that refresh. A staged rewrite stays
staged through the rebalance window.

A limit write also sets an owed bit of its tenant. While that bit is set, a
rewrite derived again for the tenant, for the refresh, the scan of the pending
bits or a merge, loads ``cfg_min << 5`` and ``cfg_max << 5`` instead of the
water-filling result, with cause 3 when it is sent on the port. A limit
write's rewrite that another one displaced therefore loads the same rates as
the one that the write staged. The owed bit clears when the pending bit
clears, and at a final of the tenant that is not skipped, whose rates then
replace those of the write.

Apart from a final, which clears the owed bit, and the pending bit too when
it is skipped, the two bits clear only when a rewrite that read the estimator
word after the tenant's latest write, limit or final, is taken by the port or
merged. The lane keeps every older rewrite from clearing them:

* a limit write marks an offered rewrite of its tenant stale, as a final does,
  and a stale rewrite loads without clearing the bits,
* a limit write replaces a staged rewrite of its tenant, and a final marks it
  stale,
* a merge or redo read is not started from the limit access's read to its
  write-back, the cycle between them included,
* a redo whose tenant is written by a limit write or a final between its
  request and its rates stage is dropped there, and its entry is asked for
  again when it is the refresh entry,
* a dequeue takes no merge while a rewrite of its tenant is offered, or taken
  and still waiting in the slot arbiter, because that rewrite would load after
  the merged rates.

The derivation of the next refresh entry also runs in the rebalance window, as
the group engine's read does, while the scan of the pending bits waits for the
end of the window. The window holds the lane's port register in every cycle, so
the estimator read goes to a bank of the lane that the window leaves idle in
that cycle, with the address from a register of its own, and never in the cycle
of a final read, whose rates it would meet in the lane's rates stage. A lane
with one bank has no idle bank, so there round 3 of the water-filling takes the
word that round 2 of the same group read, and the derivation reads in round
3's port cycle, one in every seven. The lane's scratch reads take the cycles
that the group engine leaves.

On a bank that dequeues saturate the refreshes are loaded 128 cycles or more
apart, one at each stolen slot that the lane takes. A pending tenant rewrite is
therefore offered at the latest in place of the first refresh of its tenant
that is loaded after the write, in the rebalance window as outside it, at
every lane count. The refresh reaches every tenant within one refresh round
(32,768 cycles, see Slot budget), so the bound for a tenant rewrite is one
refresh round from the write to the offer, and the new rates load when the
port serves that operation, as for a group rewrite.

In the window the scratch word of a group passes through a partial state. The
group engine's head write, which follows the group's EWMA, writes the fields of
the group level with no share and no tenant backlog and sets bit 54 of the
word, and the result write of the group clears it. A derivation that reads a
word with bit 54 set takes the tenant's backlog flag from the lane's record of
the tenant's estimator step, so a backlogged tenant gets at least its
guarantee, and its rewrite leaves the pending bit set when it is taken, because
it can reach the port after the final of its tenant with other rates. A
derivation that reads the word before the head write uses the previous period's
share with the EWMA as it stands, and the final of the tenant sets the pending
bit again, as for any rewrite staged, offered or taken before the final. A
tenant that does not dequeue and whose refresh falls between these two writes
of its group in every round loads such rates in each round and keeps its
pending bit. Its rates are those of the final when it is not backlogged.

Configuration reaches an estimator or group-limits word only outside the
rebalance window, so no ring write is lost to a lane's write-back. A ring
access to these words that arrives during a rebalance waits in the station,
which holds one request and answers a second with a retry response. A
configuration write of a tenant's, group's or class node's limits also posts a
rewrite of that node with ``min = cfg_min << 5`` and ``max = cfg_max << 5`` and
cause 3, which the next rebalance refines. While it waits, that rewrite is
kept as the tenant's pending and owed bits, and ``lim_req_ready`` is low only
for the limit access itself. A redo read of the estimator and scratch words goes ahead
of the merge reads, and a dequeue whose merge read was not started leaves its
rewrite pending.

Group rewrites
~~~~~~~~~~~~~~

The group engine keeps one pending bit per group and offers at most one
maintenance operation on the group memory at a time. A final write of the
rebalance or a limit write of a group sets the group's bit. A rewrite of the
group then reads the group's limits word and carries ``min = last_count << 5``
and ``max = cfg_max << 5``, with ``missed`` as its cause. In a group's limits
word ``last_count`` holds the group's minimum rate and not a byte count. A
final write sets it to the group's water-filling result ``alloc`` and the
cause to 2. A limit write sets it to ``cfg_min`` as it stands after the write
and the cause to 3, so the rewrite after a group limit write loads
``cfg_min << 5`` and ``cfg_max << 5``, as for tenants and class nodes.

The rewrite is merged into a dequeue of the group, whose merge read is
decided in the dequeue's issue cycle, or it is read by a scan of
the pending bits, staged and offered on the maintenance port when no refresh
is due. A staged rewrite stays staged through the rebalance window.

The pending bit clears only when a rewrite that read the limits of the group's
latest write is taken by the port or merged. A write reaches the limits macro
two edges after the cycle in which it is decided, so a read decided up to the
cycle before the write returns the old limits. Such a rewrite leaves the bit
set:

* an offered rewrite of the group is marked stale and is still taken,
* a staged rewrite of the group, and a read of the group on its way to the
  staging register, is dropped and read again,
* a merge read still at the port gives its rates to the dequeue.

A bit cleared in the cycle of a write is set again by the write. The engine
knows each write a cycle before it is decided, a limit write from the read of
the limit access and a final write from its derivation cycle, in which a final
that is later skipped also counts as a write. It compares the written group
with the staged rewrite, the read in flight and the merge read in that cycle
or the next, and registers the result, so the operation load and the pending
bits see only flags.

A taken operation waits in the port's holding register for a slot without a
dequeue, so a dequeue issued later reaches the bucket first. A merge therefore
leaves the bit set when, in the dequeue's issue cycle, its group has a stale
rewrite offered or a rewrite taken and not yet out of the holding register.
Either one was read before the latest write of the group, and it would load
the old limits over the merged ones. The engine keeps the group of the last
rewrite taken until the port is ready again, compares it and the offered
rewrite with the dequeued group in the issue cycle, and registers the result.
The bit then clears at a later merge or at the rewrite sent in place of the
group's next refresh.

On a group memory that dequeues saturate, the port takes an operation only in
a stolen slot, and a refresh is due by then, so a staged rewrite would never
be offered. The engine therefore reads the rewrite of the group that the
refresh reaches next, when its bit is set, and sends it in place of that
refresh, as the lanes do. This read also runs in the rebalance window, where
the EWMA and final reads go first. On a free limits port it takes five cycles
from the refresh before it or from a write of the group.

A pending group rewrite is therefore offered at the latest in place of the
first refresh of its group that is loaded five cycles or more after the write.
The refresh reaches every group within one refresh round (32,768 cycles, see
Slot budget), so the bound is one refresh round and five cycles from the write
to the offer, and the new rates load when the port serves that operation. A
refresh loaded less than five cycles after the one before, which can happen
only while the memory has free slots, goes without the rewrite, which then
waits for a free slot or the next round.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func, capture and mbist
     - Period in shift
   * - ``clk``
     - ``clk``
     - 0.833 ns
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns
     - 10 ns
   * - ``tck``
     - ``tck``
     - 20 ns
     - 20 ns

The three clocks are asynchronous in functional use. The modes are ``func``,
``shift`` (scan shift at 100 MHz on ``clk`` and ``ring_clk``, driven in phase by
the tester), ``capture`` (at-speed capture at 1.2 GHz with ``scan_en`` low) and
``mbist`` (March C- at 1.2 GHz, started and read through the TAP).

Each domain has its own reset (``rst_n``, ``ring_rst_n``, ``trst_n``). The core
reset is sampled by a two-flop synchronizer in both directions. When the
synchronized reset asserts, ``deq_ready`` and ``elig_valid`` fall at that clock
edge from their own flops, and the logic behind them is reset from the next
edge, so that a transfer is either taken by logic that is not in reset or not
taken at all, and the scheduler never sees these outputs change between
edges. ``clk`` must run for at least four cycles while ``rst_n`` is low. The
ring and TAP resets are asserted asynchronously and released through a
two-flop synchronizer. Functional flops use the synchronized reset
synchronously, so that every one of them can be a scan flop. In test mode
(``SCAN_MODE``) the synchronizers are bypassed and the tester drives the resets
directly.

What a reset of one domain alone does:

* Core reset: every core register and every memory entry returns to its
  initial value (configuration included). While the core is in reset or
  initializing, ``deq_ready`` and ``elig_valid`` are low, backlog events are
  dropped, and the ring station answers accesses to core state with an error
  response. The exception is a ring access that ``cfg`` has already answered
  when the reset comes, whose acknowledge and response are held until the
  station drops the request, so that the station sends that response. After
  the reset the initialization writes every entry of the 28
  macros (tokens at the cap, ok bits set, rates, counts and estimator words
  zero, timestamps at the current cycle), which takes 128 cycles plus the
  pipeline, and then reports the state of all 1,168 nodes with cause 3. The
  queue manager must resend its backlog state after a core reset.
* Ring reset: the station drops any request it holds and forwards nothing
  while in reset (``ring_out_valid`` low). The core keeps running on its
  configuration. An access that was in flight to the core completes there, and
  its response is discarded.
* TAP reset: the TAP returns to Test-Logic-Reset, the instruction becomes
  IDCODE, and test mode and the MBIST start bit clear.

Leaving MBIST (the start bit cleared after a run) starts the initialization
again, because March C- leaves the macros holding its last pattern.

Test
----

All flops on ``clk`` and ``ring_clk`` are on 32 scan chains of equal length
(within 1%), except the two of the ring reset synchronizer, which have an
asynchronous reset. The flops on ``tck`` are not scanned. The chains are
stitched by placement with no hop over 30 um. A chain that crosses from ``clk``
to ``ring_clk`` flops gets a lockup latch (DLLx1) at the crossing, and no chain
ends on the first stage of a synchronizer. Clock gates are ICG cells whose SE
pin is tied to ``scan_en``. ``SCAN_MODE`` sets test mode. ``MBIST_CTRL`` starts
March C- on all 28 macros at once (the 1R1W macros write through W and read
through R), and ``MBIST_STATUS`` returns done and 28 fail bits. Start and done
cross between ``tck`` and ``clk`` through synchronizers, and the fail bits cross
as held data qualified by done.

March C- runs the elements ``up(w0)``, ``up(r0, w1)``, ``up(r1, w0)``,
``down(r0, w1)``, ``down(r1, w0)``, ``up(r0)`` over the 128 words with all-zero
and all-one data. A read that returns a wrong bit sets the macro's sticky fail
flag. The fail bit order is given in the interface description (Landing-RRB
interface, TAP).

Unit boundaries
---------------

The top ``rrb`` instantiates the 28 memory wrappers, the reset synchronizers,
and the units below. Memory index ``m`` is 0 to 7 for the tenant banks and 8
for the group memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``debit``
     - clk
     - Dequeue input, skid buffer, tree check, issue, the nine
       ``bucket_pipe`` instances with ``slot_arbiter``, forwarding and the
       eligibility compare.
   * - ``class_state``
     - clk
     - The 16 class nodes in flops, refilled every cycle and debited in D1 to
       D3.
   * - ``backlog``
     - clk
     - 1,024 x 2 bits of backlog state, one write per cycle, read one group
       at a time.
   * - ``lane[0..LANES-1]``
     - clk
     - EWMA and tenant water-filling, dirty and pending bits, captures, and the
       maintenance requests for the banks the lane owns.
   * - ``lane_sum``
     - clk
     - Pipelined adder tree of the lanes' per-group results.
   * - ``group_engine``
     - clk
     - Group and class EWMA and water-filling, maintenance requests for the
       group memory, class limits in flops.
   * - ``slot_arbiter``
     - clk
     - Per-memory slot grant between dequeues and maintenance, and the steal
       limit.
   * - ``group_wake``
     - clk
     - Recovery cycle of each ineligible group bucket, in flops.
   * - ``elig_queue``
     - clk
     - Pending state of the 1,168 nodes and the output stage.
   * - ``rebalance_ctrl``
     - clk
     - Period counter, group sequence, rebalance window and its cycle count.
   * - ``cfg``
     - clk
     - Configuration registers and accesses from the ring to memories and
       registers.
   * - ``ring_station``
     - ring_clk
     - Ring forwarding, packet decode, the request hand-off into ``clk`` and
       the response insertion.
   * - ``tap``
     - tck
     - IEEE 1149.1 controller with BYPASS, IDCODE, SCAN_MODE, MBIST_CTRL and
       MBIST_STATUS.
   * - ``mbist``
     - clk
     - One March C- sequencer for the 28 macros, a collar per macro, 28 sticky
       fail flags.

Maintenance interface (lanes and group engine to ``debit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the nine memories has one port of this kind. The requester holds
``mnt_valid`` and ``mnt_op`` until ``mnt_ready`` is high in the same cycle;
the operation is then in D1 in the next cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (seen from ``debit``)
     - Meaning
   * - ``mnt_valid[m]``
     - in
     - a maintenance operation is offered for memory m
   * - ``mnt_op[m]``
     - in
     - ``maint_op_t``: entry, new rates and their flag, read-only flag, cause,
       owner
   * - ``mnt_ready[m]``
     - out
     - the operation is taken in this cycle
   * - ``rpt_valid[m]``
     - out
     - an operation on memory m is in D6 (one cycle, dequeues included)
   * - ``rpt_debit[m]``
     - out
     - the reported operation is a dequeue
   * - ``rpt_entry[m]``
     - out
     - its entry
   * - ``rpt_owner[m]``
     - out
     - the owner field of a maintenance operation
   * - ``rpt_word[m]``
     - out
     - the bucket word as written (``bucket_t``)
   * - ``dq_issue_valid[m]``
     - out
     - a dequeue reads memory m in this cycle (its D1)
   * - ``dq_issue_entry[m]``
     - out
     - its entry
   * - ``dq_next_valid[m]``, ``dq_next_entry[m]``
     - out
     - a dequeue will read memory m at the next edge, and its entry: the
       next cycle's ``dq_issue_valid`` and ``dq_issue_entry``, given a cycle
       early so that a lane can start its merge reads
   * - ``merge_valid[m]``
     - in
     - three cycles after ``dq_issue_valid``: new rates for that dequeue
   * - ``merge_min_rate[m]``, ``merge_max_rate[m]``
     - in
     - the rates to write

A second port of the same kind per memory (``cfg_mnt_*``) carries the
read-only operations of ``cfg``, which are served after the lane's.

Other boundaries
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``backlog``
     - lanes, group engine
     - ``bklg_group_sel[6:0]`` in; ``bklg_group_state[15:0]`` (two bits a
       tenant, tenant ``8g + i`` at bits ``2i+1:2i``) out in the next cycle;
       ``bklg_group_any[127:0]`` and ``bklg_class_any[15:0]`` out
   * - group engine
     - ``class_state``
     - ``cls_rate_valid``, ``cls_rate_node[3:0]``, ``cls_min_rate[19:0]``,
       ``cls_max_rate[19:0]``
   * - ``cfg``
     - every unit
     - ``max_frame[14:0]``, six depths ``[20:0]``, ``ewma_shift[2:0]``,
       ``rebalance_enable``, ``sweep_enable``
   * - ``cfg``
     - rebalance (lanes and group engine)
     - limit access: ``lim_req_valid``, ``lim_req_write``,
       ``lim_req_addr[11:0]`` (the offset in the limits region),
       ``lim_req_wdata[15:0]``, ``lim_req_ready``; ``lim_rsp_valid``,
       ``lim_rsp_data[31:0]``. ``lim_req_ready`` stays low during a rebalance.
   * - top
     - every clk unit
     - ``init_start`` (one cycle), ``init_done`` from each owner of memories
   * - ``mbist``
     - memory wrappers
     - ``test_active``; common March address, data and enables; each
       wrapper's read data back to its collar

Size
----

At ``LANES`` = 2 the design is 194,958 synthesized cells, of them 41,388
registers and the 28 macros, and 221,558 placed instances once the layout has
added its buffers, the same 28 macros among them and taps, fill and decaps not
counted (run r23, from the synthesis summary and the routed netlist). Without
the macros these are the 221,530 logic instances over which the layout's share
of SLVT cells is taken. The table gives each unit's share of the synthesized
netlist of run r21, which holds the same logic in 82 fewer cells. The netlist
keeps the names of registers, clock gates and macros, and of 13 other cells
only, so every other cell is counted with the unit of the nearest named cell
that it feeds.

.. list-table:: Cells and registers by unit, run r21
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
   * - ``debit``, nine ``bucket_pipe``
     - ``u_debit.g_pipe``
     - 45,248
     - 10,032
   * - ``debit``, ``group_wake``
     - ``u_debit.u_wake``
     - 19,177
     - 4,276
   * - ``debit``, ``slot_arbiter``
     - ``u_debit.u_arbiter``
     - 1,557
     - 675
   * - ``debit``, input, tree check and issue
     - ``u_debit``
     - 1,108
     - 373
   * - ``elig_queue``
     - ``u_elig``
     - 44,228
     - 8,873
   * - ``lane``, two
     - ``u_rebalance.g_lane``
     - 45,709
     - 9,275
   * - ``group_engine``
     - ``u_rebalance.u_group_engine``
     - 12,480
     - 2,774
   * - ``lane_sum``
     - ``u_rebalance.u_lane_sum``
     - 2,572
     - 576
   * - ``rebalance_ctrl``
     - ``u_rebalance.u_ctrl``
     - 323
     - 83
   * - rebalance, limit access
     - ``u_rebalance``
     - 639
     - 66
   * - ``class_state``
     - ``u_class``
     - 8,195
     - 2,479
   * - ``backlog``
     - ``u_backlog``
     - 5,816
     - 1,073
   * - ``cfg``
     - ``u_cfg``
     - 2,587
     - 333
   * - ``mbist``
     - ``u_mbist``
     - 2,249
     - 285
   * - Memory wrappers, the 28 macros and the logic at their inputs
     - ``g_bank[b]``, ``u_group_*``, ``u_scratch``
     - 2,189
     - 0
   * - ``ring_station``
     - ``u_ring``
     - 491
     - 156
   * - ``tap``
     - ``u_tap``
     - 209
     - 50
   * - Reset synchronizers and top
     - ``rrb``
     - 99
     - 9
   * - Total
     -
     - 194,876
     - 41,388

The first estimate was about 85,000 placed instances at eight lanes, 5,000 a
lane and 45,000 fixed, which gives 55,000 at two lanes, from 11,500 um2 of
standard cells. It was low for these reasons:

* The registers alone take about 12,100 um2 as plain flops (1.08 by 0.27 um)
  and, once they are swapped for scan flops (1.35 um wide), 15,100 um2, more
  than the whole planned cell area.
* Each of the nine update pipelines holds 1,115 registers for its stages and
  the five-deep history that forwarding reads, 10,032 in all, with 45,248
  cells of compare, select and refill logic.
* The eligibility queue keeps the pending state of 1,168 nodes, 7.6 registers
  a node, and takes 44,228 cells with the search for the next word, and the
  group wake-up keeps a recovery cycle of 33 bits for each of the 128 group
  buckets (4,276 registers, 19,177 cells). The fixed logic is 149,167 cells
  against the 45,000 planned.
* A lane is about 22,900 cells and 4,640 registers (22,947 and 4,654 in lane
  0, 22,762 and 4,621 in lane 1), more than four times the plan, because much
  of its state, such as the dirty and pending bits, is kept per tenant and
  does not shrink with the lane count.
* The layout of run r21 adds 27,709 instances and removes 1,734 of the
  netlist's, a net gain of 25,975 or 13% of the netlist. The added cells are
  11,839 inverters and 8,278 buffers of timing repair, the clock tree and the
  ports, 4,857 hold buffers, 1,585 tie cells and 1,150 cells of other repairs.
  Taps, end caps, fill and decaps are not counted.
