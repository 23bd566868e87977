Layout of release 2.0
=====================

Run r21 is the layout of release 2.0, from synthesis to GDS, on commit 7ed284c
with ``make synth eco gds THREADS=8`` and then the project's checks with
``make -k -j4 flow-check floorplan-check equiv scan-sim mbist-sim fourstate-sim
capture-sim handoff views-check views-sdc-check targets-check ir-check`` on
2026-12-25. The RTL is that of release 1.0 with the lanes' fix of row G4 and
the mends of the eligibility queue, the lanes' limit writes and the
configuration's answer under a core reset, and the power grid has its bumps on
one array of 50 um pitch. The flow stages took about 11 minutes and the checks
8.

Stages
------

Synthesis gave 194,876 cells (182,457 in release 1.0), 41,416 registers (39,100
in release 1.0, the eligibility queue's initialization marks and the lanes'
owed bits among the new ones), and 36,242.5 um2 of cells; its estimate missed the clock by 32 ps. The
flow ended with::

  setup_wns_ps 12.0
  hold_wns_ps 11.4
  setup_tns_ps 0.0
  router_violations 0
  north_input_slew_ps 58.3
  north_input_slew_limit_ps 60.0
  cells_added 1755

The design area is 41,918 um2 (75% of the core), hold buffers take 0.87% of
the cell area and SLVT cells 9.2% of 220,823 logic instances. The first global
route of the route stage left 1,195 tracks of overflow on 1,169 gcell edges,
which the router cleared.

What the layout needed
----------------------

Three trials on the way, each an earlier commit of the same branch, decided the
flow's changes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - North input slew after routing
     - Skew of ``clk`` at SS
   * - lanes' fix only
     - the north input buffers moved within 40 um of their loads and sized at
       placement, as ECO 1 did on the routed database
     - 194.3 ps, 23 inputs over 60 ps
     -
   * - same
     - a hold buffer over the bound becomes a plain buffer, sizes up to BUFx16f
     - 209.3 ps, the routed repair's hold buffers in four chains
     -
   * - same
     - the buffers sized again after the routed repair, 5 ps under the bound
     - 63.0 ps
     -
   * - release RTL
     - chains still over are spread, each buffer within 25 um of its loads,
       and sized again on the placement's estimate
     - 58.3 ps
     - 60.16 ps
   * - release RTL
     - the earliest clock pins get leaf buffers while the spread is over 56 ps
     - 58.3 ps
     - 55.06 ps

The two early pins were the lockup latches ``scan_lockup_31`` and
``scan_lockup_28`` at the ends of the tree. The routed repair's hold buffers
had turned the port buffer of ``deq_length[9]`` into a HB1xp67, whose slow edge
gave 209.3 ps at any size.

Project checks
--------------

Every check passed except ``views-check``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow-check``, ``floorplan-check``
     - passed; 32 chains of 1,291 to 1,292, longest hop 25.6 um
   * - ``equiv``
     - EQUIVALENT
   * - ``scan-sim``, ``mbist-sim``, ``fourstate-sim``, ``capture-sim``
     - passed, each with its bad input failing
   * - ``handoff``, ``views-sdc-check``
     - passed
   * - ``targets-check``
     - 0 failed; insertion 274.8 to 341.2 ps at SS and 185.0 to 241.9 ps at
       FF, skew 55.1 and 49.4 ps, in all four modes
   * - ``ir-check``
     - 2.46% on VDD and 2.30% on VSS at 1.25 times 174 mW
   * - ``views-check``
     - the ten ``deq_tenant`` inputs off by 2.5 to 15.6 ps, the view the
       tighter side; listed in ``signoff/pending`` (it passes with them listed)

The rows of ``deq_length[5]`` and ``deq_valid``, which differed on ECO 1, now
agree and left the pending list. The cells behind the ``deq_tenant``
differences were not traced.

Bump array
----------

The bumps are on one 6 by 4 array of 50 um pitch, the rails in a checkerboard
with VDD at the northwest corner, 12 a rail. The sign-off's drop at the
workload is in run r22; on the layout of commit 0ac8257, which had the same
grid and the RTL before the mends, it was 3.29% on VDD and 2.91% on VSS against
2.4%, where the grid of release 1.0 with 48 bumps gave 1.82% and 1.42% on the
same netlist. The arrangements tried were:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Workload drop, VDD and VSS
     - MBIST at 1.25 times, VDD and VSS
   * - checkerboard, VSS at the northwest corner (commit 7f00bac)
     - 3.40%, 3.36%
     - 2.41%, 2.54%
   * - checkerboard, VDD at the northwest corner (commit 0ac8257)
     - 3.29%, 2.91%
     - 1.98%, 2.34%
   * - rows or columns of one rail, more M9 straps for one rail, M7 power
       straps at 2.7 um (an own drop analysis, not sign-off)
     - about 3.2% at best
     - not run

With M8 and M9 taken as ideal the same analysis gave 0.5%, so nearly all the
drop is lateral in a mesh that is at the deck's widest straps and spacing.

Not run
-------

Steps of CI were rehearsed on a clean clone of 7ed284c with an empty HOME:
the reference model tests, ``bench-lanes8`` (4 of 4), ``class-bounds``,
``pending-proof`` and ``bench-checked`` (12 of 12, built in 1,208 s) passed.
Its ``bench`` step was stopped to leave memory to run r22, which ran the same
checks. The layout group was not rehearsed as a whole; each of its steps
except ``early`` was run on this build as above.
