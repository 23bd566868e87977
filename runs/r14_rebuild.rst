Rebuild of the signed-off layout
================================

Run r14 is the flow of commit 87d1a52 rebuilt from an empty build folder on
2026-12-24, on a machine that replaced the one of run r13. Synthesis and the
layout stages ran with ``make eco gds THREADS=8`` in eleven minutes, against
25 to 40 minutes before, and ended with the figures of r13::

  6_eco.summary: setup_wns_ps 9.1  hold_wns_ps 12.2  setup_tns_ps 0.0  router_violations 0
  synthesis: 182457 cells, 39128 registers

The project's checks then ran one after another at four threads, each passing:
``handoff``, ``targets-check`` (insertion 304.6 to 374.2 ps at SS and 208.4 to
265.0 ps at FF, skew 54.4 and 45.9 ps, as in r13), ``flow-check``,
``floorplan-check`` (38 of 38), ``scan-sim``, ``mbist-sim``,
``fourstate-sim``, ``ir-check`` (1.59% on VDD, 1.68% on VSS) and ``equiv``
(EQUIVALENT).

A whole ``signoff run signoff/rrb.toml -j 8 --release`` was started on that
build as a rehearsal of the release bars. It was stopped after 45 minutes,
when the release candidate was ready, with these checks passed and none
failed::

  PASS  lock, design, size, placement, structure, grid, bench (17 of 17), coverage,
        equiv (6 of 6), crossings (14 of 14), gatesim (24 of 24), rtl (7 of 7)

Timing, electrical, drc, lvs, ir, mutants and the other checks were not
reached in this run. The build served the hand-off views committed in
``views/`` and the trials of the planted faults and of the views check.

Timing views
------------

The layout tool's timing views agree with OpenSTA's flat timing of the routed
netlist within 0.8 ps at every output, ring port and the clock insertion, and
are tighter than it by 2.0 to 21.7 ps at nine north inputs (``make
views-check``). Views written by OpenSTA's ``write_timing_model`` were tried in
their place: they carried no on-chip derate and were looser than flat timing at
all 135 compared ports, by up to 33.2 ps, and their earliest clock to output
time was up to 30.2 ps late even with every derate removed. The layout tool's
views were kept, and the nine inputs stay a listed miss of the views check
(integration notes, Timing views).
