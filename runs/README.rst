Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 25 ps of setup uncertainty and 5% derates; before the
clock tree it uses ideal clocks. A record of the cause and the fix follows for
each run in its own file. Runs t1, t2 and t4 to t6 are trials on branches that
are not merged, t3 a trial whose change was not kept, and ta to tc trials of
the closure changes on their way to main. ``signoff.csv`` holds the main figures of the last whole sign-off run,
written by ``signoff run signoff/rrb.toml --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - s1-lanes8
     - 6417350 + first RTL
     - synthesis
     - 227,943
     - 40,203
     - -636
     - -1,183
     - 
     - 
     - 
     - s1_first_synthesis.rst
   * - s1-lanes2
     - 6417350 + first RTL
     - synthesis
     - 213,071
     - 37,963
     - -770
     - 
     - 
     - 
     - 
     - s1_first_synthesis.rst
   * - r2
     - b07117e
     - routing
     - 201,663 placed
     - 37,815
     - -192 placed, +0.2 routed
     - -22.5 placed
     - +5.0
     - 
     - 0
     - r2_first_layout.rst
   * - r3
     - 5d31785
     - routing
     - 
     - 38,685
     - -136 placed, -42.9 routed
     - -3.2 routed
     - +8.9
     - 
     - 0
     - r3_early_merge.rst
   * - r4
     - 1c7ba8a
     - routing and GDS
     - 178,041 synthesized
     - 38,659
     - -223 placed, -39.3 after the clock tree, -24.1 routed
     - -1.2 routed
     - +5.1
     - 
     - 0
     - r4_reference.rst
   * - r5 (CI)
     - 46d5125
     - routing, early check, equivalence
     - 178,041 synthesized
     - 38,678
     - -17.3 routed
     - -0.35 routed
     - +1.7
     - 
     - 0
     - r5_ci.rst
   * - r6
     - 1189e61
     - ECO, GDS, whole sign-off
     - 184,007 synthesized
     - 39,792
     - -24.1 routed, -8.9 after the ECO
     - -0.09 after the ECO
     - +12.3
     - 
     - 0
     - r6_whole_signoff.rst
   * - r7
     - c382110
     - ECO, GDS, sign-off of timing, crossings and ports
     - 184,007 synthesized
     - 39,774
     - -36.0 routed, -16.5 after the ECO
     - -1.05 after the ECO
     - +12.0
     - 
     - 0
     - r8_whole_signoff.rst
   * - r8
     - 28a829e
     - ECO, GDS, whole sign-off
     - 184,007 synthesized
     - 39,775
     - -36.0 routed, -16.6 after the ECO
     - -1.05 after the ECO
     - +12.0
     - 
     - 0
     - r8_whole_signoff.rst
   * - r9
     - 219d2a3
     - the layout of r8, sign-off of the constraints
     - 184,007 synthesized
     - 39,775
     - -16.6 after the ECO
     - -1.05 after the ECO
     - +12.0
     - 
     - 0
     - r8_whole_signoff.rst
   * - r10
     - 6abfed6
     - the layout of r8, whole sign-off
     - 184,007 synthesized
     - 39,775
     - -16.6 after the ECO
     - -1.05 after the ECO
     - +12.0
     - 
     - 0
     - r10_whole_signoff.rst
   * - t1
     - 626095a (branch trial/debit-in-turn)
     - ECO
     - 185,131 synthesized
     - 39,911
     - -31.8 routed, -29.4 after the ECO
     - -1.47 after the ECO
     - +11.5
     - 
     - 0
     - r10_whole_signoff.rst
   * - t2
     - 50bdc3e (branch trial/eco-node-skew)
     - ECO
     - 184,007 synthesized
     - 39,787
     - -20.3 after the ECO
     - -1.49 after the ECO
     - +3.6
     - 
     - 0
     - r10_whole_signoff.rst
   * - t3
     - 2c6108a at medium synthesis effort
     - routing
     - 184,478 synthesized
     - 
     - -107 routed
     - -157 routed
     - +8.8
     - 
     - 
     - r11_whole_signoff.rst
   * - r11
     - 6f9e619
     - whole sign-off, SIGNOFF PASS
     - 180,938 synthesized
     - 39,628
     - +6.1 after the ECO, +6.9 sign-off
     - 0
     - +12.1, +11.8 sign-off
     - 
     - 0
     - r11_whole_signoff.rst
   * - t4
     - 710e107 (branch trial/limit-race-fix)
     - ECO
     - 178,915 synthesized
     - 
     - -49.2 after the ECO
     - -18.1 after the ECO
     - +12.4
     - 
     - 0
     - r11_whole_signoff.rst
   * - t5
     - 378bc1c (branch trial/limit-race-fix)
     - ECO
     - 186,151 synthesized
     - 
     - -23.3 after the ECO
     - -0.55 after the ECO
     - +11.4
     - 
     - 0
     - r11_whole_signoff.rst
   * - t6
     - ed677d3 (branch trial/limit-race-fix)
     - ECO
     - 186,151 synthesized
     - 40,336
     - -24.1 after the ECO
     - -0.63 after the ECO
     - +11.4
     - 
     - 0
     - r11_whole_signoff.rst
   * - ta
     - 9164c11
     - ECO
     - 179,200 synthesized
     - 39,572
     - -88.8 routed, -59.6 after the ECO
     - -31.4 after the ECO
     - +12.5
     - 
     - 0
     - r13_closure.rst
   * - tb
     - 21ce9c1
     - ECO
     - 182,467 synthesized
     - 40,038
     - -8.9 routed, +0.4 after the ECO
     - 0 after the ECO
     - +11.0
     - 
     - 0
     - r13_closure.rst
   * - tc
     - f2f1668
     - ECO; whole sign-off stopped as a rehearsal
     - 189,728 synthesized
     - 40,325
     - +10.9 routed, +11.1 after the ECO
     - 0
     - +12.5
     - 
     - 0
     - r13_closure.rst
   * - r13
     - e172df6 (layout of e727a8b)
     - whole sign-off, SIGNOFF PASS
     - 182,457 synthesized
     - 40,098
     - +9.1 after the ECO, +14.6 sign-off
     - 0
     - +12.2, +11.9 sign-off
     - 
     - 0
     - r13_closure.rst
   * - r14
     - 87d1a52
     - ECO, project checks; whole sign-off stopped as a rehearsal after 12 checks passed
     - 182,457 synthesized
     - 40,098
     - +9.1 after the ECO
     - 0
     - +12.2
     - 
     - 0
     - r14_rebuild.rst
   * - r15
     - ce5e239 (release 1.0)
     - whole sign-off with the release bars, SIGNOFF PASS
     - 182,457 synthesized
     - 40,098
     - +9.1 after the ECO, +14.6 sign-off
     - 0
     - +12.2, +11.9 sign-off
     - 
     - 0
     - r15_release.rst
   * - r16
     - 8e83f89
     - ECO stage of release 1.0, rebuilt
     - 207,903
     - 31,134
     - +9.1
     - 0
     - +12.2
     - 0
     - 0
     - r16_eco1.rst
   * - r17
     - 90e9313
     - ECO 1
     - 207,903
     - 31,136
     - +9.1
     - 0
     - +5.2
     - 0
     - 0
     - r16_eco1.rst
   * - r19
     - a51b710
     - ECO 1 with the lanes' fix, not proved equal
     - 
     - 
     - +5.9
     - 0
     - +12.2
     - 
     - 1
     - r19_eco1_fix.rst
   * - r20
     - a832ad7
     - whole sign-off of ECO 1, not ended
     - 207,903
     - 31,136
     - 
     - 
     - 
     - 
     - 
     - r20_eco1_signoff.rst
   * - r21
     - 7ed284c
     - release 2.0, synthesis to GDS and the project's checks
     - 194,876 synthesized, 220,823 placed
     - 36,242 synthesized, 41,918 placed
     - +12.0 after the last stage
     - 0
     - +11.4
     - 1,195 at the first global route
     - 0
     - r21_release_2_0.rst
   * - r22
     - 7ed284c
     - whole sign-off of release 2.0, SIGNOFF FAIL (faults), ir open
     - 194,848 synthesized, 220,823 placed
     - 33,023 placed
     - +13.8 sign-off
     - 0
     - +11.3 sign-off
     - 
     - 0
     - r22_whole_signoff.rst
   * - r23
     - dc18872
     - release 2.1, synthesis to GDS and the project's checks
     - 194,958 synthesized, 221,558 placed
     - 36,238 synthesized, 41,775 placed
     - +7.1 after the last stage
     - 0
     - +12.3
     - 318 at the first global route
     - 0
     - r23_release_2_1.rst
   * - r24
     - fb4b7bc
     - whole sign-off of release 2.1, SIGNOFF FAIL (rtl, faults), ir open
     - 194,930 synthesized (sign-off's count), 221,558 placed
     - 32,880 placed
     - +13.9 sign-off
     - 0
     - +12.0 sign-off
     - 
     - 0
     - r24_whole_signoff.rst
