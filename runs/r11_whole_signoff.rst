Whole sign-off run on the class bounds change
=============================================

Run r11 is the whole ``signoff run signoff/rrb.toml -j 5 --record`` on commit
6f9e619, started at 13:29 from the project's root. Its synthesis and layout
were built at commit 60fe3db, whose stage inputs have the same content; the
later commits add the bench run ``limit_race``, the pending rows and the feed
points. It is the first whole run after the RTL change that the setup miss of
run r10 called for.

.. figure:: ../doc/layout.png

   The routed layout after the ECO stage of run r11, made by
   ``make doc/layout.png``.

Cause and fix
-------------

Run r10 missed setup by 9.4 ps at sign-off from the class state's turn
counter through the in-turn decode, the add of the refill, the subtraction of
the length and the compares against the cap and the frame. Commit 2c6108a
makes each refill and debit test a compare of the tokens with a bound built
from registers (cap - refill, frame + length - refill, floor + length -
refill, length - refill), and makes each debit test both with and without the
refill, so that the late turn decode only picks between two results.
``make class-bounds`` proves the new module equal to the old one, point by
point, with 3,977 points by SAT and induction in about 40 s, and its self-test
moves one bound by a token and sees the proof fail.

At medium synthesis effort this RTL came out worse: the estimate still put
the clock out of reach (FLOW-042), the debit pipes' refill products were left
158 ps short, and the layout missed by 115 ps after the clock tree and by
107 ps routed. At high effort the same RTL was -10.9 ps after the tree and
-1.4 ps routed (commit 60fe3db). The ECO stage now ends with up to four rounds
of setup and hold repair on the routed design, each routed and extracted again
(commit dc9a8e6), which took the stage from +4.5 ps after its router pass to
+6.1 ps.

The smaller netlist gave a smaller core, since the core follows the
synthesized area, and the feed points of the power grid step moved with it.
Two earlier starts on commit 2c50f7c were stopped. The first ran in a folder in
which the lock check found no locked limits to compare. The second used the
feed points of run r10 and was stopped after 13 minutes, when the route check
found the difference. Commit 6f9e619 writes the new points into the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS after the ECO (ps)
     - TNS (ns)
     - Sign-off setup / hold (ps)
   * - r10 (6abfed6)
     - none
     - -16.6
     - -1.05
     - -9.4 / +11.5
   * - t3
     - class bounds, medium effort
     - -107 routed, ECO not run
     - -157 routed
     - not run
   * - r11 (6f9e619)
     - class bounds, high effort, repair on the routed design
     - +6.1
     - 0
     - +6.9 / +11.8
   * - t4
     - r11 with the group limit race fix
     - -49.2
     - -18.1
     - not run
   * - t5
     - t4 with the class bounds registered
     - -23.3
     - -0.55
     - not run
   * - t6
     - t5 with the out_valid registers clocked late in the ECO
     - -24.1
     - -0.63
     - not run

Trials t4 to t6 are on the branch ``trial/limit-race-fix``. In t4 the misses
moved back into the class state, from ``turn_tokens`` through the refill tests
to ``cls_chg_valid``, where the subtract ahead of each compare still stood. In
t5 the bounds are registered beside ``turn_refill`` from the same inputs (the
proof then unrolls one cycle), and the worst paths moved to the eligibility
queue's ``row_sent`` and ``out_valid`` registers behind ``elig_ready`` and to
the new ``full_bound`` registers behind the turn counter's rate select. In t6
the late clocks for ``out_valid`` were taken out again by the skew limit.

Group limit race
----------------

The bench run ``limit_race`` writes each of the 128 groups' limits four times,
with one dequeue of the group placed at a swept offset from the write, half of
the groups under full traffic, and reads the group bucket's rates back after
a refresh round and again after the traffic stops. On the RTL of run r11 it
reports::

  limit_race: 2 of 512 writes lost
  limit_race: 4 groups not loaded within one refresh round without dequeues

On the branch ``trial/limit-race-fix`` it reports 0 of 512 lost and the same
4 late groups. The run is outside the bench's list and runs as ``make
known-fail``.

Sign-off of run r11
-------------------

The run ended at 15:32, about two hours after its start, with::

  SIGNOFF PASS rrb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Lines of the report::

  PASS  slack        96 of 96 items passed, 4116 s
  PASS  corners      17 of 17 items passed, 4116 s
  PASS  electrical   25 of 25 items passed, 4097 s
  PASS  ir           2 of 2 items passed, 3492 s
  PASS  drc          3 of 3 items passed, 3624 s
  PASS  lvs          7 of 7 items passed, 1602 s
  PASS  mutants      2 of 2 items passed, 5904 s
  PASS  exceptions   3 of 3 items passed, 6861 s
  PASS  constrained  33 of 33 items passed, 6864 s
  PASS  routing      6 of 6 items passed, 7137 s

The worst setup slack is +6.9 ps at SS in func, capture and mbist, and the
worst hold slack +11.8 ps at FF. Lock, size, placement, structure, design,
grid, bench, coverage, equiv, macros, gatesim, crossings, rtl, power,
parasitics, clocks, sdc and goals passed as well. Not applicable, with the
command's reasons: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), rebuilt (no committed view is listed), levels (no macro
is a hardened block), faults (no project fault is listed) and record (the run
wrote its 26 figures to ``runs/signoff.csv`` and compared none). The rtl check
notes that 428 of 118,603 compare points, among them the class state's
``cls_chg_valid``, rest on 20,000 random cycles rather than a proof; the
equivalence of the routed netlist with the RTL is proved by ``make equiv``.
The drc check ran its deck on 120 of the die's 600 windows. Mutants caught 28
of 30 and 15 of 20 in control logic; the seven survivors are those of run r10.

The LVS check traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and took the two SRAM macros as their LEF pins. Paths
through the macros are estimates, because their timing views are typical only.

Project checks on run r11
-------------------------

On the final netlist and layout of run r11 every project check passed, and each
check's self-test case failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the routed netlist with the RTL
     - equivalent
   * - Route check
     - +6.1 ps setup, +12.1 ps hold, no router violation; feed points equal
       to the power grid step's
   * - Floorplan and scan
     - 34 rules passed; 32 chains of 1,198 to 1,199 flops, longest hop 24.2 um
   * - Insertion delay and skew, four modes
     - 282.0 to 347.3 ps and 55.8 ps at SS, 188.6 to 245.9 ps and 46.0 ps at FF
   * - Hold buffers and SLVT share
     - 0.88% of cell area; 11.9% of 206,041 logic instances
   * - Scan shift, all 32 chains
     - 38,340 flops read back, and a swapped chain definition fails
   * - March C- through the TAP
     - 28 pass flags; a stuck bit in one macro fails only that macro's flag
   * - Four-state reset
     - passes, and fails on the two cut resets
   * - Hand-off views
     - 210 pins in the LEF and both Liberty views equal the netlist's ports
   * - Static drop at the MBIST peak
     - 0.170 W, 1.43% on VDD and 1.80% on VSS at 1.25 times that power
   * - Class bounds proof
     - 3,977 points equal; the moved bound is found

A CI dry run from a clean clone of 6f9e619 with an empty HOME passed all 11
steps in about 64 minutes, with the same layout figures.
