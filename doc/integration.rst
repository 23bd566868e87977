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
