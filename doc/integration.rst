Landing-RRB integration notes
=============================

``rrb`` is delivered to the NIC top as a hard block of 293.706 by 197.100 um
with 28 SRAM macros, supplied from VDD and VSS bumps directly above it. Its
ports, registers and TAP are given in the interface description (Landing-RRB
interface).

The figures below come from run r23, the layout built at commit dc18872 from
synthesis to the GDS, and from the project's checks on it, each named where its
figure is given. No sign-off result of run r23's layout is given here. The few
figures that come from elsewhere name their source: the peak power and the drop
at the workload under Pins and power, which come from the sign-off of run r13
on an earlier layout, the reset edges, which were counted by reading the RTL,
and the sign-off records under Open and estimated.

Views
-----

``make handoff`` writes every view into ``build/handoff``. ``make views``
writes the views that the top reads for floorplanning and timing into
``build/views``, and ``make views-commit`` copies them to ``views/``, which
sign-off compares with the next build. The last column of the table says
which views are in ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - In ``views/``
   * - Abstract with pins, supply pins and obstructions
     - ``rrb.lef``
     - ``make handoff``, from the routed layout after the ECO stage
     - yes
   * - Timing model at SS (0.63 V, 100 C) and at FF
     - ``rrb_slow.lib``, ``rrb_fast.lib``
     - ``make handoff``, from the routed layout and its parasitics, with the
       ``func`` constraints less the input driver
     - yes
   * - Constraints of the four modes, each standing alone
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - ``make views``, from ``constraints/`` with every value written out and
       the reference pins and design objects taken from the layout
     - yes
   * - Scan chains in shift order
     - ``scan_chains.json``
     - the place stage (``make place``), copied by ``make views``
     - yes
   * - Layout
     - ``rrb.gds``
     - ``make gds``, copied by ``make handoff``
     - no
   * - Routed netlist with the scan chains
     - ``rrb.v``
     - the ECO stage (``make eco``), copied by ``make handoff``
     - no
   * - Parasitics at SS and FF
     - ``rrb_slow.spef``, ``rrb_fast.spef``
     - ``make handoff``
     - no

The LEF, the SPEF and both timing models come from the layout tool, one corner
a session. Each timing model is written from the routed layout, the SPEF of
its corner as read back from the file, and the functional constraints without
``set_driving_cell``. The models describe the ``func`` mode only, and the
other modes are timed on the netlist with its parasitics and the mode's
constraints. ``scan_chains.json`` is described in the floorplan (Floorplan and
power, Scan chains).

Each SDC that ``make views`` writes is plain SDC for the routed netlist
``rrb.v``, which another timer can read with nothing else loaded. It begins
with ``set_units -time ps -capacitance fF``, the units of the cell libraries,
and holds only SDC commands whose arguments are numbers, names, port and
library cell patterns and ``all_clocks``, ``all_inputs`` and ``all_outputs``.
It has no variable, expression, procedure, method call on a timer's object,
test of the environment or sourced file. The block's own constraints source
``common.tcl`` and a sign-off helper, and compute several values from the
design. The generator, ``scripts/write_views.py``, evaluates them for each
mode with the answers that OpenSTA gave on the layout with both corners'
parasitics loaded (``flow/reference_pins.tcl``) and writes the results
literally:

.. list-table:: Values written out in the views
   :header-rows: 1

   * - Value
     - In the block's constraints
     - In the views
   * - Test mode
     - the output pin of the SCAN_MODE register found by a pattern, and its
       value inverted when the pin's name ends in N
     - ``set_case_analysis`` on ``u_tap.test_mode$_DFFE_PN0P_/QN``, 1 in
       ``func`` and ``mbist`` and 0 in ``shift`` and ``capture``
   * - Reference pins of the port budgets
     - ``at_mean_arrival`` of the sign-off helper
     - the pin that it returned, by name (Port timing)
   * - Propagated clocks
     - set by the helper once the clock tree is built
     - ``set_propagated_clock [all_clocks]``
   * - Scan enable and test mode held in every mode
     - skipped when ``FREE_TEST_INPUTS`` is set, as in the layout flow
     - always held
   * - Periods, port delays, bounds
     - Tcl variables and expressions
     - numbers in ps
   * - Hold false paths into D in ``shift``
     - the D pins of the scan flops of each clock, found by filters on cell
       names
     - 41,178 ``clk`` and 156 ``ring_clk`` pins by name, one a line, which
       makes ``shift.sdc`` about 2.1 MB
   * - Comments
     - on the constraints' groups
     - the same comments, above the commands that they describe

The reference pins and the test mode pin belong to one layout, so ``make
views`` resolves them again after every layout change. The constraints in
``constraints/`` keep the helper, since sign-off picks the pins on the layout
that it checks.

``make views-sdc-check`` checks each view in three ways. A Tcl interpreter
that holds only the SDC commands and queries runs it, so that any other
command, variable or method call fails and the first command must be
``set_units``. OpenSTA then reads it on the routed netlist with only the
kit's slow cell libraries and the macros' libraries loaded, and any warning
or error after ``read_sdc`` starts fails it. The libraries and the
netlist's physical cells give 52 warnings of their own before that, which the
check reports but does not judge. Last, OpenSTA's ``write_sdc`` of the view
must give the same constraints as its ``write_sdc`` of the mode's own SDC with
the helper on the layout, line for line, each line counted once (856
constraints in ``func``, ``capture`` and ``mbist`` and 42,182 in ``shift`` on
run r23). Three
damaged copies of the ``func`` view must fail: one takes the test mode value
from a method call, one misspells the test
mode pin, and one has an early cell derate of 0.96. OpenSTA reads the first
without a warning, so only the interpreter catches it, the second fails on
OpenSTA's warning, and the third on the comparison.

``make views`` wrote the SDCs of run r23 into ``build/views``, and ``make
views-sdc-check`` read each of them into OpenSTA on the routed netlist of run
r23 with no warning, and the three damaged copies failed. The files in
``views/`` are those of run r23 and equal ``build/views`` byte for byte.

Both generations are block constraints. They apply to the netlist ``rrb.v``
with its SPEF and name pins inside it (the reference pins, the test mode
register and in ``shift`` the D pins), so they cannot be read against the
Liberty models.

A top that times the block from the Liberty models writes its own
constraints. Paths between the top's registers and the block's pins are timed
through the models' arcs and need no delay at those pins (Port timing). A
wrapper whose only cell is the block, which checks the models against the
budget table alone, can use the template below. It counts the budgets from
the clock pin of the block, so it adds the arrival at the reference pin, for
which no measured figure exists (Port timing). The values shown are the
midpoints of the slow model's clock tree paths at an ideal transition
(Clocks), which the top replaces with its own. The scan ports and the resets
are left out.

.. code-block:: tcl

   set_units -time ps -capacitance fF

   create_clock -name clk -period 833 [get_ports clk]
   create_clock -name ring_clk -period 4000 [get_ports ring_clk]
   create_clock -name tck -period 20000 [get_ports tck]
   set_clock_groups -asynchronous -group clk -group ring_clk -group tck
   set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
   set_load 10 [all_outputs]
   set_case_analysis 0 [get_ports scan_en]

   # arrival at the reference pins, midpoints of the slow model's paths
   set clk_arrival 301.6
   set ring_arrival 49.3
   set tck_arrival 62.4
   set tck_fall_arrival 62.0

   # scheduler and queue manager
   set north_inputs [get_ports {deq_valid deq_tenant* deq_group* deq_class* deq_port deq_length* bklg_* elig_ready}]
   set north_outputs [get_ports {deq_ready elig_valid elig_data*}]
   set_input_delay -clock clk -max [expr {330 + $clk_arrival}] $north_inputs
   set_input_delay -clock clk -min $clk_arrival $north_inputs
   set_output_delay -clock clk -max [expr {375 - $clk_arrival}] $north_outputs
   set_output_delay -clock clk -min [expr {-$clk_arrival}] $north_outputs

   # register ring
   set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
   set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
   set_input_delay -clock ring_clk -max [expr {2000 + $ring_arrival}] $ring_inputs
   set_input_delay -clock ring_clk -min $ring_arrival $ring_inputs
   set_output_delay -clock ring_clk -max [expr {2000 - $ring_arrival}] $ring_outputs
   set_output_delay -clock ring_clk -min [expr {-$ring_arrival}] $ring_outputs

   # tap
   set_input_delay -clock tck -max [expr {10000 + $tck_arrival}] [get_ports {tms tdi}]
   set_input_delay -clock tck -min $tck_arrival [get_ports {tms tdi}]
   set tap_outputs [get_ports {tdo tdo_en}]
   set_output_delay -clock tck -clock_fall -max [expr {10000 - $tck_fall_arrival}] $tap_outputs
   set_output_delay -clock tck -clock_fall -min [expr {-$tck_fall_arrival}] $tap_outputs

OpenSTA read the template without a warning on the wrapper of ``make
views-check`` with the slow model of run r23. Its worst setup slack there was
-233.3 ps, at ``deq_tenant[1]`` in ``clk``, which was neither analysed nor
compared with sign-off's, so the template is not known to give the block's
own slack. That run was made by hand, outside the project's checks.

Timing views
------------

A timing model holds setup and hold arcs at the ports with the on-chip derate
of the block constraints (0.95 early, 1.05 late) already in them. Its clock to
output arcs and its clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, ``ring_clk`` and ``tck``) are not derated,
so a top applies its own derate to them, as it does to its cells. The early
clock to output times stand in separate arcs with an ``sdf_cond``, and a top
that reads both arcs takes the early one for hold. The model writer leaves out
path exceptions given with ``-through`` or ``-to``. In the functional
constraints these are the maximum delay and the hold false path of the scan
ports between ``clk`` and ``ring_clk``, so the models' arcs at the scan ports
need not follow the block constraints.

``make views-check`` times a wrapper whose only cell is the block, read from
its model, and the flat routed netlist with the corner's SPEF, both in
OpenSTA, with the same clocks, global derates and output load, no input
driver, port delays and uncertainty of zero, and the three clocks
asynchronous. It compares the worst setup and hold figures of the north and
ring inputs, the latest and earliest clock to output times of the north and
ring outputs, and the insertion of both clocks, within 2 ps or 1%, whichever
is larger. ``rst_n`` and ``ring_rst_n`` are left out, since their paths carry
a maximum delay that ignores clock latency and no hold check, and so are the
scan ports. The check must fail on two bad views, the fast model against slow
flat timing and a slow model that OpenSTA writes with ``set_driving_cell``
left in, which it compares with one written without the driver. In run r23
the fast model failed at 137 ports, by up to 267.6 ps, and the model with the
driver differed from the one without at 122 ports, by up to 30.7 ps.

In run r23 every output and ring port and both clocks' insertion agreed
within 1.3 ps at both corners. The models differ from flat timing at 11 north
inputs, ``deq_group[6]``, five ``deq_length`` bits and five ``deq_tenant``
bits, on 11 figures at SS and 9 at FF, and at each of them the model is
tighter than flat timing. The 11 ports are listed in ``signoff/pending``, which
lists no other port, so the views check passes on the reports of run r23:

.. list-table:: North inputs where the models differ from flat timing, run r23
   :header-rows: 1

   * - Port
     - Corner
     - Figure
     - View (ps)
     - Flat (ps)
     - View tighter by (ps)
     - ``signoff/pending``
   * - ``deq_group[6]``
     - slow
     - hold
     - 90.9
     - 86.7
     - 4.2
     - listed
   * - ``deq_group[6]``
     - fast
     - hold
     - 131.8
     - 123.5
     - 8.3
     - listed
   * - ``deq_length[1]``
     - slow
     - hold
     - 170.4
     - 153.6
     - 16.8
     - listed
   * - ``deq_length[1]``
     - fast
     - hold
     - 152.6
     - 144.2
     - 8.3
     - listed
   * - ``deq_length[8]``
     - slow
     - hold
     - 178.9
     - 162.6
     - 16.4
     - listed
   * - ``deq_length[8]``
     - fast
     - hold
     - 153.3
     - 145.0
     - 8.3
     - listed
   * - ``deq_length[9]``
     - slow
     - hold
     - 184.4
     - 168.6
     - 15.9
     - listed
   * - ``deq_length[9]``
     - fast
     - hold
     - 157.1
     - 149.1
     - 8.0
     - listed
   * - ``deq_length[13]``
     - slow
     - hold
     - 167.3
     - 151.3
     - 16.0
     - listed
   * - ``deq_length[13]``
     - fast
     - hold
     - 150.9
     - 142.9
     - 8.1
     - listed
   * - ``deq_length[14]``
     - slow
     - hold
     - 186.6
     - 171.1
     - 15.5
     - listed
   * - ``deq_length[14]``
     - fast
     - hold
     - 156.8
     - 148.9
     - 7.9
     - listed
   * - ``deq_tenant[0]``
     - slow
     - setup
     - 127.3
     - 120.9
     - 6.5
     - listed
   * - ``deq_tenant[0]``
     - fast
     - setup
     - 38.8
     - 34.7
     - 4.1
     - listed
   * - ``deq_tenant[1]``
     - slow
     - setup
     - 141.2
     - 137.0
     - 4.2
     - listed
   * - ``deq_tenant[1]``
     - fast
     - setup
     - 45.6
     - 43.1
     - 2.5
     - listed
   * - ``deq_tenant[2]``
     - slow
     - setup
     - 134.7
     - 131.4
     - 3.3
     - listed
   * - ``deq_tenant[5]``
     - slow
     - hold
     - 127.2
     - 124.7
     - 2.5
     - listed
   * - ``deq_tenant[6]``
     - slow
     - hold
     - 125.4
     - 119.7
     - 5.6
     - listed
   * - ``deq_tenant[6]``
     - fast
     - hold
     - 141.5
     - 139.1
     - 2.4
     - listed

The north input buffers give their loads at most 54.3 ps of slew in run r23,
within the flow's bound of 60 ps (``make flow-check``). The cells behind the
buffers that make the two timers differ at these ports were not examined on
run r23. Since the model is the tighter side at every such input, a top that
meets the model meets flat timing there. It may spend up to 16.8 ps of hold
margin and 6.5 ps of setup margin that flat timing would not ask for.

Models written by OpenSTA's ``write_timing_model`` are not used, because they
carry no on-chip derate and their earliest clock to output times were later
than flat timing's (run record "Rebuild of the signed-off layout").

Clocks
------

``clk`` enters at the southwest corner. In the routed netlist of run r23 it
drives 41,226 clock pins: 41,180 register pins (41,178 flops and 2 lockup
latches) and 46 macro pins (``rclk`` and ``wclk`` of the 18
fakeregfile_128x64 and ``clk`` of the 10 fakeram7_128x64). The flops take the
rising edge. The falling edge matters to the lockup latches, which are open
while ``clk`` is low. In run r23 both lockup latches take ``clk`` from one
BUFx8 leaf buffer that drives nothing else. The ECO stage gives the earliest
clock pin of the tree a BUFx4 leaf buffer of its own for as long as the skew
at SS is over 56 ps, the specification's 60 ps less a margin of 4 ps. In run
r23 it gave 54 pins such a buffer, the ``rclk`` pin of one fakeregfile_128x64
and 53 register clock pins, none of them a lockup latch, and stopped at a
spread of 55.98 ps (``build/flow/6_eco.log``).

The table gives the insertion delay from the ``clk`` pin to the register clock
pins on the routed and extracted layout of run r23, with derates off and the
BUFx4 driver of the constraints at the pin, from ``build/flow/clock_modes.txt``
and its logs (``make targets-check``). The logs count 41,208 register clock
pins. That is the timer's count, which takes the clock pin of each macro that
has a clock to output arc and so leaves out the 18 ``wclk`` pins. Whether the
latency report covers the ``wclk`` pins was not checked. The four modes give
the same figures at both corners.

.. list-table:: Insertion delay and skew of ``clk``, run r23
   :header-rows: 1

   * - Corner
     - Rising edge (ps)
     - Falling edge (ps)
     - Skew (ps)
   * - SS
     - 284.5 to 336.3
     - 299.3 to 355.3
     - 56.0
   * - FF
     - 194.1 to 238.5
     - 205.3 to 258.1
     - 52.8

Skew is the latest minus the earliest arrival of one edge, and
``flow/clock_modes.tcl`` reports the larger of the two edges' skews. At SS the
rising edge has 51.87 ps and the falling edge 55.95 ps, and at FF 44.31 ps and
52.77 ps. At SS the earliest pin is the clock pin of
``u_class.g_rate[15].max_rate[16]`` on the rising edge and that of
``u_elig.g_node[286].last_sent[1]`` on the falling edge, and at FF that of
``u_class.g_node[9].min_tokens[11]`` on both. On both edges the latest is that
of ``u_rebalance.g_lane[1].u_lane.pending[1][6]`` at SS and that of
``u_rebalance.g_lane[1].u_lane.owed[2][53]`` at FF. The insertion delay is
taken over both edges, from the earliest rising arrival to the latest falling
one (284.47 to 355.26 ps at SS, 194.14 to 258.07 ps at FF). The width of that
range (70.8 ps at SS) compares two different edges and is not a skew. ``make
targets-check`` compares these two figures with the specification's 380 ps of
insertion delay and 60 ps of skew, and on run r23 it passes in every mode at
both corners, with a skew of 55.95 ps at SS and 52.77 ps at FF.

The Liberty models carry the block's clock tree as minimum and maximum clock
tree paths of ``clk``, ``ring_clk`` and ``tck``. Each is a table over the
transition at the clock pin, from 0 to 319 ps in the slow model, and the top's
timing run reads it at the transition that the top delivers. For ``clk`` at SS
the minimum rising path runs from 276.30 ps at 0 ps to 296.21 ps at 319 ps,
and the maximum rising path from 326.83 to 346.69 ps. The table below gives
the 0 ps column of each model, that is an ideal transition.

.. list-table:: Clock tree paths at a 0 ps transition, Liberty models of run r23
   :header-rows: 1

   * - Clock
     - Corner
     - Rising edge, min to max (ps)
     - Falling edge, min to max (ps)
   * - ``clk``
     - SS
     - 276.3 to 326.8
     - 290.8 to 345.4
   * - ``clk``
     - FF
     - 190.3 to 234.1
     - 201.2 to 253.5
   * - ``ring_clk``
     - SS
     - 45.4 to 53.2
     - 46.2 to 54.1
   * - ``ring_clk``
     - FF
     - 30.6 to 36.7
     - 30.9 to 37.6
   * - ``tck``
     - SS
     - 60.5 to 64.3
     - 64.5 to 68.1
   * - ``tck``
     - FF
     - 40.5 to 43.6
     - 40.8 to 44.4

``tck`` has a second, inverted pair of arcs, for the two flops of ``tdo`` and
``tdo_en`` that take its falling edge: 60.7 to 63.4 ps at SS and 40.0 to 41.9
ps at FF from the falling edge at the pin, at 0 ps. ``ring_clk`` and ``tck``
have no other measured insertion delay.

The maximum falling path of ``clk`` in the slow model is the longest, from
345.39 ps at 0 ps to 361.69 ps at 80 ps, 372.21 ps at 160 ps and 388.45 ps at
319 ps. It passes the specification's 380 ps at a transition of about 236 ps
at the clock pin, read linearly between the last two points of the table, so
a top that delivers ``clk`` to the block with a slower transition than that
gets more than 380 ps from the slow model. The maximum rising path stays below
380 ps over the whole table. These arcs are not derated.

At 0 ps the models' ``clk`` paths lie 8.2 to 9.9 ps below the insertion table
at SS and 3.8 to 4.6 ps below it at FF, because the table was measured with
the BUFx4 driver at the pin. The insertion table is the figure against the
specification's limits, and the models are what a top's timing run uses. A
top that times the block from the models takes the block's clock latency from
these arcs, so it needs no arrival at the reference pins (Port timing).

.. list-table:: Clock periods
   :header-rows: 1

   * - Clock
     - func, capture, mbist
     - shift
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - 4 ns (250 MHz)
     - 10 ns (100 MHz)
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)

``ring_clk`` and ``tck`` are asynchronous to ``clk`` in ``func``, ``capture``
and ``mbist``, and the top need not relate their phase or frequency to it. The
ring hand-off crosses as held words behind synchronized request and
acknowledge levels, and the MBIST start, done and fail flags cross between
``tck`` and ``clk`` through synchronizers or as held data. Every crossing path
is bounded by 833 ps without a hold check.

In ``shift`` the tester drives ``clk`` and ``ring_clk`` in phase at 100 MHz,
with rising edges together at the pins. The shift constraints time the paths
between the two clocks as synchronous, and a chain that passes from ``clk``
flops to ``ring_clk`` flops does so through a lockup latch that is open while
``clk`` is low. The phase error that the chains tolerate between the two pins
was not measured.

Port timing
-----------

A top that times the block with the Liberty models gets the timing of every
port from the models' arcs. Those arcs already hold the block's clock latency
from its clock pin to its registers, so the top's run needs no arrival at the
reference pins below and times the paths from and to its own registers
directly. The budgets of this section are what the block's own constraints
leave to the outside of each path, and a top that works from the budgets
instead of the models balances its registers to the reference pins.

Every port budget of the block's constraints counts from the edge of its clock
at one register clock pin of the block, the reference pin. The reference pins
only define how the block's constraints count the budgets. Sign-off's
``at_mean_arrival`` takes each register's arrival midway between its early and
late arrival, averages it over the clock's edge-triggered registers (macros
and clock gates left out) at every corner that the run loads, and picks the
register whose rising-edge arrival is nearest that mean at the worst of those
corners. An input delay is the time after the edge at the reference pin at
which the signal reaches the port. An output delay is the time that the top
needs after the port before its capturing edge, counted at the reference pin.
Each minimum delay is 0.

.. list-table:: Reference pins in the constraints of ``build/views``, run r23
   :header-rows: 1

   * - Clock
     - Modes
     - Reference pin
   * - ``clk``
     - func, capture, mbist
     - ``u_rebalance.g_lane[0].u_lane.dirty[0][76]$_SDFF_PP0_/CLK``
   * - ``clk``
     - shift
     - ``u_rebalance.g_lane[0].u_lane.report_min[2][4]$_DFF_P_/CLK``
   * - ``ring_clk``
     - every mode
     - ``u_ring.req_wdata[10]$_SDFFE_PP0P_/CLK``
   * - ``tck``
     - every mode
     - ``u_tap.dr_shift[20]$_DFFE_PN0P_/CLK``

These pins were picked on the layout of run r23 with the SS and FF parasitics
loaded together. A sign-off run picks its own with the corners that it loads,
so it can name another register. No report of run r23 gives the arrival at
any reference pin, so it was not measured. For ``clk`` it lies within the
rising-edge range of the insertion table under Clocks.

Sign-off times every mode at SS, TT and FF with 25 ps of setup and 8 ps of hold
uncertainty on every clock, 5% early and late derates on cells and nets, and
10% on the macros.

.. list-table:: Port budgets, maximum delay outside the block
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Direction
     - func, capture, mbist
     - shift
   * - ``deq_valid``, ``deq_tenant``, ``deq_group``, ``deq_class``,
       ``deq_port``, ``deq_length``, ``bklg_valid``, ``bklg_tenant``,
       ``bklg_state``, ``elig_ready``
     - ``clk``, rising
     - in
     - 330 ps
     - 5 ns
   * - ``deq_ready``, ``elig_valid``, ``elig_data``
     - ``clk``, rising
     - out
     - 375 ps
     - 5 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``, rising
     - in
     - 2 ns
     - 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``, rising
     - out
     - 2 ns
     - 5 ns
   * - ``tms``, ``tdi``
     - ``tck``, rising
     - in
     - 10 ns
     - 10 ns
   * - ``tdo``, ``tdo_en``
     - ``tck``, falling
     - out
     - 10 ns
     - 10 ns
   * - ``scan_in``
     - ``clk`` and ``ring_clk``, rising
     - in
     - 416.5 ps from ``clk``, 2 ns from ``ring_clk``
     - 5 ns from each
   * - ``scan_en``
     - none in sign-off
     - in
     - held at 0
     - held at 1
   * - ``scan_out``
     - ``clk`` and ``ring_clk``, rising
     - out
     - 416.5 ps from ``clk``, 2 ns from ``ring_clk``
     - 5 ns from each
   * - ``rst_n``
     - none
     - in
     - any path at most 833 ps, no hold check
     - held high
   * - ``ring_rst_n``
     - none
     - in
     - any path at most 4 ns, no hold check
     - held high
   * - ``trst_n``
     - none
     - in
     - any path at most 20 ns, no hold check
     - held high

``tdo`` and ``tdo_en`` are launched by flops on the falling edge of ``tck``.
Their output delay of 10 ns is set against the falling edge
(``-clock_fall``), so the constraint captures at the next falling edge, 20 ns
after the launch, and requires the block's own delay from the launching edge
to be at most 10 ns, that is to end by the rising edge between. The comment in
the constraints puts it the same way: the tester samples at the next rising
edge, so the budget counts from the falling edge. The output delay thus
reserves the second half period, which a tester that samples at the rising
edge does not use. A tester or another TAP that samples ``tdo``
at the rising edge, as IEEE 1149.1 has it, has the half period of 10 ns less
the block's own delay for its wires and setup.

The slow model's late arcs of run r23 give that delay from the falling edge
at the ``tck`` pin. With an ideal transition at ``tck`` they run from 199.6 to
207.2 ps for ``tdo`` and 200.6 to 207.7 ps for ``tdo_en`` at the smallest load
of the model's tables (0.4 and 0.6 fF), to 430.0 to 508.5 ps and 430.3 to
508.2 ps at the largest (92.2 fF). At the largest transition of the tables
(315 ps) the ``tdo`` arc reaches 550.3 ps.

``scan_en`` is held by case analysis in every mode, so sign-off never times a
change of it, and the constraints' delays for it take no effect. The layout
flow leaves it free while it repairs (``FREE_TEST_INPUTS``) and then uses the
delays of the ``scan_in`` row, which is not a sign-off result. A chain's head
and tail flop belong to one clock, so a path from a scan port to a flop of the
other clock keeps only a bound of one ``ring_clk`` period and no hold check.

Every input, the clock ports included, is driven by a BUFx4_ASAP7_75t_R, and
every output drives 10 fF. Test mode is held at 1 in ``shift`` and ``capture``
and at 0 in ``func`` and ``mbist``. Sign-off timing of run r23's layout is
not given here. The layout flow times the ``func`` constraints, these budgets
included, and ends run r23 with setup slack of +7.1 ps and hold slack
of +12.3 ps (``make flow-check``), which is not a sign-off result and covers
the ``func`` mode only.

Liberty models
--------------

The models of run r23 describe the ``func`` mode. Their other properties that
the top needs are these:

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Conditions of ``rrb_slow.lib``
     - 0.63 V, 100 C, given only as ``nom_voltage`` and ``nom_temperature``
   * - Conditions of ``rrb_fast.lib``
     - 0.77 V, 0 C, the FF corner of the cell libraries, given the same way
   * - ``operating_conditions`` group
     - none in either model
   * - Typical model
     - none. Sign-off times the block at TT too, but the hand-off set has no
       typical model or parasitics.
   * - Cell area
     - 41,273.378 um2 in ``rrb_slow.lib``, the model writer's area and not the
       outline. The outline is that of the LEF, 293.706 by 197.100 um
       (57,889.5 um2).
   * - Early clock to output times
     - a second arc of each output marked ``sdf_cond : "1'b1"`` (the file's
       comment says so). A reader that ignores ``sdf_cond`` must take the
       smaller arc for hold.
   * - Resets
     - ``rst_n``, ``ring_rst_n`` and ``trst_n`` have setup arcs
       (``setup_rising``) to their clocks and no recovery, removal or hold
       arc. The block's constraints give them a maximum delay of one period
       that ignores clock latency, and no hold check.
   * - ``scan_en``
     - no arc

Most inputs show 0.7 to 11.1 fF. Six show 12.0 to 21.6 fF, because the first
cell behind the pin is a buffer that stands far inside the block, so the pin
carries its wire (``build/flow/6_eco.def``):

.. list-table:: Largest input capacitance, slow model of run r23
   :header-rows: 1

   * - Port
     - Capacitance (fF)
     - First cell and its distance from the pin
   * - ``bklg_tenant[3]``
     - 21.6
     - BUFx16f, 80 um
   * - ``bklg_valid``
     - 21.3
     - BUFx3, 106 um
   * - ``scan_in[20]``
     - 21.0
     - HB2xp67, the scan port's buffer, 112 um
   * - ``scan_in[11]``
     - 13.9
     - BUFx2, 107 um
   * - ``bklg_tenant[1]``
     - 12.9
     - BUFx10, 55 um
   * - ``bklg_tenant[2]``
     - 12.0
     - BUFx2, 53 um

The distances are Manhattan, from the pin to the buffer's origin.

Reset and initialization
------------------------

Each domain has its own active-low reset, and any of them can be asserted
alone. The core reset is sampled at ``clk`` by a two-flop synchronizer for both
assertion and release, so ``clk`` must run while ``rst_n`` is low. The ring and
TAP synchronizers assert their output at once and release it through two
flops on their own clock. The TAP's flops have an asynchronous reset and are
reset at once, while the ring station resets at the next rising edge of
``ring_clk``. In test mode the core and ring synchronizers are bypassed and
the tester drives those resets directly. The TAP's reset is never bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - Effect
   * - ``rst_n``
     - at least four ``clk`` cycles low with ``clk`` running
     - ``deq_ready`` and ``elig_valid`` fall at the third rising edge of
       ``clk`` after ``rst_n`` falls, and the core is reset from the fourth.
       Before that third edge after power-on the two outputs are unknown.
       Every core register and memory entry returns to its initial value,
       the configuration registers included. Ring and TAP keep running.
   * - ``ring_rst_n``
     - none specified, but ``ring_clk`` must run for the reset and the release
     - the station takes the reset at the first rising edge of ``ring_clk``
       after ``ring_rst_n`` falls, so a word in its output register still
       leaves at that edge. From then until it leaves reset it drops any
       request it holds and every word that arrives, and keeps
       ``ring_out_valid`` low. The core keeps its configuration. An access in
       flight to the core completes there and its response is discarded.
       After ``ring_rst_n`` rises, with test mode clear, the station leaves
       reset after the second rising edge of ``ring_clk``, and a request
       header present at the third edge is the first that it can take. In
       test mode it can take one at the first edge.
   * - ``trst_n``
     - none specified, but ``tck`` must run for the release
     - the TAP goes to Test-Logic-Reset and its registers to their reset
       values, with test mode and MBIST start clear and ``tdo`` and
       ``tdo_en`` low (Landing-RRB interface, TAP).

``trst_n`` must be low at power-on. Test mode and MBIST start come up
unknown, and while test mode is set the core and ring resets bypass their
synchronizers, and a set start runs March C- and stops the core. In mission
mode the top can hold ``trst_n`` low, which keeps the TAP in Test-Logic-Reset
with test mode and start clear and needs no ``tck``. A top that keeps the TAP
reachable instead must not leave SCAN_MODE or MBIST_CTRL set.

The TAP has no boundary-scan register, so the chip's boundary scan must come
from the top. The TAP can stand in a serial chain of the top's TAPs, sharing
``tck``, ``tms`` and ``trst_n``, with ``tdi`` fed from the previous device's
``tdo`` and its own ``tdo`` feeding the next. It selects IDCODE after a reset
and BYPASS for every unused code, and ``tdo_en`` marks the cycles in which
``tdo`` is valid, for a top that drives a shared output. Its instruction
register is 4 bits long (Landing-RRB interface, TAP). A chain at the top was
not simulated.

The ``ring_clk`` edges in the reset table and the ``clk`` edges below are
counted from the RTL of commit 87d1a52 by reading it. The RTL of run r23
differs from it in ``cfg``, ``elig_queue``, ``group_engine``, ``lane``,
``rebalance`` and ``rebalance_ctrl``, and was not read again for these edges.
Of them only the rise of ``deq_ready`` was seen in a run, at edge 135 in the
capture simulation of run r23. The ``clk`` edges assume ``rst_n`` rising
between two edges of ``clk`` and test mode clear.

.. list-table:: Release of the core reset
   :header-rows: 1

   * - Rising edge of ``clk`` after ``rst_n`` rises
     - Event
   * - 3
     - the core leaves reset, and the initialization starts
   * - 4 to 131
     - one entry of every macro is written in each cycle
   * - 133
     - the last memory owner reports its initialization done
   * - 134
     - STATUS bit 0 sets, and ring accesses are served from here on
   * - 135
     - ``deq_ready`` rises, and backlog events are taken from this edge
   * - 136
     - the first edge at which a dequeue can be taken

An event offered at edge 135 is not taken, since ``deq_ready`` was still low
before that edge. The eligibility queue starts the 1,168 initialization words
(Landing-RRB interface, Eligibility) a few edges after ``deq_ready`` rises and
sends one at each edge with ``elig_ready`` high, so the last leaves no earlier
than 1,168 edges after the first. Their order is not specified, and words of
dequeues taken meanwhile can come among them. Clearing MBIST start after a
March C- run starts the same initialization, once the fall of start has
crossed into ``clk``.

While the core is reset, the station answers every request addressed to it
with an error response in the request's own slot. During March C- and the
initialization after it or after a reset, every access is taken and answered
with an error response (Landing-RRB interface, Register ring). Words for
other stations are forwarded throughout. The ring master thus learns of a core
reset or a March C- run from the errors, which last until STATUS bit 0 is set
again. A STATUS read is itself answered with an error until then, so a read
that succeeds always shows bit 0 set. After a core reset the configuration
registers are back at their reset values, which a read of one that the master
had changed shows. After March C- they keep their values and only the limits
are zero, so the run is seen only through the errors during it and from
whoever drives the TAP.

Backlog events before edge 135 are dropped. The partners then do the
following:

* The scheduler takes the 1,168 words as the state of every node.
* The queue manager sends, after a core reset, a backlog event for every
  tenant whose state is not 0, and after a March C- run, one for every tenant
  whose state changed while ``deq_ready`` was held low by the run and the
  initialization.
* The ring master writes, after a core reset, every configuration register
  that it does not want at its reset value and every limit, and after a March
  C- run every limit (Landing-RRB interface, Registers).

Pins and power
--------------

The pins stand on the edges that face their partners (Floorplan and power,
Pins). Their places in the LEF of run r23 are these:

.. list-table:: Pins, LEF of run r23
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Place
   * - North, M5
     - ``deq_*``, ``bklg_*``, ``elig_*``
     - x from 88.08 to 205.39 um
   * - East, M4
     - ``ring_*``, ``ring_clk`` and ``ring_rst_n`` included
     - y from 54.86 to 67.73 um
   * - South, M5
     - ``clk``, ``rst_n``
     - x 2.98 and 6.00 um
   * - South, M5
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - x from 117.65 to 118.42 um
   * - South, M5
     - ``tck``, ``scan_en``
     - x 134.54 and 176.02 um
   * - South, M5
     - ``scan_in[i]``, ``scan_out[i]``
     - in pairs in order of ``i``, from 14.16 um (``scan_in[0]``) to
       288.53 um (``scan_out[31]``)

The bits of a bus are not in index order along an edge. On the east edge, for
example, ``ring_out_data`` runs 9 down to 3, then 31, 30, 2, 29 and so on
upward from the south, so the top takes each pin's place from the LEF. Every
signal pin, ``clk``, ``ring_clk`` and ``tck`` included, is ``USE SIGNAL``, and
a top tool that finds clock pins by their use must be told which they are.

The block routes signals and clocks on M2 to M7 only. The LEF obstructs M1 to
M9 and the six threshold-voltage layers over the whole block, from 0, 0 to
293.706, 197.100 um, so the top routes nothing across it. The LEF has no
antenna data.

VDD and VSS are pins on the block's M9 straps, which run north to south from
y 2.151 to 194.949 um, 2.0 um wide at a pitch of 6.25 um for each rail. The
LEF of run r23 has 46 VDD straps, whose left edges run from x 6.728 to
287.978 um, and 46 VSS straps, from x 3.728 to 284.978 um. The M9 obstruction
covers these pins too. The supply comes from 24 bumps of 16 um straight above
the block, on one array of six columns and four rows at a pitch of 50 um. The
rails alternate along every row and every column, with VDD at the northwest
corner, so each rail has 12 bumps (Floorplan and power, Power grid). Each bump
reaches the block from above, onto the M9 straps under it, which are the
supply pins, so a top tool that will not connect inside an obstruction must
be told to connect the supply pins from above. The power grid stage writes
the bump centres to ``build/flow/bumps.csv``, and the sign-off configuration
takes its feed points from the M9 straps under them, 108 for each rail in run
r23 (``make flow-check``).

.. list-table:: Bumps, run r23
   :header-rows: 1

   * - Rail
     - Count
     - Centres x (um)
     - Centres y (um)
   * - VDD
     - 12
     - 21.85 + 50i, i = 0 to 5
     - 31.10 + 50j, j = 0 to 3, with i + j odd
   * - VSS
     - 12
     - 21.85 + 50i, i = 0 to 5
     - 31.10 + 50j, j = 0 to 3, with i + j even

The specification limits the static drop on each rail to 3% of the supply at
1.25 times the peak power. The block's allocation is 2.4% of the supply at the
peak power itself, the limit that sign-off judges. Static drop is proportional
to current, so 2.4% at the peak is 3% at 1.25 times it. The block's share is
thus the whole of the specification's limit, and the allocation leaves nothing
for the bumps, the package and the top's own supply. The drops in the
table are smaller and leave the margins that it gives.

The peak power is 333.5 mW, from the sign-off of run r13. Sign-off takes it at
the typical corner (0.70 V) from the bench's workload, which dequeues at full
rate with a whole rebalance in flight, averaged over its traffic window of
13,288 cycles, and measures the drop on the block's grid from the feed points
down. The 0.30 W of the floorplan (Floorplan and power, Power estimate) is the
grid plan's estimate from an early two-lane layout, not a measured peak.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Case
     - Power
     - Current a rail
     - Drop on VDD
     - Drop on VSS
     - Left for the top, VDD and VSS
     - Run
   * - Functional workload, ``func`` mode, typical corner
     - 333.5 mW
     - 476 mA
     - 1.37% (9.6 mV)
     - 1.49% (10.5 mV)
     -
     - r13 sign-off
   * - The same, scaled to 1.25 times the power
     - 416.9 mW
     - 596 mA
     - 1.71%
     - 1.86%
     - 1.29% and 1.14%
     - r13, scaled
   * - March C- on all 28 macros at 1.2 GHz, at 1.25 times its power
     - 1.25 times 174 mW
     - 311 mA
     - 2.52% (1.25 times 14.1 mV)
     - 2.45% (1.25 times 13.7 mV)
     - 0.48% and 0.55%
     - r23, ``make ir-check``

The currents are the power divided by 0.70 V, and the scaled row uses the
proportion of static drop to current. The power in ``shift`` and ``capture``
was not measured. The two rows of run r13 were measured on its own layout,
whose grid had 48 bumps, and the drop of run r23 at the workload was not
measured for these notes. The floorplan gives the workload's drop on a layout
with the present grid (Floorplan and power, Static drop).

Scan test
---------

Test mode is the SCAN_MODE register of the TAP (Landing-RRB interface, TAP).
The tester takes the TAP out of reset, loads SCAN_MODE and shifts a 1 through
Update-DR. It then keeps ``trst_n`` high and the TAP out of Test-Logic-Reset,
since either clears test mode. The scan shift simulation leaves the TAP in
Run-Test/Idle with ``tms`` low and ``tck`` running. In test mode the core and
ring reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act
directly. The tester holds every reset high while shifting.

The tester shifts with ``scan_en`` high and ``clk`` and ``ring_clk`` in phase
at 100 MHz. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with a
buffer at each port. The scan insertion places a BUFx2 there, which the timing
repair can resize, replace or remove (in run r23 the clock tree stage removed
that of ``scan_in[30]``, and 23 of the other 31 are hold buffers). Within a
chain the ``clk`` flops come first, and a DLLx1 lockup latch on the clock of
the last ``clk`` flop joins them to the ``ring_clk`` flops. The SDFH scan
flops have only an inverted output, so each stage inverts, and
``scan_chains.json`` says for each chain and flop whether the bit is
inverted.

The lockup latch adds no shift cycle, so loading every chain takes as many
shift cycles as the longest chain has flops, 1,292, and the scan shift
simulation uses that count. The chain file, whose ``length`` leaves the latch
out and whose names are those of ``rrb.v``, is described in the floorplan
(Floorplan and power, Scan chains).

.. list-table:: Scan chains, routed layout of run r23
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 32
   * - Scan flops
     - 41,334, of them 41,178 on ``clk`` and 156 on ``ring_clk``
   * - Chain length
     - 1,291 to 1,292 flops
   * - Longest hop
     - 25.0 um, measured on the routed layout in the order of
       ``scan_chains.json`` (``make chains-check``)
   * - Lockup latches
     - 2, in chains 28 and 29
   * - Chains whose ``scan_out`` shows ``scan_in`` inverted
     - 10
   * - Flops not on the chains
     - 54
   * - Scan shift simulation of the routed netlist (``make scan-sim``)
     - all 32 chains, 41,334 flops read back in 2,584 shift cycles, and a
       chain file with two neighbours of chain 5 swapped fails, as it must

.. list-table:: Flops not on the chains, run r23
   :header-rows: 1

   * - Flops
     - Count
     - Clock
     - Reason
   * - ``u_tap``, with asynchronous reset
     - 48
     - ``tck`` (``tdo`` and ``tdo_en`` on its falling edge)
     - the TAP holds test mode through shift and capture, and the library
       has no scan flop with an asynchronous reset
   * - ``u_tap.u_done_sync``
     - 2
     - ``tck``
     - only ``clk`` and ``ring_clk`` flops are scanned
   * - ``u_tap_reset``
     - 2
     - ``tck``
     - asynchronous reset, and on ``tck``
   * - ``u_ring_reset``
     - 2
     - ``ring_clk``
     - asynchronous reset. In test mode its output is bypassed.

No chain ends on the first stage of a synchronizer.

Capture
~~~~~~~

A pattern is shifted in, captured by two pulses of ``clk`` one core period
apart, and shifted out while the next is shifted in. Each step below names
where it comes from: the RTL modules, the ``shift`` and ``capture``
constraints, and the scan insertion of the place stage (``flow/scan.tcl``).
``make capture-sim`` runs one pattern of it on the routed netlist (Capture
simulation below).

#. Scan entry. A low pulse on ``trst_n`` resets the TAP at once, and after
   ``trst_n`` rises the TAP leaves reset at the second rising edge of ``tck``
   (the two flops of ``u_tap_reset``). Three ``tck`` cycles with ``tms`` low
   from the rise of ``trst_n`` reach Run-Test/Idle. Instruction 0x2
   (SCAN_MODE) is loaded, and one pass through its 1-bit data register with
   ``tdi`` at 1 sets test mode at Update-DR (``tap``). A second pass with ``tdi`` at 1 reads test mode back on ``tdo``
   and leaves it set. The TAP then stays in Run-Test/Idle, with ``tck``
   stopped low or running with ``tms`` low. MBIST start keeps its reset value
   0, since MBIST_CTRL is never loaded.
#. Resets. ``rst_n``, ``ring_rst_n`` and ``trst_n`` are high from scan entry
   to exit. With test mode set, ``reset_sync`` passes ``rst_n`` and
   ``ring_rst_n`` straight to the core and ring resets, so a low ``rst_n``
   during a capture would reset the core flops at that edge. The ``shift``
   constraints hold all three high by case analysis, and the ``capture``
   constraints bound them by one period of their clock as inputs that the
   tester holds.
#. Load. ``scan_en`` is high, and ``clk`` and ``ring_clk`` run in phase at
   100 MHz (the ``shift`` constraints). Each load takes 1,292 shift cycles,
   the length of the longest chain. The lockup latches add no cycle, since each
   is open while ``clk`` is low and passes the last ``clk`` flop's bit to the
   first ``ring_clk`` flop at the same rising edge (``flow/scan.tcl``).
#. Capture. ``scan_en`` falls at least 10 ns before the launch pulse. The
   launch and capture pulses are two rising edges of ``clk`` 833 ps apart, each
   high for 416.5 ps (the ``capture`` constraints' period and default
   waveform), so the launch edge starts transitions from the loaded state and
   the capture edge takes their result at the core clock (launch on capture).
   ``ring_clk`` stays low, and ``tck`` stays stopped or keeps ``tms`` low.
   ``scan_en`` rises at least 10 ns after the capture pulse.
#. Unload. 1,292 shift cycles as in the load. The flop at position ``k`` of
   a chain of ``n`` flops shows at ``scan_out`` before unload edge
   ``n - 1 - k``, as its captured value XOR its own ``inverted`` flag XOR the
   chain's ``out_inverted`` flag in ``scan_chains.json``. The next pattern is
   shifted in at the same time.
#. Exit. ``scan_en`` is taken low, and five ``tck`` cycles with ``tms`` high (or
   ``trst_n`` low) put the TAP in Test-Logic-Reset, which clears test mode.
   The core then holds scan data, so ``rst_n`` is taken low for at least four
   ``clk`` cycles with ``clk`` running and ``ring_rst_n`` low with
   ``ring_clk`` running, as for a functional reset (Reset and
   initialization).

Sign-off does not time ``scan_en`` in any mode (Port timing). Its buffer tree
reaches 41,375 SE pins (the 41,334 scan flops and the 41 clock gates). On the
layout of run r23 the latest of them sees a change at the port 2,639 ps later
at SS, with a 5% late derate on cells and nets, the BUFx4 driver and the slow
SPEF. With ``clk`` propagated through the extracted tree the same run gives
the SE pin of ``u_debit.u_wake.p4_wait[1][2]`` the least margin: a change of
``scan_en`` at an edge of ``clk`` misses the setup time (67.3 ps) of the next
edge by 1,576.8 ps. ``scan_en`` must thus fall at least about 2.41 ns before
the launch edge at the pin. These figures come from a single OpenSTA
run, outside the project's checks. The 10 ns of the protocol, one shift
period, leaves the rest as margin. The fastest change of ``scan_en`` that the
tree allows after the capture edge was not measured, and 10 ns is taken for it
as well.

``clk`` and ``ring_clk`` never pulse in the same capture. The ``capture``
constraints make them asynchronous, with the paths between them bounded by
833 ps and no hold check, so a capture of both would need masks on every flop
that takes data from the other clock: the first stages of the request
synchronizer in ``u_cfg`` and of the acknowledge and ``core_up`` synchronizer
in ``u_ring``, and the held words behind them (``u_cfg`` address, write data
and direction, ``u_ring.rsp_word`` and ``u_ring.rsp_kind``). In a ``clk``
capture the ``ring_clk`` flops hold, so those ``clk`` flops sample a steady
value and need no mask. The 156 ``ring_clk`` flops are tested by a capture of
their own, two pulses of ``ring_clk`` 4 ns apart with ``clk`` low, which was
not simulated.

.. list-table:: Inputs during a ``clk`` capture
   :header-rows: 1

   * - Input
     - Value
     - Reason
   * - ``scan_en``
     - 0 from 10 ns before the launch pulse to 10 ns after the capture pulse
     - the flops take D, and the clock gates (SE on ``scan_en``) follow their
       functional enable
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - 1
     - test mode passes ``rst_n`` and ``ring_rst_n`` straight to the flops,
       and ``trst_n`` low clears test mode
   * - ``ring_clk``
     - 0
     - no ``ring_clk`` flop changes, and the crossings into ``clk`` see steady
       data
   * - ``tck``, ``tms``
     - ``tck`` stopped low, or running with ``tms`` 0
     - the TAP stays in Run-Test/Idle with test mode 1 and start 0
   * - ``deq_*``, ``bklg_*``, ``elig_ready``, ``ring_in_*``
     - the pattern's values, steady from before ``scan_en`` falls to after
       the capture pulse
     - they feed ``clk`` and ``ring_clk`` flops, and an undriven input is an
       unknown
   * - ``scan_in``, ``tdi``
     - any
     - no flop takes SI with ``scan_en`` low, and the TAP shifts nothing in
       Run-Test/Idle

The outputs are not compared in a capture, since the port budgets are not a
tester's strobe times. Only ``scan_out`` is compared, during the unload.

The flops and cells that are not loaded by a pattern, and whether they
make an unknown, are these:

.. list-table:: Unknown sources in a ``clk`` capture
   :header-rows: 1

   * - Source
     - In a capture
     - Mask
   * - The 28 macros' read data
     - unknown. During the load the macros' enables and addresses come from
       flops that are being shifted, so their contents and read registers
       are whatever the shift left. The register file also returns unknown
       bits when an entry is read at the edge that writes it
       (``fakeregfile_128x64`` model).
     - every flop whose D depends on a macro's read data in the launch cycle.
       In the capture simulation of run r23 these were 435 flops, all in
       ``u_debit``'s pipes (394), the lanes of ``u_rebalance`` (38) and the
       MBIST mismatch flags (3)
   * - The TAP, 48 flops, with ``u_tap_reset`` (2) and ``u_done_sync`` (2)
     - steady. Test mode is 1 and start 0, and nothing on ``clk`` reads the
       rest
     - none
   * - ``u_ring_reset``, 2 flops
     - bypassed by test mode
     - none
   * - The lockup latches in chains 28 and 29
     - open while ``clk`` is low, following the last ``clk`` flop of the
       chain. They feed only the SI of a ``ring_clk`` flop.
     - none
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - held at 1
     - none, as long as they are held
   * - Functional inputs
     - the pattern's values
     - the flops behind any input that the tester leaves undriven

Capture simulation
~~~~~~~~~~~~~~~~~~

``make capture-sim`` runs the protocol on the routed netlist in the
simulator, from unknown, with the kit's cell models and no timing, so it
shows the order of the steps and the logic, and not the timing at 833 ps,
which the ``capture`` constraints cover in sign-off. The pattern is random,
with 11 flops set to values that make a single capture pulse give other
results than two. After the unload the bench compares 166 flops with their
predicted values. 10 are ``clk`` flops whose next state is a constant or
another flop: the core reset synchronizer's ``stage[0]``, ``stage[1]`` and
``late`` (``rst_n`` is 1), ``core_rst_q`` (0) and ``u_cfg.core_up`` (1), the
MBIST start synchronizer and ``u_mbist.start_q`` (start is 0), and the
request synchronizer of ``u_cfg`` (from ``u_ring.req``). The other 156 are the
``ring_clk`` flops, which must unload what was loaded. Before the load the
bench reads SCAN_MODE back as 1 through the TAP, and at exit as 0 after
Test-Logic-Reset, and it checks that ``deq_ready`` rises after a core reset.
A second run leaves out the capture pulse and must fail, and a third sets
every macro word and read register to 0 after the load and must unload no
unknown bit.

On the routed netlist of run r23 the simulation gave:

.. list-table:: Capture simulation, run r23
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Pattern as above
     - pass, 166 of 166 predicted bits, 435 of 41,344 unloaded bits unknown
     - 4 s
   * - Capture pulse left out
     - fails, as it must, on 5 flops: ``stage[1]`` and ``late`` of the core
       reset synchronizer, ``u_mbist.u_start_sync.q``, ``u_mbist.start_q`` and
       ``u_cfg.u_req_sync.q``
     - 2 s
   * - Macros set to 0 after the load
     - pass, no unloaded bit unknown
     - 2 s

In the first run test mode was set at 540 ns, the 1,292 load cycles ended at
13,470 ns, the launch edge came at 13,485.000 ns and the capture edge at
13,485.833 ns, and after the exit ``deq_ready`` rose at the 135th rising edge
of ``clk`` after ``rst_n``, as under Reset and initialization. The third run
shows that the macros were the only unknown source of the pattern. The
unloaded bits count 1,292 for each of the 32 chains. The times are those that
``make capture-sim`` printed for each run and vary with the machine's load.

The simulation does not exercise a ``ring_clk`` capture, ``tck`` running
during a capture, a load overlapped with an unload, the timing of
``scan_en`` or of the pulses, the register file's read of an entry written
at the same edge, nor the ring reset at exit. Its masks are those of one
pattern, and no ATPG tool was run, so the fault coverage and the masks of a
whole pattern set are not known.

The Liberty models describe ``func`` only. The top times ``shift``,
``capture`` and ``mbist`` on the netlist ``rrb.v`` with ``rrb_slow.spef`` or
``rrb_fast.spef`` and the mode's constraints from ``views/``, which stand
alone. ``make handoff-sums`` prints the sha256 of the GDS, the netlist and
the SPEF, with those of the committed views, for the release notes.

Open and estimated
------------------

* The two SRAM masters, fakeram7_128x64 and fakeregfile_128x64, have a typical
  timing view only. Sign-off uses it at every corner with 10% derates, so every
  path through a macro, in the block and in its timing models, is an estimate.
* ``common.tcl`` takes the mean clock arrival from the sign-off command's own
  procedure (``at_mean_arrival``), so the mode constraints in ``constraints/``
  are read only where that command is installed.
* The sign-off drc check runs the deck on sampled windows of the die, not on
  all of it. Run r11 checked 120 of 600 windows, and the count of run r13 is
  not in its record. The router's own check found no violation. The kit has
  no LVS deck, so the lvs check traces the GDS's metal and vias to the cells'
  pins and takes the macros as their LEF pins.
* The routed netlist is proved equal to the RTL (``make equiv``) with
  ``scan_en`` held at 0 and ``scan_out`` left out, so the scan paths rest on the
  scan shift simulation. The sign-off rtl check of the synthesized netlist
  rests some compare points on random cycles rather than a proof. Run r11 had
  428 of 118,603 such points, among them the class state's ``cls_chg_valid``,
  and the count of run r13 is not in its record.
* The drop was checked at the workload's and March C-'s activity only. On
  earlier layouts the default activity of the power analysis gave drops over
  the limit (Floorplan and power, Static drop).
* Seven mutants survive within the bars, one of them undecided (Surviving
  mutants of the last whole sign-off run).
* The pending bit proof is bounded at 24 cycles from reset and reaches no final
  write. The held-rewrite window of the group engine is closed by reading, and
  a late load of the same kind in the lanes during the rebalance window was
  found by reading and is not checked.
* The bench run ``limit_race`` sweeps one phase of ``ring_clk`` against ``clk``
  with one seed, and the bench's runs take about 33 to 43 s against the 40 s
  that sign-off asks for.
* The design is more than twice its first size estimate (Landing-RRB, Targets
  and results).
