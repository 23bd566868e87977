Release run
===========

Run r15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit ce5e239 with an empty build folder, started on 2026-12-24 at 05:30.
Synthesis and the layout took 13 minutes, the views and the project's checks
about an hour, and ``signoff run signoff/rrb.toml -j 8 --release`` 2 hours 40
minutes, of which the planted faults took 33. It ended::

  PASS  rebuilt      8 of 8 items passed
  PASS  slack        96 of 96 items passed
  PASS  ir           2 of 2 items passed
  PASS  faults       14 of 14 items passed, 1958 s
  PASS  record       28 of 28 items passed
  SIGNOFF PASS rrb: 31 passed; not applicable: frozen, antenna, levels

The routed DEF and netlist are equal byte for byte to those of run r14
(``cmp``), and the sign-off figures lie within 2% of those of run r13 in
``runs/signoff.csv``. The drop is 1.37% on VDD and 1.49% on VSS, and mutants 28
of 30 and 15 of 20 were caught.

Of the project's checks, ``views-check`` failed at the nine north inputs where
the timing views are tighter than flat timing (2.0 to 21.7 ps), as in run r14,
so ``make signoff`` exited 1. Every other check passed. The release notes
(Landing-RRB release 1.0) give each check's result and the checksums of the
hand-off set.

A CI rehearsal with an empty HOME was started on 069f6ca and passed its
reference model tests, bench, bench-checked, class bounds and pending bit
proof steps. It was stopped at its layout step to leave memory to this run.
``make early`` alone on the r14 build was stopped by a 30-minute time-out
while this run was going, after its lock and placement checks had passed.

Sign-off timing of run r15
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
