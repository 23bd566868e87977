The lanes' fix as a functional ECO
==================================

Run r19 carried ``eco/eco1_fix.patch`` into the routed database of release 1.0
as a functional ECO, on branch eco1-rtl from 86b0ff1, at four threads.
Synthesis of the fix (``make
build/eco1/fix_synth/rrb.v``) took 3 min 27 s and gave 183,566 cells, as in
run r17.

Cause
-----

The structural copy of run r17 counted 36,591 changed points, because flat
synthesis restructures logic far from the two changed modules. The points that
differ in function are few, but no tool named them, and the equivalence run of
release 1.0's netlist against the patched RTL gave no answer.

Fix
---

``scripts/eco_function.py`` simulates both netlists on 65,536 random vectors of
the values at their registers, macros and ports and copies only the cones of
points whose values differ, down to nets that the routed netlist already has
(Landing-RRB ECO 1, The lanes' fix). The same script, run with release 1.0's
synthesized netlist in place of the fix's, found 0 changed points against the
routed netlist, so the scan flops, buffers and hold cells of the layout read as
equal.

On uniform vectors alone the first copy changed 451 points, and a check of it on
other values still found 35 that differed (the staged rate, entry and config
flops of the lanes, whose differences need several wide fields equal at once).
With biased vectors, whole buses and check rounds, the copy closed::

  eco function: 535 points changed, 1603 cells copied (2 registers, 358 inverters), 1075 routed cells swept, 537 pins rewired
  eco function: 65 points changed, 107 cells copied (0 registers, 30 inverters), 30 routed cells swept, 65 pins rewired
  eco function: 1 points changed, 7 cells copied (0 registers, 2 inverters), 1 routed cells swept, 1 pins rewired
  eco function: 0 points changed, 0 cells copied (0 registers, 0 inverters), 0 routed cells swept, 0 pins rewired

Every changed point lies in the lanes, the group engine or the estimator
macros. The rounds were run by hand with the salts ``recheck``, ``recheck2`` and
``recheck3``. ``make eco1-function`` runs the same rounds with salts of its own
and was not run itself.

Layout
------

``make eco1 ECO1_CONES=build/eco1/recheck5/cones.v
ECO1_CHAINS=build/eco1/recheck5/scan_chains.json ECO1_THREADS=2`` started at
03:35 UTC on the routed database of release 1.0. The layout tool took the
netlist on as 536 cells in and 105 out, with 98 register, macro and port inputs
on another signal. The copied gates come as synthesis left them, with x1
drives and unbuffered enables, so the first route read a setup slack of
-1,413.7 ps in a trial on an earlier copy. The stage now runs ``repair_design``
before the first route, and the rounds repair setup on extracted wires::

  eco1 first route: 616 cells added, 105 removed, 38 resized, 24 moved; 1400 nets touched, wires of 99 taken up
  eco1 round 1: 9 size steps, 0 inputs over the bound, worst setup -321.4 ps, worst hold 1.9 ps
  eco1 round 1: 1443 cells added, 0 removed, 1167 resized, 304 moved; 4373 nets touched, wires of 1945 taken up
  eco1 round 2: 1 size steps, 4 inputs over the bound, worst setup -19.8 ps, worst hold 12.2 ps
  eco1 round 2: 0 cells added, 0 removed, 4 resized, 1 moved; 14 nets touched, wires of 14 taken up

The repair of round 1 took setup to +4.4 ps, and its table counts 1,443
buffers inserted and 43 gates resized, where the stage's count against the
round's start gives 1,167 cells of another master. That of round 2 took setup
to +6.0 ps with 3 resized cells. The detailed route
of round 1 took 27 min 32 s at two threads and left 8 violations near (139, 73)
um, where global routing had already found 136% of the capacity::

  [WARNING DRT-9910] 8 violations are left after 36 rounds; this call does not close the route.

The route of round 2 took 32 min 12 s and left one violation. Round 3 changed
nothing, and the stage ended 71 minutes in with four north inputs over their
slew bound of 60 ps::

  [WARNING DRT-9910] 1 violations are left after 29 rounds; this layout does not close.
  eco1 round 3: 0 size steps, 4 inputs over the bound, worst setup 5.9 ps, worst hold 12.2 ps
  eco1: 2059 cells added, 105 removed, 1044 resized, 292 moved, 4979 nets rerouted against release 1.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 without the fix (r17)
     - ECO 1 with the fix (r19)
   * - Cells added, removed
     - 0, 0
     - 2,059, 105
   * - Cells resized, moved
     - 31, 19
     - 1,044, 292
   * - Nets rerouted
     - 97
     - 4,979
   * - Setup WNS (flow, slow corner, extracted)
     - +9.1 ps
     - +5.9 ps
   * - Hold WNS
     - +5.2 ps
     - +12.2 ps
   * - Router violations
     - 0
     - 1
   * - North inputs over the slew bound
     - 0
     - 4, worst 232.1 ps against 60 ps


Equivalence
-----------

Three equivalence runs were made on the copy before the layout
(``build/eco1/recheck5/cones.v``, the netlist that the stage took on), each
with ``scan_en`` held low and the scan outputs removed:

.. list-table::
   :header-rows: 1

   * - Golden against candidate
     - Threads
     - Time
     - Verdict
   * - patched RTL against the fix's synthesis (``make equiv-only``)
     - 2
     - 2 min 41 s
     - EQUIVALENT (exit 0)
   * - patched RTL against the copy, hints of both syntheses
     - 2
     - 20 min 21 s
     - INCONCLUSIVE (exit 2), 264 registers with no partner
   * - the fix's synthesis against the copy, registers free
     - 2
     - 17 min 45 s
     - INCONCLUSIVE (exit 2), budget used up at 1,064 s

The run against the RTL ended so, as the run of release 1.0's netlist against
the patched RTL had in run r17::

  diagnosis: no trace: runs made paired registers differ, but no port showed it; 6531 registers of the golden stayed unknown
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The netlist against netlist run left only the three lockup latches of the
candidate without a partner. An earlier pre-layout run on the first copy, which
the check rounds later showed to differ at 35 points, was stopped after 14
minutes with the same diagnosis, so the verdict does not tell a correct copy
from a wrong one here. The copy is therefore not proved equal to the patched
RTL. Only random simulation stands for it: 0 points differ on a third set of
65,536 vectors.


Not run or not met
------------------

- The copy is not proved equal to the patched RTL (above), so the fix is not
  carried into release 1.1, and row G4 stays open for the layout.
- The stage wrote its DEF and netlist (``build/eco1/6_eco1.def``, ``.v``) with
  one router violation and four north inputs over the slew bound, and no GDS
  was made. Neither ``make equiv`` on its netlist nor ``signoff run signoff/rrb_eco1.toml -D copy=design_fix
  --only design,bench,equiv,gatesim,frozen,slack`` was run. A copy of the
  configuration that names the fix's synthesis stands in
  ``build/signoff-fix/rrb_eco1.toml`` for that run.
- The stage's repair spent 1,443 buffers and 1,167 resized cells, most of them
  outside the lanes, which the plan's goals (at most 20 cells added, 60
  resized) do not allow. Sizing the copied gates before the first route was
  not tried.
- The chain with the two new flops was not shifted in simulation (``make
  scan-sim``), and ``make eco1-function`` was not run as a whole.
- The check rounds only find what random values show. A difference that
  needs a rarer state than the biased vectors reach stays unseen.

