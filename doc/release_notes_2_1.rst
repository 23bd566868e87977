Landing-RRB release 2.1
=======================

Release 2.1 of ``rrb`` is a new layout, from synthesis to GDS, of the RTL of
release 2.0 with the lanes mended for lane counts that do not divide 8, and of
the flow with a scan chain repair after the clock tree. Its layout is run r23
and its whole sign-off run is r24. The repository keeps no tags.

Verdict
-------

Release 2.1 is not signed off. The static drop at the workload peak is over
the block's 2.4% on both rails with the 24 bumps that the 50 um pitch allows,
listed in ``signoff/pending``, so ``signoff run signoff/rrb.toml --release``
can't pass and was not run. The whole run r24 without the release bars ended
SIGNOFF FAIL, on ``ir`` (open), on ``rtl``, which could not pair seven equal
registers of the class state, and on ``faults``, whose new fault matched the
self-test's output on a clean copy. Both were mended in the sign-off
configuration, and ``signoff --only rtl,faults`` then passed both. No whole
run followed the mends.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off run r24 (``signoff run signoff/rrb.toml -j 8 --record``)
     - 26 checks passed, among them slack 96 of 96 (worst setup +13.9 ps at
       SS, hold +12.0 ps at FF), corners, clocks, drc, lvs, gatesim 24 of 24,
       bench 17 of 17, coverage (99.28% of lines, 98.69% of branches) and
       mutants (28 of 30, 15 of 20); ``ir`` open at 3.56% on VDD and 3.04% on
       VSS against 2.4%; ``rtl`` failed on 442 registers fed by seven bits of
       ``debit_offset[0][1]``; faults 12 of 13, ``long_scan_hop`` in error
   * - ``signoff --only rtl,faults`` after the mends of the configuration
     - rtl 7 of 7 (442 class state registers taken from 64 random runs, of
       which 68 never changed in them), faults 13 of 13
   * - ``equiv``
     - EQUIVALENT to the RTL
   * - ``flow-check``
     - setup +7.1 ps, hold +12.3 ps, TNS 0, no router violation, north input
       slew 54.3 ps against its bound of 60 ps
   * - ``floorplan-check``, ``chains-check``
     - passed; 32 chains of 1,291 to 1,292, longest hop 25.0 um at placement
       and on the routed layout
   * - ``scan-sim``, ``mbist-sim``, ``capture-sim``, ``fourstate-sim``
     - passed, each with its bad input failing, in the simulator
   * - ``handoff``, ``views-sdc-check``
     - passed; the four mode views read into OpenSTA with no warning
   * - ``views-check``
     - passed with eleven north inputs listed in ``signoff/pending`` (2.4 to
       16.8 ps, the view the tighter side)
   * - ``targets-check``
     - 0 failed (insertion 284.5 to 355.3 ps at SS, skew 56.0 ps at SS and
       52.8 ps at FF)
   * - ``ir-check``
     - 2.52% on VDD, 2.45% on VSS at 1.25 times the MBIST peak
   * - ``make bench-lanes``
     - 7 of 7 runs pass at each of 3, 5, 6, 7 and 8 lanes

Changes from release 2.0
------------------------

RTL: every lane serves ``ceil(8 / LANES)`` sibling slots, slot ``j`` of lane
``l`` being bank ``l + LANES * j``, and a slot with no bank idles and reads as
zero; the group engine's round robin of the lanes wraps at ``LANES``. At two,
four and eight lanes the logic is unchanged.

Testbench: the run ``limit_alias`` writes and reads back the limits and rates
of all eight tenants of one group, in the entry of ``lane_late``; the
rebalance length is checked against 1,024 cycles for each sibling slot; ``make
bench-lanes`` runs seven runs at 3, 5, 6, 7 and 8 lanes in CI, in place of
``make bench-lanes8``.

Layout: the place stage writes its chains as ``3_place_chains.json``, and the
clock tree stage reverses the shortest run of flops beside any hop over 27 um
after its legalization and writes the chains handed off; the ECO stage sizes
the north input buffers in up to three rounds on extracted wires and then runs
one round of routed repair with the north chains held.

Checks: ``make chains-check`` judges the scan chain rules on the routed layout
in the order of the hand-off chains, with the planted fault ``long_scan_hop``;
the chain wiring trace passes clock inverters.

Documents: the specification's Schedule gives its lane, cycle and rebalance
figures with ``S = ceil(8 / LANES)``, which hold at every lane count, and the
integration notes, the floorplan's chain and drop sections and the
specification's Size give the figures of runs r23 and r24.

Hand-off set
------------

``make handoff`` on the layout of run r23 gave these files; the views are the
committed ``views/`` of the release.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``rrb.gds``
     - dfd7684e1be1522fc308328129ac67edc1d401078e5570198f62980e18d29e1e
   * - ``rrb.v``
     - 318f82af770ae119f079505002f7f8067385e4bd8f769ed5ec2fb51c22577374
   * - ``rrb_slow.spef``
     - f8e96469ba5c1564c6ccf20ab8f22d915ecfcf8fd20d97632f8ad4915aa6ea07
   * - ``rrb_fast.spef``
     - ddc36649d264e9891f4c06934d66171cee21a8ae773dd291e6800628c03cd8e3
   * - ``views/rrb.lef``
     - fe006f801057dee211f23bcaa79b6cafd2e269e7c3d42ff8fde5ae262900c809
   * - ``views/rrb_slow.lib``
     - 5d8e3082a1985ae717adafbfe94f8a613f97953a3f4175b836c8e001172d1998
   * - ``views/rrb_fast.lib``
     - c4a459f4d4e0208512868a6f46eb549930a9bfd902a7a8fb5353c9da7787c1b6
   * - ``views/scan_chains.json``
     - 564c904f173ff24f41ce028756c094dd4895fe67291547a66ee1852693f964fa
   * - ``views/func.sdc``
     - 26205528319a182eeea72878f967f712ebd2e91b16bf03ed1d28cccb857d28e8
   * - ``views/shift.sdc``
     - f4fb05a7eceab7df5629bc033269d29fcf51218387a3a480a9571c4caaa43b20
   * - ``views/capture.sdc``
     - 0af845ee8c8cae5ac5c3916c579a6e41936cf570e4d1bbf34e73849925a4626b
   * - ``views/mbist.sdc``
     - 4c97bda8d1896c45dad1b9cbb8834059b63f3b57c23a636e4bf1c7b5e581f308

Open
----

The open items are those of the README: the static drop at the workload, the
release bars not run, the eleven timing view ports, the slow model's clock path
at slow clock transitions, rows G6 and G7 closed by reading, the mutants that
survive and the size estimate.
