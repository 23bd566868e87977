Integration notes
=================

``rrb`` is delivered as a hard block for the NIC top: GDS, LEF, Liberty at the
slow and fast corners, the scan-inserted netlist with its chain definitions,
SPEF, the SDC of each mode, and the TAP and MBIST register description in the
interface description (Landing-RRB interface, TAP).

The small views are kept in ``views/``: the abstract LEF, Liberty at the slow
and fast corners, the SDC of each mode and ``scan_chains.json``. They are
written by ``make views`` from the routed layout and copied there by ``make
views-commit``, and sign-off compares them with the next build. The GDS, the
netlist and the SPEF are built by ``make handoff`` and are not committed. The
LEF, the SPEF and both timing views come from the layout tool, one corner a
session. Each timing view is written from the routed layout, the SPEF of its
corner as read back from the file, and the functional constraints without
``set_driving_cell``.

Each SDC in ``views/`` stands alone. The block's own constraints source
``common.tcl`` and a sign-off helper, whose ``at_mean_arrival`` picks a
register clock pin near the mean clock arrival as the reference of each port
budget. In the views, ``common.tcl`` is written in line and each budget names
the pin that the helper returned on this layout, with both corners'
parasitics loaded, so a top needs neither file. The pins of run r14 (the
reference build of 87d1a52) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - Reference pin
   * - ``clk``
     - func, capture, mbist
     - ``u_debit.g_pipe[2].u_pipe.h1_state[17]$_DFF_P_/CLK``
   * - ``clk``
     - shift
     - ``u_debit.g_pipe[8].u_pipe.exponent_d4[1]$_DFF_P_/CLK``
   * - ``ring_clk``
     - every mode
     - ``u_ring.rsp_word[2]$_SDFFE_PP0P_/CLK``
   * - ``tck``
     - every mode
     - ``u_tap.state[3]$_DFF_PN0_/CLK``

The pins belong to this layout and are resolved again by ``make views`` after
every layout change. The block's constraints in ``constraints/`` keep the
helper, since sign-off picks the pins on the layout that it checks. In run
r14, OpenSTA read each of the four SDCs of ``views/`` on the routed netlist
without a warning, and the functional SDC of ``views/`` gave the same worst
setup and hold slack at both corners as the block's own: setup +9.6 ps and
hold +28.1 ps at the slow corner, +209.9 ps and +12.2 ps at the fast corner.
These come from both corners in one session on the layout tool's SPEF, and
differ from sign-off's figures for that reason.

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
its view, and the flat routed netlist with the corner's SPEF, both in OpenSTA,
with the same clocks, global derates and output load, no input driver, port
delays and uncertainty of zero, and the three clocks asynchronous. It compares
the worst setup and hold figures of the north and ring inputs, the latest and
earliest clock to output times of the north and ring outputs, and the
insertion of both clocks, within 2 ps or 1%, whichever is larger. ``rst_n``
and ``ring_rst_n`` are left out, since their paths carry a maximum delay that
ignores clock latency and no hold check.

In run r14 (the reference build of 87d1a52), every output and ring port and
both clocks' insertion agreed within 0.8 ps at both corners. The check fails
at 9 north inputs, 8 at the slow corner and 1 at the fast corner (ten figures,
since ``deq_length[5]`` fails setup and hold at the slow corner). At each of
them the view is tighter than flat timing by the amount below. This is open
and stays in the check as a listed miss:

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Figure
     - View (ps)
     - Flat (ps)
     - View tighter by (ps)
   * - ``deq_length[5]``
     - slow
     - setup
     - -19.9
     - -33.1
     - 13.3
   * - ``deq_length[5]``
     - slow
     - hold
     - 192.1
     - 170.4
     - 21.7
   * - ``deq_valid``
     - slow
     - setup
     - 118.2
     - 112.2
     - 6.0
   * - ``deq_tenant[3]``
     - slow
     - hold
     - 195.2
     - 193.2
     - 2.0
   * - ``deq_tenant[4]``
     - slow
     - hold
     - 193.5
     - 190.9
     - 2.6
   * - ``deq_tenant[6]``
     - slow
     - hold
     - 207.7
     - 205.5
     - 2.2
   * - ``deq_tenant[8]``
     - slow
     - hold
     - 179.3
     - 176.4
     - 2.9
   * - ``deq_tenant[9]``
     - slow
     - hold
     - 188.3
     - 185.3
     - 3.0
   * - ``elig_ready``
     - slow
     - hold
     - 200.3
     - 197.9
     - 2.4
   * - ``deq_length[5]``
     - fast
     - hold
     - 158.7
     - 147.0
     - 11.8

The layout tool's timer and OpenSTA give different delays to a cell behind a
slow input slew. ``deq_length[5]`` enters through a BUFx2 that drives 22.9 fF
with a 138 ps slew, and on the same SPEF the AO32x1 after it takes 65.8 ps in
the layout tool and 88.1 ps in OpenSTA. Since the view is the tighter side at
these 9 inputs, a top that meets the view meets flat timing there. It may
spend up to 21.7 ps of hold margin and 13.3 ps of setup margin that flat
timing would not ask for.

The layout tool reports that its writer leaves out path exceptions given with
``-through`` or ``-to``. In the functional constraints these are the maximum
delay and the hold false path of the scan ports between ``clk`` and
``ring_clk``, so the view's arcs at the scan ports need not follow the block
constraints. The check does not compare the scan ports.

Views that OpenSTA writes with ``write_timing_model`` were tried in place of
the layout tool's and are not used. In run r14 they carried no on-chip derate
(they were equal byte for byte with and without ``set_timing_derate``), so
they were looser than flat timing at all 135 compared ports, by up to 33.2 ps.
With every derate removed from both sides, their earliest clock to output time
was still later than flat timing's by up to 30.2 ps (``deq_ready``, slow
corner), which is unsafe for a top's hold.

The check must fail on two bad views. The fast view against slow flat timing
stands for a view with another corner's figures. The second is a slow view
written with ``set_driving_cell`` left in the constraints. The layout tool
writes the same bytes with and without the driver, so this view is written by
OpenSTA. OpenSTA's views also lack the derate, so its failure against flat
timing is not the driver's alone. The driver's own effect is shown by
comparing it with an OpenSTA view written without the driver. In run r14:

.. list-table::
   :header-rows: 1

   * - Bad view
     - Compared with
     - Result
   * - Fast view
     - Slow flat timing
     - fails at all 135 ports and both clocks, by up to 278.9 ps
   * - OpenSTA's slow view with the driver
     - Slow flat timing
     - fails at all 135 ports and both clocks, by up to 50.7 ps
   * - OpenSTA's slow view with the driver
     - OpenSTA's slow view without the driver
     - differs at 111 ports and both clocks

With the driver, the insertion of ``clk`` grew by 8.2 ps early and 9.5 ps
late, that of ``ring_clk`` by 18.2 and 19.2 ps, the clock to output times by
up to 20.2 ps (``ring_out_data[11]``) and the input setup figures by up to
32.5 ps (``bklg_tenant[8]``).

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
