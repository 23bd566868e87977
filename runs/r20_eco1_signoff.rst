Whole sign-off run of ECO 1
===========================

Run r20 is the first whole run of ``signoff run signoff/rrb_eco1.toml``, on
commit a832ad7 of main with the build of runs r16 and r17 (the ECO's layout
without the lanes' fix), at eight cores and with ``--record``. It started at
05:05 UTC. The release bars (``--release``) were not applied, because an open
item fails them and the layout still carries the lanes of release 1.0.

Two earlier starts were stopped. The first, on c2a0542 at six cores, showed
that coverage and mutants end in errors and not under a pending row, since
both need every run of the list to pass and ``lane_late`` fails on the
layout's RTL (design review, row G4). Commit a832ad7 lists coverage, mutants
and gatesim for that reason. The second start lacked ``--record``.

The run had not ended at 07:49 UTC, when this record was written, and the
landing time of the session came before its end. Its checks had printed these lines::

  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  lock         2 of 2 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 250 s
  PASS  size         2 of 2 items passed, 257 s
  PASS  design       14 of 14 items passed, 272 s
  PASS  structure    7 of 7 items passed, 327 s
  PASS  grid         7 of 7 items passed, 381 s
  OPEN  bench        16 of 17 items passed, 423 s
  OPEN  coverage     1 of 2 items passed, 437 s
  OPEN  mutants      0 of 1 items passed, 997 s
  PASS  crossings    14 of 14 items passed, 1517 s
  PASS  equiv        6 of 6 items passed, 1686 s
  PASS  frozen       6 of 6 items passed, 1712 s
  PASS  rtl          7 of 7 items passed, 5222 s
  PASS  lvs          7 of 7 items passed, 6476 s
  PASS  macros       11 of 11 items passed, 7197 s
  OPEN  gatesim      22 of 24 items passed, 8211 s
  PASS  drc          3 of 3 items passed, 8269 s
  PASS  power        5 of 5 items passed, 8758 s
  PASS  electrical   25 of 25 items passed, 8945 s
  PASS  parasitics   3 of 3 items passed, 8950 s
  PASS  slack        96 of 96 items passed, 8987 s
  PASS  corners      17 of 17 items passed, 8995 s

Still running or not started then: ir, routing, clocks, sdc, constrained, exceptions, levels, goals, faults, record. They have no
verdict here, and ``runs/signoff.csv`` has no figures of ``rrb_eco1``, since
``--record`` writes only at the end of a run.

Coverage, mutants and gatesim (22 of 24 items, ``lane_late`` on both netlists)
are open under the pending rows of commit a832ad7, and
the bench under the row of ``lane_late``. Each of these comes from ``lane_late``
alone (row G4).

The ECO stage of this commit's merge with the functional copy of run r19
(``flow/eco1.tcl`` with the cone hook, ``flow/eco1.mk`` with the chain file)
was run again without cones in a build of its own. Its DEF has the sha256 of
run r17 (``0ccf3505...``), so the layout that r20 judged is the one that the
scripts of main build.
