Closure of the group limit race
===============================

Run r13 is the whole ``signoff run signoff/rrb.toml -j 8 --record`` on commit
e172df6, started at 21:59 from the project's root. Its synthesis and layout
were built at commit e727a8b, whose stage inputs have the same content; the two
later commits empty ``signoff/pending`` and adjust the self-test of the pending
bit proof. It is the first whole run with the bench run ``limit_race`` in the
bench's list.

.. figure:: ../doc/layout.png

   The routed layout after the ECO stage of run r13, made by
   ``make doc/layout.png``.

Group limit race and late loads
-------------------------------

On 6f9e619 a group limit write could be lost when a merge read or a staged
load of a queued rewrite of its group met it (2 of 512 writes in the first
form of ``limit_race``), and groups written without dequeues could wait more
than a refresh round for their new rates (4 of 512). A trace of group 1 on
that RTL showed the second cause: with the group memory saturated by dequeues,
maintenance is served only in stolen slots, one in 128 cycles, and a refresh is
due every 64 cycles, so the refresh took the port ahead of the staged rewrite
in 679 of 735 accepted operations::

  trace 9581: mnt_valid 1 mnt_ready 1 entry 83 rewrite 0 | refresh_due 1 ... | staged_valid 1 staged_entry 1
  trace 54427: mnt_valid 1 mnt_ready 1 entry 1 rewrite 1 | refresh_due 0   (after the traffic stopped)

Commit d68823c matches every limit and final write with the queued rewrites a
cycle ahead of its decision, from registered compares, and reads the rewrite
of the entry that the refresh reaches next ahead and sends it in place of that
refresh. The reworked ``limit_race`` then lost 2 of 128 writes in a new window:
a rewrite offered in place of a refresh and marked stale by the maximum's write
was taken after a merge of the new limits had cleared the pending bit::

  GT 18262 op_load g=25 min=121 max=0 refresh=1
  GT 18285 op_mark g=25 ready=0
  GT 18312 merge_data g=25 last=121 max=1925 clear=1
  GT 18390 op_accept g=25 min=121 max=0 stale=1

Commit cd52bfd keeps the bit past such a merge while a stale rewrite of the
group is offered or a taken rewrite of it is still held in the slot arbiter.
On the final RTL ``limit_race`` loses 0 of 128 writes and loads every group in
time, at every offset of the 128-cycle window around the write's send, and the
pending bit checker of ``make bench-checked`` passes all twelve runs. On
6f9e619 the same run fails (1 of 128 lost, 36 of 128 late), and the checker
fails there on the race (group 63 in the first form of the run).
``make pending-proof`` finds the merge and staged windows at steps 14 and 15
when they are reopened and none in 24 cycles from reset on the final engine.

Timing closure
--------------

Each RTL change moved synthesis, whose estimate puts the clock out of reach
and then aims at what is in reach (its estimated miss was 195 ps on trial ta,
85 ps on tb, 51 ps on tc and 77 ps on td). The layouts showed three cones that
failed whenever the netlist moved, and each was removed at its cause:

* ``elig_ready`` to ``row_sent`` and ``out_valid``, about 20 levels behind a
  port with 330 ps of input delay (-24 ps in trial t6). The eligibility queue's
  push permission now comes from a flop and its output is a stage of three
  words (commit 99f7045); about four cells follow the port.
* The class state's turn decode and rate select ahead of the bound adders
  (-18 ps at ``full_bound`` in t6). The rate of the turn after next is now
  registered (commit 92b0188).
* The core reset's release, ``init_start``, ahead of the same adders (-63 ps
  at ``debit_offset`` after the clock tree in trial tb). It now acts at the
  bounds' last select (commit e58b3a9).

The useful skew of the ECO stage no longer delays ``row_sent``. Trials ta to
tc are in the project's clones and not on branches of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized cells
     - After the clock tree (ps)
     - Routed WNS / TNS
     - After the ECO WNS / TNS / hold
   * - ta (9164c11)
     - eligibility output stage, frozen outline, shared bump rows
     - 179,200
     - -103.6
     - -88.8 ps / -38.4 ns
     - -59.6 ps / -31.4 ns / +12.5 ps
   * - tb (21ce9c1)
     - ta with the group engine fix and the registered class bounds
     - 182,467
     - -68.2
     - -8.9 ps / -0.13 ns
     - +0.4 ps / 0 / +11.0 ps
   * - tc (f2f1668)
     - tb with ``init_start`` at the bounds' last select
     - 189,728
     - +7.2
     - +10.9 ps / 0
     - +11.1 ps / 0 / +12.5 ps
   * - r13 (e727a8b, signed off on e172df6)
     - tc with the held rewrite rule and the faster ``limit_race``
     - 182,457
     - +7.4
     - +9.0 ps / 0
     - +9.1 ps / 0 / +12.2 ps

A whole sign-off run on tc was started as a rehearsal and stopped after 45
minutes, when r13's layout was ready; the checks it had finished (bench,
crossings, coverage, equiv, lvs, macros and others) had passed.

Outline and power
-----------------

The outline is frozen at that of run r11, 293.706 by 197.100 um (57,889.5
um2), against the locked goal of 58,000 um2. The r13 netlist fills it to
62.65% at the floorplan and 70.40% once placed. Sign-off's power is now taken
over the workload's traffic window (traffic_start_ns to traffic_end_ns, 13,288
cycles with a whole rebalance). On r11's layout that window gave 331.6 mW and
a VSS drop of 2.38%, 0.02 points under the block's share of 2.4%, at the north
edge, where the nearest VSS bumps stood 25 um south of the top row. With the
VSS bumps in the VDD rows, offset by half a pitch in x, the same layout gave
1.34% on VSS and 1.37% on VDD.

Sign-off of run r13
-------------------

The run ended after about two hours with::

  SIGNOFF PASS rrb: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The worst setup slack is +14.6 ps at SS and the worst hold slack +11.9 ps at
FF. Bench 17 of 17 items with limit_race, gatesim 24 of 24, mutants 28 of 30
and 15 of 20, ir 1.37% on VDD and 1.49% on VSS at 333.5 mW, slack 96 of 96.



Sign-off timing of run r13
--------------------------

From the sign-off's path reports and endpoint slacks of 4 modes (func, shift, capture, mbist) at SS, TT, FF. Times in ps.

=====  =======  =====  ================================================  =================================================  ==============  ====================================================  ============  =======  =====
Check  View     Group  Start                                             End                                                Clock at start  Data path                                             Clock at end  Margins  Slack
=====  =======  =====  ================================================  =================================================  ==============  ====================================================  ============  =======  =====
setup  func SS  clk    ``u_debit.g_pipe[0].u_pipe.max_x_d5[0]$_DFF_P_``  ``u_debit.g_pipe[0].u_pipe.state_d4[35]$_DFF_P_``  346.0           766.1 in 20 cells, largest HB4xp67_ASAP7_75t_R 104.5  321.5         -27.8    +14.6
hold   func FF  clk    ``u_elig.candidate[41]$_SDFF_PP0_``               ``u_elig.candidate[42]$_SDFF_PP0_``                209.4           27.5 in 1 cell, largest SDFHx1_ASAP7_75t_SL 27.3      238.7         -13.7    +11.9
=====  =======  =====  ================================================  =================================================  ==============  ====================================================  ============  =======  =====

Margins are the uncertainty, the pessimism removed and the library setup or hold time.

The 10 worst setup endpoints over all views:

====  ==============================================================  =====  =============================  =====
Rank  Endpoint                                                        Check  Worst in                       Slack
====  ==============================================================  =====  =============================  =====
1     ``u_debit.g_pipe[0].u_pipe.state_d4[35]$_DFF_P_/D``             setup  func SS, capture SS, mbist SS  +14.6
2     ``u_rebalance.g_lane[1].u_lane.pool_contrib[14]$_DFF_P_/D``     setup  func SS, capture SS, mbist SS  +16.2
3     ``u_rebalance.g_lane[0].u_lane.port_address_reg[1]$_DFF_P_/D``  setup  func SS, capture SS, mbist SS  +18.0
4     ``u_rebalance.g_lane[0].u_lane.port_address_reg[4]$_DFF_P_/D``  setup  func SS, capture SS, mbist SS  +18.1
5     ``u_rebalance.g_lane[0].u_lane.port_address_reg[3]$_DFF_P_/D``  setup  func SS, capture SS, mbist SS  +18.8
6     ``u_rebalance.g_lane[0].u_lane.port_address_reg[2]$_DFF_P_/D``  setup  func SS, capture SS, mbist SS  +18.9
7     ``u_rebalance.u_group_engine.scr_addr[4]$_DFF_P_/D``            setup  func SS, capture SS, mbist SS  +20.0
8     ``u_rebalance.u_group_engine.scr_addr[1]$_DFF_P_/D``            setup  func SS, capture SS, mbist SS  +20.2
9     ``u_rebalance.g_lane[0].u_lane.port_address_reg[6]$_DFF_P_/D``  setup  func SS, capture SS, mbist SS  +20.2
10    ``u_rebalance.g_lane[0].u_lane.redo_state[1]$_SDFFE_PP0P_/D``   setup  func SS, capture SS, mbist SS  +20.6
====  ==============================================================  =====  =============================  =====

The 10 worst hold endpoints over all views:

====  =============================================================  =====  ======================================  =====
Rank  Endpoint                                                       Check  Worst in                                Slack
====  =============================================================  =====  ======================================  =====
1     ``u_elig.candidate[42]$_SDFF_PP0_/SI``                         hold   func FF, shift FF, capture FF and more  +11.9
2     ``u_debit.g_pipe[5].u_pipe.refill_max_d4[25]$_DFF_P_/SI``      hold   func FF, shift FF, capture FF and more  +11.9
3     ``u_debit.g_pipe[7].u_pipe.min_x_d5[22]$_DFF_P_/SI``           hold   func FF, shift FF, capture FF and more  +11.9
4     ``u_rebalance.g_lane[0].u_lane.limit_max[3]$_DFF_P_/SI``       hold   func FF, shift FF, capture FF and more  +12.0
5     ``u_debit.g_pipe[0].u_pipe.word_rates[20]$_DFF_P_/SI``         hold   func FF, shift FF, capture FF and more  +12.1
6     ``u_elig.row_latest[30]$_SDFFE_PP0P_/SI``                      hold   func FF, shift FF, capture FF and more  +12.1
7     ``u_rebalance.u_group_engine.glim_wdata[63]$_DFF_P_/SI``       hold   func FF, shift FF, capture FF and more  +12.1
8     ``u_class.hit_d3[10]$_SDFF_PP0_/SI``                           hold   func FF, shift FF, capture FF and more  +12.1
9     ``u_rebalance.g_lane[1].u_lane.port_data_reg[45]$_DFF_P_/SI``  hold   func FF, shift FF, capture FF and more  +12.1
10    ``u_debit.g_pipe[8].u_pipe.refill_min_d4[40]$_DFF_P_/SI``      hold   func FF, shift FF, capture FF and more  +12.2
====  =============================================================  =====  ======================================  =====

Project checks on run r13
-------------------------

Equivalence of the routed netlist: EQUIVALENT. Flow check: +9.1 ps setup,
+12.2 ps hold, no router violation, feed points equal. Floorplan check: 38
of 38 rules. Targets: insertion 304.6 to 374.2 ps at SS, skew 54.4 ps, hold
buffers 0.99%, SLVT 9.6%. Scan shift of all 32 chains, March C- through the
TAP, the four-state reset simulation and the MBIST static drop (1.59% and
1.68%) pass, each with its self-test failing as it must. A CI dry run of
e172df6 with an empty HOME passed 13 of 13 steps.

Not run or unchecked
--------------------

The seven surviving mutants of run r11 still survive (runs/mutants_f5.rst).
The pending bit proof is bounded at 24 cycles and reaches no final write.
The held-rewrite window is closed by reading only.
