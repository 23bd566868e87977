Landing-RRB release 1.0
=======================

Release 1.0 of ``rrb`` is commit ce5e239 of the main branch. Run r15 signs it
off: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
that commit with an empty build folder, started on 2026-12-24 at 05:30. The
run rebuilt synthesis, the layout and the hand-off views, ran the project's
own checks and then ``signoff run signoff/rrb.toml -j 8 --release``. Its record
is "Release run" in ``runs/``. Later commits on main change only documents.
The repository keeps no tags.

Verdict
-------

The whole run ended::

  SIGNOFF PASS rrb: 31 passed; not applicable: frozen, antenna, levels

with ``signoff/pending`` empty, the release bars applied, the 14 planted faults
caught (14 of 14, five of them release-only) and the record check within 2% of
``runs/signoff.csv`` (28 of 28). The project's own checks, run before it in the
same ``make signoff``, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run r15
   * - ``equiv``
     - EQUIVALENT
   * - ``flow-check``
     - setup +9.1 ps, hold +12.2 ps, TNS 0, 0 router violations, feed points equal
   * - ``floorplan-check``
     - 38 of 38 rules
   * - ``scan-sim``
     - passes, and the swapped definition fails
   * - ``mbist-sim``
     - 28 flags pass, and a stuck bit fails flag 21 alone
   * - ``fourstate-sim``
     - passes, and both cut resets fail
   * - ``handoff``
     - 210 pins in the LEF and both Liberty views
   * - ``views-check``
     - FAILED at nine north inputs (open item below); its bad views fail as they must
   * - ``targets-check``
     - 0 failed
   * - ``ir-check``
     - 1.59% on VDD, 1.68% on VSS

So ``make signoff`` exited 1, on ``views-check`` alone.

The routed DEF and netlist of run r15 are equal byte for byte to those of run
r14, and its timing, clock, drop and test figures equal those of run r13, the
last whole sign-off run before the release.

Targets
-------

Layout figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
10% on the macros and 25 ps setup uncertainty, and come from run r15.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Run r15
   * - Core clock, setup in every mode
     - 1.2 GHz (833 ps), no negative slack
     - 96 of 96 slack items; worst setup +14.6 ps at SS (func, capture, mbist)
   * - Hold at SS and FF, 8 ps uncertainty
     - no negative slack
     - worst hold +11.9 ps at FF
   * - Insertion delay, every mode
     - at most 380 ps
     - 304.6 to 374.2 ps at SS, 208.4 to 265.0 ps at FF
   * - Clock skew, every mode
     - at most 60 ps
     - 54.4 ps at SS, 45.9 ps at FF
   * - Hold buffers
     - under 7% of cell area
     - 0.99%
   * - SLVT share
     - at most 28% of instances
     - 9.6% of 207,903 logic instances
   * - Scan chains
     - 32, lengths within 1%, no hop over 30 um
     - 32 chains of 1,220 to 1,221 flops, longest hop 24.6 um
   * - Outline
     - 1.5:1, die at most 58,000 um2
     - 293.706 by 197.100 um (57,889.5 um2), 62.65% utilization at the
       floorplan, 70.40% placed
   * - Static drop, workload
     - at most 3% at 1.25 times peak (the block's share 2.4% at the peak)
     - 1.37% on VDD, 1.49% on VSS
   * - Static drop, March C- on all 28 macros
     - at most 3% at 1.25 times peak
     - 1.59% on VDD, 1.68% on VSS at 1.25 times 0.171 W
   * - Interface budgets
     - 330 ps in, 375 ps out (north); 2.0 ns (ring); half period (TAP, scan)
     - constrained 33 of 33, clocks 44 of 44, electrical 25 of 25
   * - Sustained dequeues, eligibility latency, rebalance
     - 992 per 1,000 cycles; at most 8 cycles; 8,192 / LANES cycles
     - bench 17 of 17 items (992, 8, 3,843 cycles at two lanes)
   * - Scan shift on the final netlist
     - every chain
     - ``make scan-sim``: 39,046 flops read back; a swapped chain fails
   * - March C- on the final netlist
     - 28 pass flags through the TAP
     - ``make mbist-sim``: 28 pass; a stuck bit fails its own flag alone
   * - Four-state reset
     - no control output unknown after reset
     - ``make fourstate-sim``: passes; two cut resets fail
   * - Coverage, mutants
     - 90% of lines and branches; 85% of all and 70% of control mutants
     - coverage 3 of 3 items; mutants 28 of 30 and 15 of 20
   * - Size
     - about 85,000 placed instances (first estimate)
     - 182,457 synthesized cells, 207,903 placed logic instances; missed

Hand-off set
------------

``make handoff`` writes the whole set into ``build/handoff``, and ``make
handoff-sums`` prints these checksums. The small views are committed in
``views/``, and sign-off's rebuilt check held them equal to the ones that run
r15 built (8 of 8 items). The layout, the netlist and the parasitics are build
outputs, with the checksums of run r15.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - sha256
   * - ``build/handoff/rrb.gds``
     - 300,585,936
     - 1d810899bdd0160540a3eff63c17a07197ff01fafad629138091730359f75538
   * - ``build/handoff/rrb.v``
     - 35,563,213
     - c87bc2135fe5ca38ee4b006d9664ecb5f8c3f1e70bb3e780df2a038b7ac15e8f
   * - ``build/handoff/rrb_slow.spef``
     - 183,699,023
     - f3db69b5bf48f1b5dcf5da930ceb8241a27981d6ee0fc5ddd41b4f3bc028eb9a
   * - ``build/handoff/rrb_fast.spef``
     - 183,699,409
     - 5a8b78ec44671267d9714c68f7ce368429bfacb515512d0593b99cd8ea9fe56b
   * - ``views/rrb.lef``
     -
     - 2e13eb87dd8043a09b81f849767a360e80bb3eb1497075b1529c859577096513
   * - ``views/rrb_slow.lib``
     -
     - a97e5265530351ff9849e506543509dfc115f6d2aacd3ff50e9d6f31a7e97855
   * - ``views/rrb_fast.lib``
     -
     - a48be854ac82687c3477695ccd2c7a6c1644d7c171c87b02d8a551ba277504d7
   * - ``views/func.sdc``
     -
     - 64312e5360007e45dc75117511f3005e1bf558facf9e5b6117c394f8f6d231f4
   * - ``views/shift.sdc``
     -
     - 5df43f9c22566aab006cd98f9f42bb3379ad9bb772d338c73e8bba2d7cd3e7fe
   * - ``views/capture.sdc``
     -
     - 38a6409c82c655fccc9b813110c28404abd31e6b292c11919ab3a2e1f3b1da7a
   * - ``views/mbist.sdc``
     -
     - f9fba92410b810b024b1b94260e3417144b78a811bd2933aad9366da8ddd6e0d
   * - ``views/scan_chains.json``
     -
     - 91f040c2a2fe0550ea249acbf31948765c68f10ce6d962d67fcea0fea9d1b85c

Open items
----------

* ``make views-check`` fails at nine north inputs, where the timing views are
  2.0 to 21.7 ps tighter than OpenSTA's flat timing (worst ``deq_length[5]``).
  Every output, ring port and the clock insertion agree within 0.8 ps. A top
  that meets the views meets flat timing there. ``make signoff`` exits 1 on
  this check alone. The integration notes (Timing views) list the nine.
* The SDCs of ``views/`` are block scope, for the netlist. They hold an
  OpenSTA method call for the test-mode pin, a hook of the flow and no
  ``set_units`` (integration notes, Views).
* The size estimate of about 85,000 instances is missed by a factor of 2.4.
  The specification's size section gives the causes.
* Seven mutants survive within the bars (the README lists them). The pending
  bit proof is bounded at 24 cycles, and the held-rewrite window of the design
  review's row G3 is closed by reading only.
* The macro timing views are the kit's typical-only fakeram models, so timing
  at the macros is an estimate. Sign-off's drc check ran the deck on 120 of 600
  windows, and its rtl check rests 337 of 121,323 compare points on random
  cycles.
* Shift and capture power and the arrival at the port budgets' reference pins
  are not measured.
