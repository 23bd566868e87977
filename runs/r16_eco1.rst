ECO 1 on the routed layout of release 1.0
=========================================

Run r16 rebuilt release 1.0 from a clean build folder on commit 8e83f89 with
``make synth eco`` at eight threads (2 min 37 s of synthesis and 23 min 19 s of
layout on a loaded machine). Its routed netlist has the sha256 of release 1.0
(``c87bc213...``), and its flow figures are those of run r15 (setup +9.1 ps,
hold +12.2 ps, no router violation). ``make views-check LAYOUT=base`` on it
failed at the nine north inputs of release 1.0.

Run r17 is the ECO stage ``make eco1`` on that database, with the settings of
commit f7be195 and the hold margin of 2 ps, followed by ``make views-check``.
The stage took 4 min 32 s.

North input buffers
-------------------

The stage moved 19 buffer chains towards their loads and took 31 buffers up
one or more sizes. Two rounds on extracted wires followed the first route, the
second of which changed nothing::

  north inputs: 47 buffers moved towards their loads
  north inputs: 28 size steps on estimated wires, 0 over the bound:
  eco1 first route: 0 cells added, 0 removed, 28 resized, 21 moved; 95 nets touched, wires of 95 taken up
  eco1 round 1: 11 size steps, 0 inputs over the bound, worst hold 4.6 ps
  eco1 round 2: 0 size steps, 0 inputs over the bound, worst hold 5.2 ps
  eco1: 0 cells added, 0 removed, 31 resized, 19 moved, 97 nets rerouted against release 1.0

An earlier trial repaired hold to the route stage's margin of 10 ps. It put 41
hold buffers into the north inputs' chains, where they drove the long wires
again (247.6 ps of slew at one input), so the ECO repairs hold only under 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner, extracted wires)
     - Release 1.0 (r16)
     - ECO 1 (r17)
   * - Setup WNS
     - +9.1 ps
     - +9.1 ps
   * - Hold WNS
     - +12.2 ps
     - +5.2 ps (``u_debit.landing[14]``, from a north input)
   * - Router violations
     - 0
     - 0
   * - Worst slew at a north input buffer's loads
     - 203.1 ps (``deq_length[3]``)
     - 59.7 ps (``bklg_tenant[8]``), bound 60 ps
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 31, 19
   * - Nets rerouted
     - 
     - 97

Views check
-----------

The check compares each timing view with OpenSTA's flat timing of the routed
netlist, within 2 ps or 1%. Ports that agree in both runs are left out.

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Release 1.0 (r16), view against flat
     - ECO 1 (r17), view against flat
   * - ``deq_length[5]``
     - slow
     - setup +13.3 ps, hold +21.7 ps tighter
     - hold +16.4 ps tighter (227.2 against 210.8 ps)
   * - ``deq_length[5]``
     - fast
     - hold +11.8 ps tighter
     - hold +8.3 ps tighter
   * - ``deq_tenant[3]``
     - slow
     - hold +2.0 ps tighter
     - agrees
   * - ``deq_tenant[4]``
     - slow
     - hold +2.6 ps tighter
     - hold +2.6 ps tighter
   * - ``deq_tenant[6]``
     - slow
     - hold +2.2 ps tighter
     - hold +2.2 ps tighter
   * - ``deq_tenant[8]``
     - slow
     - hold +2.9 ps tighter
     - hold +2.7 ps tighter
   * - ``deq_tenant[9]``
     - slow
     - hold +3.0 ps tighter
     - hold +2.7 ps tighter
   * - ``deq_valid``
     - slow
     - setup +6.0 ps tighter
     - setup +4.9 ps tighter
   * - ``elig_ready``
     - slow
     - hold +2.4 ps tighter
     - agrees

The slew was not the whole cause. The hold path of ``deq_length[5]`` on the
ECO's slow SPEF, with the same port environment, reads so in the layout tool
and in OpenSTA::

  layout tool   9.57   41.47   53.33   60.84 v input22313/Y (BUFx4_ASAP7_75t_R)
                       43.87    5.07   65.91 v _236931_/A2 (AO32x1_ASAP7_75t_R)
                0.81   13.82   28.10   94.00 v _236931_/Y (AO32x1_ASAP7_75t_R)
  OpenSTA       9.57   41.52   53.33   60.85 v input22313/Y (BUFx4_ASAP7_75t_R)
                       43.91    5.07   65.91 v _236931_/A2 (AO32x1_ASAP7_75t_R)
                0.81   15.64   43.35  109.27 v _236931_/Y (AO32x1_ASAP7_75t_R)

The buffer and the wire agree to 0.05 ps. The AO32x1 has the input on both A2
and A3, and at the same input slew and load the two timers give its falling
arc 28.1 and 43.4 ps. An AO32x2 there gave 31.1 and 48.9 ps, so sizing does not
cure it. ``deq_tenant[4]`` and ``deq_tenant[6]`` pass an AO32x2 with one net on
A2 and A3 whose output slew the two timers give as 18.8 and 26.5 ps. The
setup difference of ``deq_valid`` comes from the timers taking opposite edges
at its buffer into their worst paths. The six ports stand in
``signoff/pending`` as listed misses of the views check, with these figures.
The paths of ``deq_tenant[8]`` and ``deq_tenant[9]`` were not traced.

The lanes' fix
--------------

The bench run ``lane_late`` of the ECO's bench fails on the RTL of release 1.0
(20 of 64 tenant limit writes not loaded within 32,768 cycles) and passes with
``eco/eco1_fix.patch`` (worst 23,368 cycles, 17 of 17 bench items). Synthesis
of the fix gave 183,566 cells against 182,457. ``make eco1-cones`` found
36,591 register, macro and clock gate inputs whose cones differ in structure
between the two syntheses, and would copy 147,522 cells in and sweep 152,986::

  eco cones: 36591 points changed, 147522 cells copied (2 registers), 152986 old cells swept, 36587 pins rewired

The equivalence run of release 1.0's netlist against the fix, which was to
name the points that differ in function, ended so after 18 minutes::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  diagnosis: 263 registers have no partner

So the fix was not carried into the layout, and row G4 stays open there.

Not run or not met
------------------

The whole sign-off run of ``signoff/rrb_eco1.toml`` was not run, so there are
no sign-off setup and hold figures of the ECO at SS and FF; the flow's figures
above are the layout tool's at the slow corner. A run of its design, frozen,
slack, electrical and clocks checks was stopped after design (14 of 14) and
frozen (6 of 6 items, 792 s) had passed, to leave the machine to a CI
rehearsal. The checks that were run, and their results, are in the release
notes of release 1.1.

A CI rehearsal (run r18, ``bash .ci/run`` with an empty HOME on a clean clone
of 29e2f5a) rebuilt synthesis, release 1.0 and ECO 1, and its ECO DEF equals
that of run r17 byte for byte. Its model tests, the bench of release 1.0 (17 of
17 items) with coverage (3 of 3), and the flow check passed. It was stopped
when the session ended, 65 minutes in, with the mutants of the RTL steps and
``signoff --early`` still running, so the ECO's bench, the equivalence, the
gate-level simulations, the target check and the proofs were not seen in it.
The class bounds proof and the pending bit proof then moved to the layout's
group of steps, so that the two groups take about the same time.

