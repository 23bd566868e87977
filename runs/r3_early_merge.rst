Merge reads a cycle ahead
=========================

Run r3 took commit 5d31785 (178,829 instances synthesized) through routing.
The lane's merge path no longer appears among the worst paths. At placement the
worst slack was -136 ps, against -192 ps in r2; after the clock tree and repair
-70 ps, and after routing -42.9 ps setup and +8.9 ps hold, with no router
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - Setup WNS at placement (ps)
     - -192
     - -136
   * - Setup WNS after routing (ps)
     - +0.2
     - -42.9
   * - Hold WNS after routing (ps)
     - +5.0
     - +8.9
   * - Hold buffers, share of cell area
     - 0.66%
     - 0.49%
   * - Insertion delay, clk, slow corner (ps)
     - 271 to 338
     - 270 to 337
   * - Skew, clk, slow corner (ps)
     - 52 to 57
     - 52 to 54

The routed figures of the two runs differ more than their placed ones, which
shows how much the repair after the clock tree moves from run to run. The
remaining synthesis estimate of -121 ps lay in the eligibility queue (the row
read, the ``elig_ready`` input into the block flags, the pick compare) and in
the lane's merge valid behind its initialization flag. Commit 1c7ba8a moved the
merge valid into its own flop and split the row read; the ``elig_ready`` path
was tried with an output buffer, which broke the falling-first order under
back-pressure in the core bench, and was left as it is.
