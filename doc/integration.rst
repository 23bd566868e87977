Integration notes
=================

``rrb`` is delivered as a hard block for the NIC top: GDS, LEF, Liberty at the
slow and fast corners, the scan-inserted netlist with its chain definitions,
SPEF, the SDC of each mode, and the TAP and MBIST register description in the
interface description (Landing-RRB interface, TAP).

The small views are kept in ``views/``: the abstract LEF, Liberty at the slow
and fast corners, the SDC of each mode with ``common.tcl``, which they source,
and ``scan_chains.json``. They are written by ``make views`` from the routed
layout and copied there by ``make views-commit``, and sign-off compares them
with the next build. The GDS, the netlist and the SPEF are built by ``make
handoff`` and are not committed. Each timing view is written in a session of
its own, from the constraints without ``set_driving_cell``. Note that the SDC
files source the sign-off helper ``/opt/signoff/sdc.tcl`` for the port budgets
(``at_mean_arrival``), which a top must provide.

Timing views
------------

A timing view holds setup and hold arcs at the ports with the on-chip derate of
the block constraints (0.95 early, 1.05 late) already in them. Its clock to
output arcs and its clock insertion (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` and ``ring_clk``) are not derated, so a top
applies its own derate to them, as it does to its cells. The early clock to
output times stand in separate arcs with an ``sdf_cond``, and a top that reads
both arcs takes the early one for hold.

``make views-check`` times a wrapper whose only cell is the block, read from
its view, and the flat routed netlist with the corner's SPEF, with the same
clocks, global derates and output load, no input driver, port delays and
uncertainty of zero, and the three clocks asynchronous. It compares the worst
setup and hold figures of the north and ring inputs, the latest and earliest
clock to output times of the north and ring outputs, and the insertion of both
clocks, within 2 ps or 1%, whichever is larger. ``rst_n`` and ``ring_rst_n``
are left out, since their paths carry a maximum delay that ignores clock
latency and no hold check.

On the reference build of 87d1a52, every output and ring port and both clocks'
insertion agreed within 0.8 ps at both corners. Eight north inputs did not at
the slow corner and one at the fast corner, all with the view tighter than
flat timing:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - View (ps)
     - Flat (ps)
   * - ``deq_length[5]``, slow
     - setup / hold
     - -19.9 / 192.1
     - -33.1 / 170.4
   * - ``deq_valid``, slow
     - setup
     - 118.2
     - 112.2
   * - ``deq_tenant[3,4,6,8,9]``, ``elig_ready``, slow
     - hold
     - 2.0 to 3.0 over flat
     -
   * - ``deq_length[5]``, fast
     - hold
     - 158.7
     - 147.0

The view is written by the layout tool's own timer and the flat figures come
from OpenSTA, and the two differ where a port's input buffer drives a long
wire. ``deq_length[5]`` enters through a BUFx2 that drives 22.9 fF with a
138 ps slew, and on the same SPEF the AO32x1 after it takes 65.8 ps in the
layout tool and 88.1 ps in OpenSTA. The check therefore fails on the views of
this layout. Since the views are the tighter side at these ports, a top that
meets them meets flat timing there, at the cost of up to 22 ps of hold that
it need not fix.

Clocks
------

``clk`` enters at the southwest corner, beside the NIC's clock root. The block's
insertion delay from the ``clk`` pin to its registers is held at 380 ps or less
in every mode, with at most 60 ps of skew, so that the scheduler's clock can be
balanced to it. The port budgets of the north edge (330 ps in, 375 ps out) are
counted from the mean clock arrival at the port registers, which sit next to
the pins. ``ring_clk`` and ``tck`` are asynchronous to ``clk`` in functional
use. In scan shift the tester drives ``clk`` and ``ring_clk`` in phase at 100
MHz.

Resets
------

Each domain has its own active-low reset. ``rst_n`` must be held low for at
least four ``clk`` cycles with the clock running. ``deq_ready`` and
``elig_valid`` fall at a clock edge after ``rst_n`` falls and stay low through
the initialization that follows the reset (about 140 cycles), after which the
block sends one eligibility word for every node. The queue manager must resend
the backlog state of every backlogged tenant once ``deq_ready`` first rises
after a core reset, because backlog events are dropped while the core is in
reset. ``ring_rst_n`` and ``trst_n`` can be asserted alone without disturbing
the core.

Scheduler and queue manager
---------------------------

The scheduler treats the eligibility words as the state of each node after
the change, not as increments. It must not depend on the order of words of one
kind, only on falling words being delivered before rising ones. ``deq_ready``
can fall for a single cycle at most once in 128 cycles when a maintenance
operation steals the memories, and never because of ``elig_ready``.

Test
----

The 32 scan chains share ``scan_en``. A chain that crosses from ``clk`` to
``ring_clk`` flops has a lockup latch at the crossing, so the tester must drive
the two clocks in phase during shift. The TAP's own flops are not on the
chains. Test mode is set through the TAP instruction ``SCAN_MODE`` before
shift, and it bypasses the reset synchronizers, so that the tester controls the
resets directly. MBIST is started by writing 1 to ``MBIST_CTRL``. When the March C- run
ends, within 2,640 ``clk`` cycles on the routed netlist of run r4,
``MBIST_STATUS`` shows done and one fail flag for each of
the 28 macros. Writing 0 to ``MBIST_CTRL`` afterwards reinitializes the core.

Power
-----

The block draws on VDD and VSS from bumps on a 50 um pitch over the block,
connected to its M9 straps. M8 and M9 are used by the block's grid only. The
IR-drop limit of 3% at 1.25 times peak power is shared between the block and
the NIC top, since their drops add. The block's own share is given in the
sign-off run records.
