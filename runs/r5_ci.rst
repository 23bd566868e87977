Full-size run as CI makes it
============================

Run r5 is ``bash .ci/run`` on a fresh clone of commit 46d5125, with an empty
build folder and no HOME, as CI runs it. It took 30 minutes and ended
``ci: 8 passed, 0 failed``. The early check of the constraints on the placed
layout took 18 of those minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Reference model tests and vector check
     - 82 passed, vectors current
   * - Bench through sign-off (lock, design, bench)
     - PARTIAL: design 14 of 14, bench 13 of 16 items, the three failing runs
       listed
   * - Synthesis at two lanes
     - 178,041 instances, 37,248 registers
   * - Layout through detailed routing
     - 0 router violations; setup WNS -17.3 ps, TNS -0.35 ns; hold +1.7 ps;
       hold buffers 0.47% of cell area; clk insertion 280 to 339 ps, skew 43
       to 46 ps at the slow corner
   * - Route check against the pending list
     - setup miss open under ``flow_setup``; the bad case failed as it must
   * - Early sign-off on the placed layout
     - PARTIAL: placement (taps), sdc 40 of 40, constrained 33 of 33,
       exceptions 3 of 3
   * - Equivalence of the routed netlist with the RTL
     - EQUIVALENT, with scan_en held at 0 and the scan outputs removed
   * - Floorplan and scan check
     - 34 rules passed; 32 chains of 1,161 to 1,162, longest hop 26.9 um; the
       bad case failed all 25 rules it breaks

An earlier run of the same netlist at commit 82cf230 stitched a hop of 32.0 um
where a macro cut a serpentine band, and the floorplan check failed on it.
Trying band heights of 2.7, 5.4 and 10.8 um (commit 46d5125) gave 26.9 um. The
routed setup slack of the same netlist was -24.1 ps in run r4, -22.4 ps in the
run at 82cf230 and -17.3 ps here, which is the spread that the repair after the
clock tree gives from one placement to the next.
