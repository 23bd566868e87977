Layout of release 2.1
=====================

Run r23 is the layout of release 2.1, from synthesis to GDS, with
``make synth eco gds THREADS=8`` and then the project's checks with
``make -k -j4 flow-check floorplan-check chains-check equiv scan-sim mbist-sim
fourstate-sim capture-sim handoff views-check views-sdc-check targets-check
ir-check`` on 2026-12-26. Its inputs are those of commit dc18872: the RTL of
release 2.0 with the lanes mended for lane counts that do not divide 8, and the
flow with the scan chain repair after the clock tree and the new rounds of the
ECO stage. The flow stages took about 9 minutes and the checks 7.

Why a new layout
----------------

The lanes took ``8 / LANES`` banks each, so at 3, 5, 6 and 7 lanes some banks
had no lane and limit accesses to them reached another bank. The mend gives
every lane ``ceil(8 / LANES)`` sibling slots and leaves a slot without a bank
idle. At two lanes the logic is unchanged: the RTL at ``LANES`` = 2 was proved
equal to the routed netlist of run r21 before the layout, and the RTL from
before the mend equal to the mended RTL at four and eight lanes. Synthesis of
the new text still gave a different netlist, so the layout was run again.

The scan hop target had been judged on the placed layout only. Run r21's
routed layout, measured in the order of its hand-off chains, had a longest hop
of 29.5 um in chain 18 (25.6 um at placement), and release 1.0's 34.6 um in
chain 31. Both grew in the clock tree stage, whose repair resizes flops and
whose legalization moves them. ``make chains-check`` now judges the routed
layout, and the tree stage reverses the shortest run of flops beside any hop
over 27 um after its legalization. On run r21's placement that reversed 107
flops in chain 17 and 9 in chain 18 and took the longest hop after the tree
from 29.5 to 26.5 um, with setup and hold slack unchanged. On run r23 no hop
reached 27 um, so no run was reversed.

Stages
------

Synthesis gave 194,958 cells (194,876 in run r21, the same 41,416 registers)
and 36,238.2 um2 of cells. The flow ended with::

  setup_wns_ps 7.1
  hold_wns_ps 12.3
  setup_tns_ps 0.0
  router_violations 0
  north_input_slew_ps 54.3
  north_input_slew_limit_ps 60.0
  cells_added 1991

The design area is 41,775 um2 (75% of the core), hold buffers take 0.85% of the
cell area and SLVT cells 8.5% of 221,530 logic instances. The first global
route of the route stage left 318 tracks of overflow, which the router cleared.

ECO stage
---------

The first pass of the ECO stage, with one round of north input sizing as in
release 2.0, ended at -3.2 ps of setup and 62.3 ps of north input slew. Moving
the buffers of ``bklg_tenant[3]`` towards their loads pushed the port buffer of
another chain 4.5 um aside, and that chain (``deq_length[6]``) was not sized
again. The stage now sizes the north buffers on extracted wires in up to three
rounds, and then, with setup under its 5 ps margin, runs one more round of
routed repair with the north chains held:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Setup WNS
     - North input slew
   * - one round of north sizing (release 2.0's stage)
     - -3.2 ps, TNS -6.3 ps (``u_debit.op_entry[15]`` from ``deq_tenant[1]``)
     - 62.3 ps
   * - three rounds of north sizing
     - -3.2 ps
     - 54.3 ps
   * - and a routed repair round with the north chains held
     - +7.1 ps
     - 54.3 ps

A fresh session on the first pass's database read +1.2 ps on the same path,
so the stage's own extraction is a few ps pessimistic there.

Project checks
--------------

Every check passed, ``views-check`` with its rows listed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow-check``, ``floorplan-check``
     - passed; 32 chains of 1,291 to 1,292, longest hop 25.0 um at placement
   * - ``chains-check``
     - passed on the routed layout in the order of ``scan_chains.json``;
       longest hop 25.0 um (chain 23), and its self-test fails on the bad case
   * - ``equiv``
     - EQUIVALENT
   * - ``scan-sim``, ``mbist-sim``, ``fourstate-sim``, ``capture-sim``
     - passed, each with its bad input failing
   * - ``handoff``, ``views-sdc-check``
     - passed
   * - ``targets-check``
     - 0 failed; insertion 284.5 to 355.3 ps at SS and 194.1 to 258.1 ps at
       FF, skew 56.0 and 52.8 ps, in all four modes
   * - ``ir-check``
     - 2.52% on VDD and 2.45% on VSS at 1.25 times 174 mW
   * - ``views-check``
     - eleven inputs off, the view the tighter side every time:
       ``deq_group[6]``, ``deq_length[1]``, ``[8]``, ``[9]``, ``[13]`` and
       ``[14]`` in hold by up to 16.8 ps, and ``deq_tenant[0]``, ``[1]``,
       ``[2]``, ``[5]`` and ``[6]`` by up to 6.5 ps; listed in
       ``signoff/pending``

Five ``deq_tenant`` rows of run r21 now agree and left the pending list. The
cells behind the differences were not traced.

CI
--

A clean clone of commit 05594dd with an empty HOME ran ``.ci/run`` in 65
minutes, beside the ``--only rtl,faults`` run of record r24: 16 steps passed
and none failed. Its synthesis and layout gave the routed netlist of run r23
byte for byte, and its ``early`` step is the only ``signoff --early`` run on
this layout. The whole sign-off is run r24.
