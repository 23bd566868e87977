Whole sign-off of release 2.0
=============================

Run r22 is ``signoff run signoff/rrb.toml -j 8 --record`` on commit 7ed284c and
the build of run r21, started on 2026-12-25 at 23:37 and ended after 2 hours.
The release bars were not applied: ``--release`` can't pass while the drop rows
are open, and it can't rewrite ``runs/signoff.csv``, whose figures were those
of release 1.0. It ended::

  PASS  bench        17 of 17 items passed, 217 s
  PASS  gatesim      24 of 24 items passed, 2882 s
  OPEN  ir           0 of 2 items passed, 3923 s
          fail drop/VDD: 3.4454 % (at most 2.4), 24.1 mV at clock_macro_38 (269.163, 192.51)
          fail drop/VSS: 2.989 % (at most 2.4), 20.9 mV at clock_macro_2 (11.934, 193.32)
  PASS  slack        96 of 96 items passed, 4123 s
  PASS  clocks       44 of 44 items passed, 6818 s
  FAIL  faults       11 of 12 items passed, 312 s
          fail view_setup_shift: the command exited with 0 and did not print 'FAIL  deq_tenant[0]'
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rrb (not signed off): 28 passed; failed: faults; open: ir; not applicable: frozen, antenna, levels, record

The worst setup slack is +13.8 ps at SS and the worst hold slack +11.3 ps at
FF, in every mode that times ``clk`` at the core period. The workload's power
is 338.0 mW, of which the macros take 240.4 mW.

The fault ``view_setup_shift`` shifted the setup arcs of ``deq_tenant[0]`` in
the slow view, and run r21 had listed that port in ``signoff/pending`` because
its view already differs, so the views check reported it as open. The fault
now shifts ``deq_group[0]``, which agrees with flat timing, and ``signoff run
signoff/rrb.toml -j 4 --only faults`` on commit c6c2c7b passed 12 of 12.

Mutants were 27 of 30 and 14 of 20, with 22 and 92 in the eligibility
queue's initialization mark among the survivors. A stalled phase of
``init_fall`` that takes all 1,168 nodes to 00 was added after the run, and
``signoff --only design,bench,coverage,mutants`` on commit 069c3b7 gave 28 of
30 and 15 of 20, with 22 and 92 caught.

Not run: the release bars and the six faults planted only at a release.
