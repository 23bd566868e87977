Landing-RRB release 1.1
=======================

Release 1.1 of ``rrb`` is ECO 1 on the routed database of release 1.0
(Landing-RRB ECO 1). Its layout is built by ``make eco1`` from the database that
``make synth eco`` rebuilds byte for byte from the frozen RTL and scripts of
release 1.0. The figures below come from runs r16 (release 1.0 rebuilt) and r17
(the ECO's layout) on main. The repository keeps no tags.

Verdict
-------

Release 1.1 is not signed off. Its layout carries the lanes of release 1.0,
on which ``lane_late`` fails, so ``signoff run signoff/rrb_eco1.toml --release``
can't pass. The first whole run without the release bars, run r20, had not
ended when these notes were written, and its drop, routing, clock,
constraint, goal and fault checks have no verdict. The parts that were run are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off run r20, the checks that ended
     - rebuilt, lock, placement, size, design, structure, grid, crossings,
       equiv, frozen, rtl, lvs, macros, drc, power, electrical, parasitics,
       slack (96 of 96) and corners passed; bench, coverage, mutants and
       gatesim open under pending rows, all from ``lane_late``
   * - sign-off frozen, against the routed DEF of release 1.0
     - passed, 6 of 6 items (ports, pins, pin order, outline, clock tree, logic)
   * - sign-off bench of the ECO (``make eco1-bench``)
     - 16 of 17 items; ``lane_late`` fails on the RTL that the layout carries
       (20 of 64 tenant limit writes not loaded within one refresh round), and
       is listed in ``signoff/pending``
   * - the same bench with the lanes' fix (``make eco1-fix-bench``)
     - 17 of 17 bench items, worst tenant load 23,368 cycles; the run then
       ends FAIL on the pending row of ``lane_late``, which has nothing to
       fail on the fixed copy
   * - ``equiv``
     - EQUIVALENT to the RTL of release 1.0, 109 s
   * - ``flow-check``
     - setup +9.1 ps, hold +5.2 ps, TNS 0, no router violation, north input
       slew 59.7 ps against its bound of 60 ps
   * - ``floorplan-check`` (placed layout of release 1.0, which the ECO keeps)
     - passed
   * - ``scan-sim``, ``mbist-sim``, ``capture-sim``, ``fourstate-sim``
     - passed, each with its bad input failing, in the simulator
   * - ``handoff``, ``views-sdc-check``
     - passed; the four mode views read into OpenSTA with no warning
   * - ``views-check``
     - passed with six north inputs listed in ``signoff/pending`` (up to
       16.4 ps at ``deq_length[5]``)
   * - ``targets-check``
     - 0 failed (insertion 304.6 to 374.3 ps at SS, skew 54.5 ps at SS)
   * - ``ir-check``
     - 1.58% on VDD, 1.68% on VSS

Changes from release 1.0
------------------------

- The buffers of 31 north inputs are sized and 19 buffer chains moved towards
  their loads, so that no north input buffer gives its loads more than 60 ps
  of slew at the slow corner (203.1 ps before). 97 nets were routed again.
- The mode constraints in ``views/`` are plain SDC with every value written out,
  and the integration notes give the capture protocol in full.
- The ECO's bench (``eco/eco1.patch``) adds ``lane_late`` and the held-rewrite
  merges of ``limit_race`` and keeps twelve runs.
- The gate-level simulations and the activity run of the drop analysis run in
  the team's simulator, and ``make class-bounds`` proves in the team's
  equivalence checker (``tools/README.rst``).
- The lanes' fix of row G4 is the patch ``eco/eco1_fix.patch``. It is not in the
  layout. Its functional copy (run r19, 1,713 cells) has no equivalence proof
  and broke the ECO's plan in the layout.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff``. The small views are
committed in ``views/``. The layout, the netlist and the parasitics are build
outputs, with these checksums from run r17 (``make handoff-sums``):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/handoff/rrb.gds``
     - 3dfe56f223e71797135aebf014a006403eef9963224dfa2328c382af7ebb6177
   * - ``build/handoff/rrb.v``
     - c3761fc58250999c04189b56c643a9727b46976358e0407488f8fe822df7a904
   * - ``build/handoff/rrb_slow.spef``
     - 5fe2d4e36c93a2c28c8c1d55c072d815c53dfbc693b1fc5084514aa157f783ab
   * - ``build/handoff/rrb_fast.spef``
     - 22b82f696d8a6be570441c08805b02f3e1458bec85ebef32b634b21c84e4514d
   * - ``views/rrb.lef``
     - 2e13eb87dd8043a09b81f849767a360e80bb3eb1497075b1529c859577096513
   * - ``views/rrb_slow.lib``
     - aff2a9922f04e9502872a9da222a4935c02688db556fe8ebecc92853c46688e8
   * - ``views/rrb_fast.lib``
     - 64e3e6dfec0faa8578ff2c1739cf94bef098fa2af9ec3b947a4ee93b29b68439
   * - ``views/func.sdc``
     - c684bffdf8930ecec21af570a6b9f9c7ce8f941ee25ad631e0210792787c6108
   * - ``views/shift.sdc``
     - 931c3a3b8ed59755d9dffdb044928697b574e92d68456b921a5f1faf4eeddc02
   * - ``views/capture.sdc``
     - 55a22762c16909926bbebe98c543420f2c8aaaaaa5eaff9f0227dd92c8e6a01a
   * - ``views/mbist.sdc``
     - 31c9c4a013fbe3b40e660032a7fe6df9afd9d4e2485221d11cc5ac0264ef225b
   * - ``views/scan_chains.json``
     - 5ce866bd1f49d65c6aea99e2b27adf6e27cecdca2fec98f8075e98ab2f6077f7

Open items
----------

The open items are those of the README: the end of the whole sign-off run, the lanes'
late load on the layout (row G4), the review's findings G5 to G7, the six north
inputs whose views differ, the bench's time over 40 s, and the weaknesses of
the class bounds proof and the capture simulation.
