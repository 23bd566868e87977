First layout at two lanes
=========================

Run r2 took the netlist of commit b07117e at LANES = 2 (178,089 instances
synthesized, 33,475 um2) through the whole flow to a routed layout, with scan
swapped in after the floorplan and 32 chains stitched after the first global
placement.

At placement, with ideal clocks, the worst setup slack was -192 ps. The worst
path ran from the read data of an estimator macro through about 150 ps of wire
and buffers (at two lanes one lane serves four estimator macros spread along
the floorplan), a 4:1 bank select and a chain of about ten comparison gates
into the lane's rate registers::

    g_bank[0].u_estimator.u_macro/rd_out[47]   239.80
    load_slew21329/Y (BUFx3)                   394.42
    _261401_/Y (MAJx2)                         788.88
    rates_min[6]/D                             982.67   required 790.43
                                              -192.24   slack (VIOLATED)

This is the derivation of a merged rewrite's new rates, which the lane must
hand to the bucket pipeline three cycles after the dequeue's issue. The other
failing endpoints were in the eligibility queue's search (-108 ps), the lane
adder tree and group engine multiplies (-94 and -87 ps), the bucket pipelines
(-58 ps) and the class nodes (-28 ps).

The clock tree and the timing repair that follows it brought the worst slack to
-16 ps, and the routed layout read +0.2 ps setup and +5.0 ps hold, with no
router violation. Insertion delay was 273 to 306 ps and skew 33 ps at the slow
corner.

Fix that followed: the debit unit announces a cycle ahead the entry it will
issue, so the lane starts its estimator and scratch reads earlier, registers the
macro words and derives the rates in the next cycle (commit 5d31785). The
eligibility queue's block row became a register (commit 4e653b7).
