Landing-RRB reference model
===========================

The reference model describes the arithmetic of ``rrb`` in Python 3.11 with the
standard library only. It is written from the Landing-RRB specification and
the Landing-RRB interface description, and it works on whole integers in the
units of the specification's number formats, so that every result can be
compared bit for bit with the RTL. It is a function-level model. It has no
clock, pipeline, memory port or queue, and it is driven by the testbench or by
the vector generator with one operation at a time. The group rewrites and the
refresh that offers a tenant rewrite are the exception, because their rules are
about the order of cycles: they are modelled with the cycle of each event and
no pipeline.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Area
     - Functions
     - Behaviour
   * - Tree
     - ``group_of``, ``class_node_of``, ``port_of``, ``class_field_of``,
       ``bank_of``, ``entry_of``, ``tree_fields_match``, ``dequeue_path``,
       ``count_tree_error``
     - Ancestors of a tenant, bank and entry of a tenant, the tree-field check
       and the saturating ``TREE_ERRORS`` count. A dequeue is debited along
       its tenant's own path whatever its fields say.
   * - Refill and debit
     - ``elapsed_cycles``, ``refill``, ``settle``, ``update_bucket``,
       ``maintain_bucket``
     - Elapsed time modulo 2^17, the clamped refill, the saturation rule with
       the floor of -2^25, the byte count, the timestamp and new rates carried
       by a rewrite or a merged dequeue.
   * - Eligibility
     - ``next_ok``, ``eligibility_change``, ``eligibility_word``
     - Hysteresis of the ok bits against ``MAX_FRAME * 16`` and the 16-bit
       eligibility word.
   * - Class nodes
     - ``class_node_cycle``
     - One cycle of a class node: its refill in its turn, and an optional
       dequeue.
   * - Words
     - ``pack_bucket``, ``unpack_bucket``, ``pack_estimator``,
       ``unpack_estimator``, ``initial_bucket``
     - The 128-bit bucket word, the 64-bit estimator word and the bucket
       written by the initialization.
   * - Estimator
     - ``measured_rate``, ``ewma_step``, ``update_tenant_estimator``,
       ``update_parent_ewma``
     - The missed-period division, the EWMA with its arithmetic shift, the
       three cases of a tenant update and the group and class sums.
   * - Water-filling
     - ``waterfill``, ``rebalance``, ``group_backlog``, ``class_backlog``
     - Up to four passes among eight siblings at each level, with a trace of
       the stop reason and of the pass in which each maximum binds.
   * - Fill rates
     - ``fill_rates``, ``config_rates``, ``rewrite_needed``
     - Rates derived from a rebalance and from a limits write, and the test
       that skips a rewrite equal to the rates in force.
   * - Group rewrites
     - ``GroupRewrites``, ``refresh_loads``
     - The group's pending bit, which clears only when a rewrite that read the
       limits of the latest write is taken or merged, and the refresh at
       which a saturated group memory offers a pending rewrite in place of the
       refresh.
   * - Tenant rewrites
     - ``tenant_refresh_offers``
     - The refresh at which a saturated tenant bank offers the rewrite of a
       limit write, with the bank's staged rewrite, the one derivation of the
       refresh entry and its time, in the rebalance window as outside it and
       at every lane count. The offer loads the write's ``config_rates``.

Intermediate values are kept exact. The sum ``tokens + (refill - L)`` reaches
about 2^26 + 2^25 before the minimum is taken, so a datapath that forms it
needs 28 bits with the sign. The water-filling pool of eight siblings can
reach 7 * 32,767 = 229,369, which needs 18 bits.

Readings of the specification
-----------------------------

The model takes the following readings where the text leaves a choice.

* The saturation example (Landing-RRB specification, Debit and saturation)
  gives 8,500 only when cap, tokens, refill and length share one unit. The
  model reads all four in bytes, which is 136,000 token units. The same
  example in token units throughout also gives 8,500, and both are tested.
* The same paragraph contrasts the rule with saturating ``tokens + refill``
  first. That form, ``min(tokens + refill, cap) - L``, equals the stated rule
  for every input. The form that the example does tell apart is
  ``min(tokens + refill - L, cap)``, which gives 10,000, and that is the wrong
  form the tests reject.
* A class node gains ``rate >> 6`` token units in its turn, once in 16 cycles,
  and the fraction is dropped in every turn.
* A group or class node updates its EWMA from ``min(sum, 2^15 - 1)``, where the
  sum is that of its children's measured rates. The measured rate of a class
  node is the sum of its groups' unclamped sums.
* A tenant whose dirty bit is clear has a measured rate of zero, so its EWMA
  decays toward zero, and its last count and missed count are unchanged.
* Water-filling uses the EWMA as updated in the same rebalance.
* A pool left after four passes is given to no child in that period.
* The ok bits are updated from the tokens after both the refill and the debit
  of the operation.
* A read-only maintenance operation reports the word unchanged, without a
  refill.
* ``update_bucket`` raises ``ElapsedTooLong`` for an elapsed time of 2^16
  cycles or more, in the same way that the testbench asserts against it.
* ``update_bucket`` and ``class_node_cycle`` raise ``DepthBelowFrame`` for a
  depth below ``MAX_FRAME``, which the interface does not allow at any level
  (Landing-RRB interface, Registers), and so does ``maintain_bucket`` for an
  operation that writes.
* A limits write posts ``cfg_min << 5`` as the minimum rate even when the
  configured minimum is above the configured maximum, as the text says. The
  rebalance uses ``min(cfg_min, cfg_max)`` and so corrects it at the next
  period.

Known weaknesses
----------------

These follow from the specification as written and are not changed in the
model.

* The refill clamp at 2^26 - 1 cannot be reached while the elapsed time stays
  below 2^16, since the largest refill is then 67,107,776.
* The class-node refill loses up to 63/64 token unit a turn. A class rate set
  by a rebalance is ``alloc << 5``, so it loses ``(alloc mod 2) / 2`` token
  units a turn, which is at most 0.002 byte a cycle (0.02 Gb/s).
* The missed count saturates at 3, while a 17-bit byte count wraps after
  four periods at 64 bytes a cycle. A tenant that misses more captures than
  that is measured from an aliased difference.

Left out
--------

The model does not describe the debit pipeline, forwarding, the slot budget
and steals, the merge of a rewrite into a dequeue in time, the group wake-up
cycle, the eligibility queue and its ordering, the rebalance schedule and its
lanes, the tenants' pending rewrites apart from the refresh that offers them,
the register ring and its station, resets and initialization timing, MBIST and
the TAP. The bucket word is modelled as it
is written, and no check is made that an operation follows the order of the
pipeline.

Tests
-----

``model/test_rrb_model.py`` holds directed cases for every function in the
table above, the saturation example among them. Each check is run against the
model and against at least one mutant, which is the model source with one
text replaced (a shift by 7 instead of 6, a rounded refill, the cap taken
after the debit, a fifth water-filling pass and so on). The suite passes only
if every check holds on the model and fails with an assertion on each of its
mutants. A further test fails when a check has no mutant, and a mutant whose
text is no longer found in the model fails as well. The checks of the vector
files are run once on copies with one line changed, and the branch count once
with the directed sets removed. The tests run with pytest.

.. code-block:: sh

   python3 -m pytest model

Water-filling vectors
---------------------

``model/make_vectors.py`` writes three files for the testbench into
``tests/cases``. Each starts with one comment line that names the generator,
followed by one hexadecimal value a line in node order. All EWMAs are zero, as
after an initialization with no traffic, so an idle child is allocated
nothing and its whole guarantee goes to the pool.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Bits
     - Fields, from the most significant bit
   * - ``waterfill_tenant.mem``
     - 1,024
     - 47
     - ``cfg_min[14:0]``, ``cfg_max[14:0]``, ``bklg_state[1:0]``,
       ``expected_min_alloc[14:0]``
   * - ``waterfill_group.mem``
     - 128
     - 45
     - ``cfg_min[14:0]``, ``cfg_max[14:0]``, ``expected_min_alloc[14:0]``
   * - ``waterfill_class.mem``
     - 16
     - 45
     - ``cfg_min[14:0]``, ``cfg_max[14:0]``, ``expected_min_alloc[14:0]``

The backlog flag of a group is set when any of its tenants has state 1, and
that of a class node when any of its groups is flagged. The expected minimum
fill rate is ``expected_min_alloc << 5`` and the maximum fill rate
``cfg_max << 5``.

The generator plans the class level first, because a parent's flag decides
whether any of its children may be backlogged. The two ports take one
directed sibling set each. The children of a flagged parent take the directed
sets in turn, then sets found by a seeded search for four-pass fills with a
pool left and for maxima that bind in pass 3 or 4, and then random sets. The
children of an idle parent are random with no backlog. An idle tenant gets
state 0, 2 or 3 at random, and states 2 and 3 do not count as backlogged.

The directed sets cover maxima that bind in passes 1 to 4 with a pool left
after pass 4, all children backlogged, a share that rounds to zero at the
start and after one pass, a pool used up exactly in pass 1 and in pass 2, no
open child while the pool is not empty, configured minima above the maxima,
zero limits and full-scale limits. The generator counts these branches in the
plan and exits with an error when one is missing. With seed 20481,
``python3 model/make_vectors.py`` reports the following.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Branches hit
     - Stops
   * - Tenant
     - 128
     - 17 of 17
     - 94 no open child, 21 empty pool, 10 zero share, 3 pool left after four
       passes
   * - Group
     - 16
     - 14 of 14
     - 9 no open child, 4 empty pool, 2 zero share, 1 pool left after four
       passes
   * - Class
     - 2
     - 10 of 10
     - 1 zero share, 1 pool left after four passes

The class level has two instances, one a port, and can stop in only two ways.
A port with no backlog, a port with all classes backlogged, a stop on an
empty pool and a stop with no open child are therefore not reached at the
class level. They are reached at the tenant and group levels, and the class
count of 10 leaves these four out.

The files are regenerated with ``python3 model/make_vectors.py`` and are not
edited by hand. ``python3 model/make_vectors.py --check`` compares them with
the generator and exits with an error when they differ. The tests also
recompute every expected allocation from the files alone.
