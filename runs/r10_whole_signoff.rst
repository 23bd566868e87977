Whole sign-off run with the narrowed shift constraints
=====================================================

Run r10 is the whole ``signoff run signoff/rrb.toml -j 3 --record`` on commit
6abfed6, started at 02:06 from the project's root with a build made from a clean
checkout of that commit. Synthesis and the layout came out bit for bit the same
as in runs r8 and r9 (the same netlist and the same routed DEF), since only the
shift part of the constraints changed. The layout picture of runs r8 and r9
therefore shows this layout too.

.. figure:: ../doc/layout.png

   The routed layout after the ECO stage, the same in runs r8, r9 and r10,
   made by ``make doc/layout.png``.

Constraint fix
--------------

In shift, scan enable selects SI, but the scan flop's hold check on D is not
conditioned on it. Run r6 missed hold by 166 ps on the ring hand-off, whose
words are launched by ring_clk and reach D of clk flops. The cut on D of every
scan flop in commit 219d2a3 also took the hold check off the 84 data inputs of
the north and ring interfaces. Commit 4ce5ed4 cuts hold in shift only from
ring_clk to D of the core's scan flops and from clk to D of the ring station's,
so that ports, paths within one clock and every SI keep their hold check. The
early run on the placed layout then failed constrained only on the pending row
of ``port_hold``, which nothing failed under any more, and passed exceptions (3
of 3). A run of ``--only slack`` with these constraints on the same layout
found no miss in shift at any corner. Both ``port_hold`` rows were then taken
out of the pending list.

Sign-off of run r10
-------------------

The run ended at about 05:10 with::

  SIGNOFF OPEN rrb (not signed off): 27 passed; open: slack; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

Every check reported. The open item is the same as in runs r8 and r9::

  OPEN  slack        93 of 96 items passed, 5326 s
        fail setup/func/SS: -0.009359 ns (at least 0), u_class.turn[2]$_SDFF_PP0_/QN to
             u_class.g_node[9].node_ok[1]$_DFF_P_/D; 37 of 78623 endpoints miss, by 0.1107 ns in all
        fail setup/capture/SS: the same, 37 of 78619 endpoints
        fail setup/mbist/SS: the same, 37 of 78623 endpoints

Lines of the other checks that had not reported in run r8::

  PASS  exceptions   3 of 3 items passed, 10588 s
  PASS  constrained  33 of 33 items passed, 10591 s
  PASS  clocks       44 of 44 items passed, 10592 s
  PASS  sdc          40 of 40 items passed, 10592 s
  PASS  mutants      2 of 2 items passed, 10959 s
  PASS  goals        3 of 3 items passed, 0 s

Lock, size, placement, structure, design, grid, equiv, bench, coverage,
macros, rtl, crossings, power, lvs, ir, parasitics, electrical, corners,
gatesim, routing and drc passed as well. Not applicable, with the command's
reasons: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), levels (the design is
flat, no macro is a hardened block), faults (no project fault is listed) and
record. The record check compared nothing, because there was no
``runs/signoff.csv`` yet. The run wrote its 26 main figures there, and the file
is committed as written, so the next whole run compares against it. Among them
are a setup slack of -9.4 ps, a hold slack of +11.5 ps, 325.7 mW, a cell area
of 30,879 um2 in a core of 56,038 um2, and 992 dequeues per 1,000 cycles.
A run of ``--only bench --record`` on the bench of commit 474dba9 wrote the
same 12 bench figures again.

The LVS check traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and took the two SRAM macros as their LEF pins. Paths
through the macros are estimates, because their timing views are typical only.

Mutants in this run caught 26 of 30 and 15 of 20 in control logic, with the
bench of 6abfed6. The bench of commit 474dba9 adds a group wake-up over a
wait of several thousand cycles, started right after the group's refresh, and
loads through dequeues on a bank of the first lane. With it, ``signoff run
--only lock,design,bench,coverage,mutants`` caught 28 of 30 and 15 of 20, with
coverage unchanged at 99.0% of lines and 98.3% of branches and the same bench
time. Seven mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 98 (control)
     - the class maximum's clear stuck at 0
     - seen at the ports only if a class limit write is accepted exactly one
       cycle before the initialization at the end of MBIST; no short test
       reaches it
   * - 6
     - the reset value of the MBIST address
     - a proof by induction of the MBIST block against its mutant, run once
       and not committed, shows every output the same and the address the
       same whenever a memory is enabled
   * - 90 (control)
     - the MBIST start edge
     - seen only when MBIST is restarted after an abort in the middle of a
       read and write pair; the bench never aborts MBIST
   * - 23
     - the group limit read term
     - argued from the RTL to change no port, not proved
   * - 92 (control)
     - the scratch memory enable stuck at 1
     - argued from the RTL to change no port, not proved
   * - 107 (control)
     - the backlog sample cycle
     - the specification does not fix the cycle
   * - 108 (control)
     - op_stale of the group engine
     - could change the cause field of one eligibility word, which the bench
       does not check for groups

Reading the group limit logic for these mutants turned up a possible race,
not confirmed in simulation: a limit write in the same cycle as the load of a
queued rewrite of the same group may be lost, since the rewrite carries the
limits read before the write and clears the group's pending bit when it
completes. The bench has no test for it, none that aborts MBIST, and none that
writes a class limit around the end of MBIST.

Node_ok cone
------------

The setup miss is the same in func, capture and mbist at SS. Of the 37
failing endpoints, 22 are ``node_ok`` and ``min_tokens`` of the class nodes,
reached from ``u_class.turn`` through the in-turn decode, the debit sum, the
subtraction of the length and the compares against the cap and the frame
(about 30 cells, -9.4 ps). The other 15 miss by 0.2 to 5.6 ps in the debit
pipes, the lanes, the group engine and the eligibility queue, on paths that the
layout tool's own timing sees as met, since its extraction reads those wires
lighter than sign-off's.

Two fixes were tried on branches and are not on main:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS after the ECO (ps)
     - Setup TNS after the ECO (ns)
     - Hold WNS (ps)
   * - r10 (main)
     - none
     - -16.6
     - -1.05
     - +12.0
   * - t1, branch ``trial/debit-in-turn`` (626095a)
     - ``debit_in_turn`` registered at D2 beside ``hit_d3``, with a proof by
       induction that it equals the decode it replaced
     - -29.4 (-31.8 routed)
     - -1.47
     - +11.5
   * - t2, branch ``trial/eco-node-skew`` (50bdc3e)
     - useful skew on ``node_ok`` and ``min_tokens`` of the class nodes, and
       an ECO setup margin of 12 ps
     - -20.3
     - -1.49
     - +3.6

These are the layout tool's own figures at the slow corner. In t1 the turn
counter left the cone, and synthesis, whose estimate of the old netlist put the
clock out of reach by 223 ps, found it within 75 ps and aimed at the real
period. The netlist changed throughout, the latest synthesis path moved to
``hit_d3`` into ``turn_tokens``, and after routing the misses spread over the
debit pipes, the wake-up pipe, the lanes and the row_sent registers of the
eligibility queue, where the useful skew of the ECO stage kept none of its
seven buffers. In t2, 49 of the 106 new leaf buffers were taken out again,
because the falling-edge latency of those leaves was already within 4 ps of
the 60 ps skew limit, and the buffers that stayed delayed the nodes' own launch
into ``turn_tokens`` as much as their capture. Neither trial was judged by
sign-off. The cone needs a deeper change in the class state, such as the
compares against the cap and the frame done a cycle ahead on the turn's own
operands, and then a layout whose repair starts with a margin that covers the
difference between the two extractions.

Project checks on run r10
-------------------------

On the final netlist and layout of run r10 (``make flow-check
floorplan-check targets-check handoff equiv fourstate-sim scan-sim mbist-sim
ir-check``) every check passed, and each check's self-test case failed as it
must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the routed netlist with the RTL
     - equivalent
   * - Floorplan and scan
     - 34 rules passed; 32 chains of 1,198 to 1,199 flops, longest hop 25.4 um
   * - Insertion delay and skew, four modes
     - 288.4 to 357.4 ps and 57.0 ps at SS, 193.3 to 242.6 ps and 40.0 ps at FF
   * - Scan shift, all 32 chains
     - passes, and a swapped chain definition fails
   * - March C- through the TAP
     - 28 pass flags; a stuck bit in one macro fails only that macro's flag
   * - Four-state reset
     - passes, and fails on the two cut resets
   * - Hand-off views
     - 210 pins in the LEF and both Liberty views equal the netlist's ports
   * - Static drop at the MBIST peak
     - 0.170 W, 1.70% on VDD and 1.93% on VSS at 1.25 times that power

CI dry runs from a clean clone, with an empty HOME, passed all ten steps on
6abfed6 and again on 603c12d, which adds the bench of 474dba9, in about 85
minutes each.
