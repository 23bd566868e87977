Landing-RRB model check of the bucket update rules
==================================================

The bucket update rules are the ordering protocol of ``bucket_pipe``. Debits,
forwarding, rate rewrites, captures, sweeps, refreshes and ring reads meet on
one entry, and each must take effect as if the operations had run one at a
time in the order in which they entered D1. Two Murphi models check this at
the smallest size at which the operations collide: one bank with two entries,
the pipeline D1 to D6 and the five-deep history. They are checked with rumur,
which translates a model into a C verifier.

Running the check
-----------------

``make -C model/murphi`` builds and runs both models of the specified design
and then the fault variants, in ``build/murphi`` unless ``OUT`` names another
folder. The target installs nothing. It fails when rumur or the C compiler is
missing, when a model of the design reports an error, a deadlock, an unhit
cover or a failed liveness property, or when a run takes longer than
``LIMIT`` (300 s). A fault variant fails the target if it passes, if it fails
without its expected message, or if it times out. The models of the design run
on two threads and the fault variants on one, so that their counterexamples
are the same on every run. The verifier is compiled with
``cc -O2 -mcx16 ... -lpthread``.

Message model
-------------

``bucket_messages.m`` treats every operation as a message between the
requesters, the slot arbiter, the pipeline and the owners of the reports. The
pipeline is a six-stage shift register of tags, the merge arrives in D4 and
the report leaves in D6. The bucket word is reduced to its rates (0 or 1) and
to a checker bit that records a debit since the last capture. The word is
updated atomically in D1, which is what the pipeline model checks.

The model contains:

* A dequeue source that may offer a dequeue of either entry in any cycle.
* The slot arbiter with the steal rule. A maintenance operation that has
  waited ``STEAL_WAIT`` cycles takes the next cycle from the dequeues, at most
  once in ``STEAL_GAP`` cycles. In a free slot the lane's port goes first.
* The lane's port, which offers the oldest pending tenant and holds the
  operation, with the rates derived when it was offered, until it is taken.
* The lane's tables per entry, which hold the pending bit, the target rates,
  the dirty bit, the captured flag and the operation in flight (none, a
  maintenance operation or a merged dequeue).
* The merge decision of the lane when a dequeue of a pending tenant issues.
* The rebalance every ``PERIOD`` cycles. For each entry it runs the estimator
  update (it consumes the capture) and then posts new rates, or posts a
  capture alone for a dirty tenant, or posts nothing.
* The ring station, which holds one bucket read at a time on the ``cfg_mnt``
  port.

An operation that a state does not expect is an error. A report must find
its owner holding the operation, merge rates must find the lane holding the
dequeue, and a lane operation must not issue while the lane holds another on
the same entry.

It leaves out the tokens, the byte count values, the missed count and the EWMA.
It also leaves out the datapath and its forwarding, the group memory and the
``mnt_valid``/``mnt_ready`` handshake below the level of an offer that is held
until it is taken. Plain dequeues carry no tag, because their report asks
nothing of any owner. The time constants are scaled.

.. list-table:: Scaled constants of the message model
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - ``STEAL_WAIT``
     - 2
     - 16
   * - ``STEAL_GAP``
     - 4
     - 128
   * - ``PERIOD``
     - 4
     - 8,192
   * - ``WAIT_LIMIT``
     - 9 (2 x ``STEAL_GAP`` + 1)
     - not derived at full size

``PERIOD`` equals ``STEAL_GAP`` so that two entries compete for one stolen
slot per period. In the design, 128 entries compete for 64 stolen slots.

Pipeline model
--------------

``bucket_pipeline.m`` runs the pipeline cycle by cycle with every table that
the specification gives. It has the in-flight stages D2 to D5, a history of
five D5 results (the first of them is the D6 register), the macro with its
read and write edges, and the lane's pending bits, target rates and dirty
bits. Only the forwarding paths that the specification states are modelled:

* The D1 compare picks the newest older operation on the same entry in D2 to
  D6.
* The elapsed time of a forwarded operation is its distance to that
  operation, which is known at D1.
* The rates come into the D3 multiply from the predecessor's stage register
  or its history entry.
* The D5 select takes tokens, ok bit and byte count from the history, or the
  macro word when no operation matched.
* Merge rates arrive three cycles after D1 and are registered into the
  dequeue's D5 stage.

The model adds one path, the merge rates into D3 of rule 4 below, and the
switch ``MERGE_TO_D3 = 0`` removes it.

A read of the macro at the edge that writes the entry gives an undefined word,
and any use of it is an error. No stall exists after D1, as in the
specification.

Values are small. Tokens run from -2 to 4 (cap 4, floor -2), the ok threshold
is 2, rates are 0 to 2, lengths are 1 or 2 token units, and the byte count is
taken modulo 8. The refill is ``rate * elapsed`` without the shift. The cut of
the elapsed time to its eight leading bits is not modelled, because it changes
nothing below 256 cycles and the model's elapsed times stay below 11. The
timestamp is held as its age, the number of cycles since the stamp,
saturating at 10. A saturated age fills any bucket with a non-zero rate to its
cap less the length of the dequeue, so the saturation is exact for the values
used. Fields of idle stages
and history entries are undefined, and the two entries form a scalarset, so
that states that differ only in the naming of the entries are stored once.

Each sequence has up to three operations that enter D1 (dequeues with or
without a merge, lane operations, ring reads) and up to two rate posts, with
any number of idle cycles between them. When the last operation has left D6,
the next sequence starts from reset, so that a finished sequence is no
deadlock. Three operations cover every pair of kinds at every distance from
1 to 6, chains of three operations on one entry, and an operation on the other
entry between two on the same entry. An earlier form of the model, with
absolute timestamps and four operations, had explored 252 million states
without an error after 31 minutes on two threads when it was stopped. It is
not part of the check.

The model leaves out the maximum bucket, which runs through the same select as
the minimum bucket, the number widths and the shift of the refill, and the
eligibility words and their queue. It also leaves out the class nodes, the
group wake-up, the D0 skid buffer and the slot arbiter. Any operation may enter
D1 in any cycle, which includes every outcome of the arbitration. The bound on
the elapsed time that the refresh keeps below 2^16 cycles is not checked.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Property
     - Model
   * - Ownership
     - A forwarded word or forwarded rates come from an operation on the same
       entry
     - pipeline
   * - Ownership
     - A report finds its owner (lane, merged dequeue, ring station) holding
       the operation. Merge rates find the lane holding the dequeue. At most
       one lane operation is in flight on an entry
     - messages
   * - Data
     - The refill rate and the elapsed time used in D3 are those of the
       sequential rule, so the refill runs at the old rates up to a rewrite
     - pipeline
   * - Data
     - The D5 result (rates, byte count, timestamp, tokens, ok bit) equals the
       sequential rule. A merged dequeue writes its new rates. A read
       reports the word after every earlier operation
     - pipeline
   * - Data
     - Once an entry has nothing in flight, the macro holds the sequential
       word, its byte count holds every debit (no lost debit) and, unless a
       rewrite is pending, its rates are the lane's target
     - pipeline
   * - Data
     - A tenant with a debit since its last capture is dirty
     - messages
   * - Data
     - Unless a rewrite is pending or offered, the rates in force are the
       lane's latest target
     - messages
   * - Order
     - The word that an operation starts from is the result of the operation
       issued just before it on the same entry
     - pipeline
   * - Deadlock
     - No maintenance operation waits longer than ``WAIT_LIMIT`` cycles on its
       port. From every state a pending rewrite and a held ring read can
       complete (rumur liveness). No state is without progress (rumur deadlock
       detection)
     - messages

The pipeline model also has five covers, and a cover that is never hit is an
error. They are the operation five cycles after another on the entry, a debit
forwarded from the previous cycle (the byte count case), rates forwarded from
a rewrite (the rates case), a merged rewrite followed one
cycle later, and a read between two writers.

Results
-------

The figures come from the run of ``make -C model/murphi`` with rumur 2025.02.02
on the project machine. Times are those that the verifiers report.

.. list-table:: Specified design with the rules below
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
     - Result
   * - ``bucket_messages``
     - 2
     - 2,492,044
     - 7,035,008
     - 36 s
     - no error, liveness proved
   * - ``bucket_pipeline``
     - 2
     - 12,483,696
     - 25,481,722
     - 141 s
     - no error, every cover hit

The covers of the pipeline run were hit 199,196 times (five cycles after
another operation), 249,240 times (debit forwarded from the previous cycle),
259,416 times (rates forwarded from a rewrite), 98,304 times (merged rewrite
followed in the next cycle) and 323,490 times (read between two writers).

.. list-table:: Fault variants, each expected to fail
   :header-rows: 1

   * - Run
     - Switch
     - States to the error
     - Failed property
   * - ``tokens_only``
     - ``WHOLE_WORD = 0``
     - 27,520
     - refill rate
   * - ``tokens_only_count``
     - ``WHOLE_WORD = 0``, ``MAX_POSTS = 0``
     - 9,226
     - byte count
   * - ``read_forwards``
     - ``READ_FORWARDS = 1``
     - 7,780
     - elapsed time
   * - ``merge_after_d3``
     - ``MERGE_TO_D3 = 0``
     - 28,277
     - refill rate
   * - ``history_four``
     - ``HISTORY = 4``
     - 455,824
     - D3 uses the word read at the edge of its write
   * - ``dirty_at_update``
     - ``DIRTY_AT_CAPTURE = 0``
     - 207,920
     - a tenant debited since its last capture is dirty
   * - ``lane_first``
     - ``STEAL_BY_AGE = 0``
     - 626,770
     - a maintenance operation waits longer than the steal rule allows
   * - ``merge_while_offered``
     - ``MERGE_WHILE_OFFERED = 1``
     - 40,764
     - second lane operation in flight on one entry

``WHOLE_WORD = 0`` forwards the tokens and ok bits alone. The elapsed time
still comes from the predecessor's acceptance cycle, and the rates and byte
count come from the macro word. Without rate posts, the same variant shows the
byte count case. ``WAIT_LIMIT`` is the smallest bound that passes. A run with
8 fails.

What the models found
---------------------

The design passes only with the rules in the next section. Six of them (rules
2, 3, 4, 6, 9 and 10) close a gap that a fault variant shows.

* Forwarding the tokens alone loses the rates of a rewrite (the rates case)
  and the byte count of a debit (the byte count case). The whole-word
  forwarding of the specification passes.
* The specification's merge path is too late for an operation accepted one
  cycle after the merged dequeue. The successor's D3 multiply runs in the
  cycle in which the merge rates arrive, so it refills at the old rates and
  then writes them over the new ones. The rewrite is lost while the lane
  counts it as done.
* A read-only operation that takes part in the D1 compare passes its own
  acceptance cycle as the timestamp of a word that it did not refill. A later
  operation then loses the refill from the last write up to the read.
* A history that keeps a D5 result only until its write, or any history
  shallower than five, fails in the five-cycle-distance case. The later
  operation reads the macro at the edge of the write and uses the undefined
  word.
* Clearing the dirty bit in the estimator update, as the specification's
  update formula does, loses a debit that enters D1 after the capture and
  before the update. The tenant is then taken as idle and measured as 0 for
  that period.
* Serving the lane's port first in a stolen cycle starves a ring bucket read
  on a bank whose lane always has a rewrite waiting. The slot budget states
  that every waiting operation is served in the stolen cycle, but a memory
  has one read port and serves one operation.
* A merge into a dequeue of the tenant that the lane is offering on its port
  puts a second lane operation in flight on the entry, because the offered
  operation cannot be withdrawn.

Rules the specification does not state
--------------------------------------

The models assume the following rules. Each is written so that it can go into
the specification as it stands.

#. An operation is accepted in the cycle in which it is in D1. Its timestamp
   and its place in the order of its entry are those of that cycle.
#. A D5 result stays in the history for five cycles, its cycle in D6
   included.
#. A read-only operation never matches in the D1 compare. A later operation
   forwards from the newest older operation that writes.
#. Merge rates go to the D3 rate select of an operation on the same entry that
   is in D3 in the cycle in which they arrive. An operation one cycle behind a
   merged dequeue therefore refills and writes at the new rates. Merge rates
   must come from lane flops for this path.
#. The lane decides when ``dq_issue_valid`` is high whether it will merge. If
   it will, it clears the pending bit and supplies the rates three cycles
   later. Otherwise the bit stays set.
#. The lane merges no rewrite into a dequeue of the tenant whose operation it
   holds on its maintenance port.
#. The rates of an offered maintenance operation are fixed when it is offered.
   A rewrite posted while it is offered sets the pending bit again.
#. The report of every lane maintenance operation, and of a merged dequeue, is
   a capture of its tenant.
#. The dirty bit is cleared when a capture or a merged dequeue enters D1, and
   set when any other dequeue of the tenant enters D1. The estimator update
   does not change it.
#. A stolen cycle serves, on each memory, the waiting maintenance operation
   that has waited longest, the lane's or the ``cfg_mnt`` port's. In a free
   slot the lane's goes first.

Testbench cases
---------------

Each counterexample becomes a directed testbench case on one tenant ``T``. The
cycles given are the cycles in which the operations enter D1.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence on ``T``
     - Expected
   * - Rates after a rewrite (``tokens_only``)
     - Cycle 0: rate rewrite from ``r`` to ``r'``. Cycle 1: refresh of ``T``
     - The refresh refills for one cycle at ``r'``, and ``T`` holds ``r'``
   * - Byte count after a dequeue (``tokens_only_count``)
     - Cycle 0: dequeue of length ``L``. Cycle 1: capture
     - The capture reports the byte count including ``L``, and ``T`` keeps it
   * - Read between writes (``read_forwards``)
     - No operation for six cycles before. Cycle 0: bucket read from the
       ring. Cycle 1: refresh, at a non-zero rate
     - The refresh refills from the last write of ``T``, not from cycle 0
   * - Merge followed at one cycle (``merge_after_d3``)
     - Rewrite to ``r'`` pending. Cycle 0: dequeue, merge rates ``r'`` in
       cycle 3. Cycle 1: refresh
     - The refresh refills for one cycle at ``r'``, and ``T`` holds ``r'``
   * - Five-cycle distance (``history_four``)
     - Cycle 0: refresh. Cycle 5: refresh
     - The second refresh starts from the first one's result and never from
       the word read at the write edge
   * - Debit after a capture (``dirty_at_update``)
     - Cycle 0: capture. Cycle 1: dequeue. Cycle 5: report of the capture. The
       estimator update of ``T`` follows the report
     - ``T`` stays dirty, and the next period's capture includes the dequeue
   * - Ring read under saturated dequeues (``lane_first``)
     - A dequeue of the bank in every cycle. Rewrites posted for more tenants
       of the bank than there are stolen slots. A bucket read of ``T`` from
       the ring
     - The read completes at a stolen cycle when it has waited longer than the
       lane's operation, and within two steal gaps
   * - Merge while offered (``merge_while_offered``)
     - Rewrite of ``T`` held on the maintenance port without ``mnt_ready``.
       A new rewrite of ``T`` is posted. A dequeue of ``T`` issues
     - No merge for that dequeue. The held operation loads, and ``T`` stays
       pending for the newer rates
