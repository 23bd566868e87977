Landing-RRB ECO 1
=================

ECO 1 is the change from release 1.0 to release 1.1 of ``rrb``. Release 2.0
carries its bench runs and the lanes' fix in ``tb/`` and ``rtl/`` and lays the
block out anew, so the ECO's stage, patches and configuration are outside the
build and CI from release 2.0 on, and the commands below run at commit
4ee2d39, the last one that includes ``flow/eco1.mk``. It starts from
the routed database of release 1.0 (``build/flow/6_eco.odb``, which ``make``
rebuilds byte for byte from the frozen RTL and layout scripts) and writes its
own database, DEF, netlist and GDS under ``build/eco1`` with ``make eco1`` and
``make eco1-gds``. The stage script is ``flow/eco1.tcl`` with its settings in
``flow/settings/eco1.tcl``. RTL and bench changes are kept as the patch
``eco/eco1.patch``, which ``make eco1-src`` applies to a copy of the project in
``build/eco1/src``. Sign-off judges the result with ``signoff/rrb_eco1.toml``,
which holds the specification's limits of release 1.0 unchanged.

The ECO carries these changes:

- the buffers of the north inputs, which are moved and sized so that the
  timing views and flat timing agree at those ports,
- the hand-off constraints in ``views/``, which are written as plain SDC, and
  the capture protocol in the integration notes. These change no cell,
- bench runs that aim at the lanes' late load (``lane_late``) and at a merge
  placed while a stale rewrite of its group is held (``limit_race``), in
  ``eco/eco1.patch``.

``lane_late`` fails on the RTL of release 1.0 (design review, row G4). Its fix
is kept as ``eco/eco1_fix.patch`` with its passing runs, and is not in the
layout of release 1.1, for the reason below.

The lanes' fix
--------------

The fix changes ``rtl/lane.sv`` and ``rtl/group_engine.sv`` (62 lines added and
29 removed) and adds one register to each lane (``redo_partial``). Synthesis of
the patched RTL gives 183,566 cells and 39,130 registers, against 182,457 and
39,100 for release 1.0.

Copying the cones of every point whose input logic differs in structure
(``make eco1-cones``, ``scripts/eco_cones.py``) does not serve. Synthesis of
the flat netlist restructures logic far from the two changed modules, so
36,591 points differ in structure and the copy would take 147,522 cells in and
152,986 out, most of the block.

The ECO therefore copies only what differs in function (``make eco1-function``,
``scripts/eco_function.py``). Both netlists are cut at registers, latches,
clock gates, macros and ports, and each net is simulated on 65,536 random
vectors of the cut values with ``scan_en`` held low. A quarter of the vectors
take even values and the rest values biased towards 0 or 1, so that wide
equalities between fields hold often. A register, clock gate enable, macro
input or output port whose values differ is a changed point, and a point with
one changed bit takes the whole bus of its register or pin with it. Each
changed point's cone is copied from the fix's synthesis down to the nets whose
values equal, or complement, a net of the routed netlist, and the routed gates
that then drive nothing are swept. A net that differs only on rare values can
pass for an equal one, so the copy is simulated again on values of its own and
what still differs is copied, until a round finds nothing.

.. list-table::
   :header-rows: 1

   * - Round (run r19)
     - Points changed
     - Cells copied
     - Routed cells swept
   * - first copy
     - 535
     - 1,603 (2 flops, 358 inverters)
     - 1,075
   * - first check
     - 65
     - 107
     - 30
   * - second check
     - 1
     - 7
     - 1
   * - third check
     - 0
     - 0
     - 0

The copy adds 1,713 cells to the routed netlist and takes 1,102 out. The
layout tool's netlist update then keeps the routed cells that it proves equal
to copied ones, so that 536 cells come into the database and 105 go, and 98
register, macro and port inputs get another signal.

The new flops are scan flops on the clock leaf of their lane's
``redo_backlog`` flop and stand right behind it in its chain, so that chain 16
grows from 1,220 to 1,222 flops (the others have 1,220 or 1,221).

.. list-table::
   :header-rows: 1

   * - Register
     - Cell
     - Chain
     - Behind
   * - ``u_rebalance.g_lane[0].u_lane.redo_partial``
     - SDFHx1 (RVT)
     - 16
     - ``u_rebalance.g_lane[0].u_lane.redo_backlog``
   * - ``u_rebalance.g_lane[1].u_lane.redo_partial``
     - SDFHx1 (RVT)
     - 16
     - ``u_rebalance.g_lane[1].u_lane.redo_backlog``

In run r19 the stage took the copy on, and its repair on extracted wires
brought setup from -321.4 ps to +6.0 ps with 1,443 buffers and 1,171 cells of
another master, far over the plan's goals. The stage ended with setup at
+5.9 ps, hold at +12.2 ps, one router violation at a congested place, four
north inputs over their slew bound and 4,979 nets rerouted. The copy is not
proved equal to the patched RTL. The equivalence checker gave no answer
against the RTL after 20 minutes, and none against the fix's synthesis after
18, although it proved that synthesis equal to the RTL in under 3 minutes. The
change is therefore not carried by this ECO. It stays as a patch, ``make
eco1-fix-bench`` runs the ECO's bench on it, and row G4 stays open for the
layout.

North input buffers
-------------------

Every north input enters through a port buffer placed at its pin, and the
placement stage's buffer is a BUFx2. The debit pipeline's input registers
stand about 87 um south of the pins, beyond the row of bank macros, so in
release 1.0 most of these buffers drove 15 to 24 fF and gave their loads 100
to 203 ps of slew at the slow corner. In run r16 (the views check of the
rebuilt release 1.0 database), the timing views were tighter than OpenSTA's
flat timing at nine north inputs, by up to 21.7 ps at ``deq_length[5]``.

Slew alone does not decide whether the two timers agree. Ports with 203 ps
agreed, and ``elig_ready`` and ``deq_tenant[6]``, with 36 and 50 ps, differed by
2.4 and 2.2 ps. The ports that differed by more than 2.5 ps all had slews of
82 ps and more, and the slowest port under that which agreed was
``bklg_valid`` at 59.8 ps. The plan therefore bounds the slew that a north
input's buffers give their loads at 60 ps at the slow corner on extracted
wires.

The stage meets the bound in two steps:

- a buffer chain (the port buffer and any hold buffers beside it) that stands
  more than 40 um from the centre of its loads is moved along the line to
  them until it is 40 um away, so that the port net carries the wire over the
  macro row,
- each buffer of the chain that still gives more than 60 ps is taken one
  size up in its own threshold flavour (BUFx2, x3, x4, x4f, x5, x6f, x8),
  first on the placement's wire estimate and then in up to three rounds on
  extracted wires after the router.

Hold buffers keep their size. Hold is repaired only below 2 ps, not below the
route stage's 10 ps, because a hold buffer put into an input's chain would
drive its long wire with the slow slew that the ECO removes.

Plan of the changes
-------------------

The counts below were set before the first sign-off run of the ECO, from the
stage's trial runs on the rebuilt release 1.0 database, and stand as goals in
``signoff/rrb_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Goal
   * - Cells resized
     - 31 north input buffers
     - at most 60
   * - Cells moved
     - 19 north input buffers
     - at most 60
   * - Cells added
     - none for the buffers
     - at most 20
   * - Cells removed
     - none
     - 0
   * - Nets rerouted
     - 97 for the buffers
     - at most 200

The frozen table keeps the ports, pin shapes, pin order, outline and clock
tree of release 1.0.
