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
LEF and the SPEF come from the layout tool. Each timing view is written by
OpenSTA in a session of its own, from the routed netlist, the SPEF of its
corner and the functional constraints without ``set_driving_cell``.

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

OpenSTA's ``write_timing_model`` gives each input a setup and a hold arc at a
single input slew, the one that the constraints imply (none here, since the
input driver is left out), each output a clock to output arc, and each clock
its insertion (``min_clock_tree_path`` and ``max_clock_tree_path``). None of
the arcs carries the on-chip derate of the block constraints: views written
with and without ``set_timing_derate`` were equal byte for byte in run r14.

``make views-check`` times a wrapper whose only cell is the block, read from
its view, and the flat routed netlist with the corner's SPEF, with the same
clocks, global derates and output load, no input driver, port delays and
uncertainty of zero, and the three clocks asynchronous. It compares the worst
setup and hold figures of the north and ring inputs, the latest and earliest
clock to output times of the north and ring outputs, and the insertion of both
clocks, within 2 ps or 1%, whichever is larger. ``rst_n`` and ``ring_rst_n``
are left out, since their paths carry a maximum delay that ignores clock
latency and no hold check. Two views must fail it: the fast view against slow
flat timing, and the slow view written from the constraints with
``set_driving_cell`` left in, which is compared with the good slow view.

In run r14 the check fails on the views of this layout, at 135 of the 135
compared ports at each corner, while the clock insertion agrees within
0.01 ps. The views are looser than flat timing, by about the derate that they
lack, so a top that meets them can still miss flat timing at the block's
ports. Until the derate is carried into the views, they are not fit for a
top's timing at the block's ports, and this is open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, worst (ps)
     - Fast, worst (ps)
   * - North input setup
     - 33.2 looser (``deq_group[1]``)
     - 21.0 looser (``deq_tenant[6]``)
   * - North input hold
     - 26.7 looser (``bklg_tenant[5]``)
     - 16.6 looser (``bklg_tenant[5]``)
   * - North output, earliest
     - 28.7 looser (``deq_ready``)
     - 15.5 looser (``deq_ready``)
   * - Ring input setup / hold
     - 19.0 / 7.0 looser
     - 10.0 / 3.9 looser
   * - Ring output, latest / earliest
     - 5.2 / 6.6 looser
     - 4.5 / 2.4 looser
   * - Clock insertion, ``clk`` and ``ring_clk``
     - within 0.01
     - within 0.01

A probe of run r14, outside ``make views-check``, timed both sides again with
every derate removed. The input setup and hold figures and the clock insertion
then agreed within 0.01 ps at both corners, so the derate is the whole
difference at the inputs. The outputs did not agree: the view's earliest clock
to output time was later than flat timing's by up to 30.2 ps at the slow
corner and 16.3 ps at the fast corner (``deq_ready``), and its latest time at
the ring outputs earlier by up to 5.0 ps and 4.3 ps (``ring_out_data[19]``).
Both errors are on the unsafe side for a top, and carrying the derate into the
views would not remove them.

The view written with the input driver differs from the good one at 113
ports: the insertion of ``clk`` grows by 8.2 ps early and 9.5 ps late, that of
``ring_clk`` by 18.2 and 19.2 ps, and the clock to output times by up to
20.2 ps, so the check's self-test fails on it as it must. The fast view
against slow flat timing fails at every port and both clocks.

Views written earlier by the layout tool's own timer were within 0.8 ps of
flat timing at every output, ring port and clock, but up to 21.7 ps tighter at
8 north inputs at the slow corner and 1 at the fast corner, and equal with and
without the input driver (``tools/README.rst``).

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
