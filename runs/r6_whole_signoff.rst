First whole sign-off run on the ECO layout
==========================================

Run r6 is the layout of commit 1189e61: synthesis (184,007 instances), the
flow through detailed routing, and the new ECO stage, then
``signoff run signoff/rrb.toml -j 2`` over all four modes at the SS, TT and FF
corners. The run started at 13:22 and had not printed its verdict when this
record was written; the checks below are those it had reported.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Router violations
   * - Routed, before the ECO
     - -24.1
     - -1,434.7
     - +6.5
     - 0
   * - After the ECO stage
     - -8.9
     - -94.5
     - +12.3
     - 0

The routed misses were the class-node change flags (``cls_chg_valid``). The ECO
stage delayed the clocks of those flags and of the eligibility queue's row flags
by a buffer on each leaf net, kept 9 of 12 buffers within the 60 ps skew target
and repaired setup and hold. The first try of the stage kept all 12 and gave a
skew of 61.3 ps at the slow corner, which the target check failed; the stage now
takes out a buffer that would pass the earliest arrival plus 56 ps. The worst
path left runs from ``u_class.turn_tokens`` through about 30 cells of token
compare and carry logic into ``node_ok``.

Passed: lock, size, structure, design, placement, grid, equiv, lvs, rtl,
coverage, bench, macros, power, ir, parasitics, corners, routing, gatesim,
exceptions, constrained, clocks, sdc, drc. Not applicable: antenna, frozen,
rebuilt. Failed::

  FAIL  crossings    14 of 15 items passed
        fail static/u_tap.test_mode: matches no crossing that an earlier entry has not taken
  FAIL  electrical   24 of 25 items passed
        fail port_buffers: 68 ports meet logic with no buffer or pad between
  FAIL  slack        69 of 96 items passed
        fail setup/func/SS: -1.4864 ns, scan_in[17] to u_debit.g_pipe[1].u_pipe.selected[65]$_DFFE_PP_/SI
        fail output_setup/func/SS: -1.4513 ns, ... to scan_out[9]
        fail hold/shift/SS: -0.16613 ns, u_ring.req_wdata[4] to u_cfg.wdata_q[4]/D; 75 endpoints
        fail removal/shift/SS: -0.04035 ns, ring_rst_n to u_ring_reset.g_async.stage[0]/RESETN

The slack misses come from the constraints, not the layout: the functional
modes time scan_in into SI pins and scan_out against clk, and shift mode times
functional ring-to-core paths and reset removal that the tester holds. Fifteen
more slack items stand only in the run's report.json, which was not read.
Mutants, faults, levels, goals and record had not reported; the mutant scores
of 70% and 55% come from the bench run of the same RTL and stand in the pending
list.

The project's own checks on the same layout passed: equivalence, flow check,
floorplan and scan check (32 chains of 1,198 to 1,199, longest hop 25.4 um),
four-state reset simulation, hand-off views, target check (insertion 288.8 to
359.2 ps and skew 55.6 ps at SS, 193.8 to 239.0 ps and 36.8 ps at FF, in all
four modes; hold buffers 0.83%; SLVT 10.1%), scan shift through all 32 chains and
March C- through the TAP with a faulty macro failing its own flag alone.
