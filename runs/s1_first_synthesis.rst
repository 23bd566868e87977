First synthesis at eight and two lanes
======================================

The first complete RTL was synthesized at LANES = 8 and LANES = 2 with the SS
libraries (LVT, RVT and SLVT) against the 833 ps clock, before any layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 8
     - LANES = 2
   * - Instances
     - 227,943
     - 213,071
   * - Registers
     - 46,212
     - 43,124
   * - Buffers
     - 54,803
     - 49,997
   * - Cell area (um2)
     - 40,203
     - 37,963
   * - Worst slack (ps)
     - -636
     - -770

Both are far over the plan (about 85,000 placed instances at eight lanes and
55,000 at two, from 11,500 um2 of cells), and the difference between the lane
counts is only 15,000 instances, not the 30,000 of the plan. Synthesized unit by
unit, the debit unit with its nine update pipelines took 77,065 cells, the
eligibility queue 34,494, the class nodes 13,150, the backlog 9,746 and the
rebalance 87,186. Most of the lanes' registers are per-tenant state, which does
not shrink with the lane count, and a quarter of all cells are buffers placed
against paths that miss the clock by far. The worst paths ran from the cycle
counter into the eligibility queue's search, and through the D3 elapsed-time
subtract into the rate multiply.

The fixes that followed: the refill takes the elapsed time cut to eight
significant bits, so each of the 18 rate multiplies is 20 by 8 bits
(specification, Refill); the backlog keeps one bit per tenant; the rebalance
lanes read their estimator word again for each water-filling round instead of
holding it in flops; each unit got a cell budget and a timing margin of 60 ps.
The split between lanes and fixed logic is measured again after those changes.
