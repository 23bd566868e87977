Landing-RRB integration notes
=============================

``rrb`` is delivered to the NIC top as a hard block of 293.706 by 197.100 um
with 28 SRAM macros, supplied from VDD and VSS bumps directly above it. Its
ports, registers and TAP are given in the interface description (Landing-RRB
interface). Figures come from run r13, the last whole sign-off run (commit
e172df6, run record "Closure of the group limit race"), unless another run is
named. Run r14 is the flow of commit 87d1a52 rebuilt from an empty build folder
on 2026-12-24. Its layout ends with the same slack as r13 after the ECO stage
(setup +9.1 ps, hold +12.2 ps), and its clock figures equal those recorded for
r13.

Views
-----

``make handoff`` writes every view into ``build/handoff``. The views that the
top reads for floorplanning and timing are also committed in ``views/`` at the
root of the repository. Layout, netlist and parasitics stay build outputs.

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
   * - Constraints of the four modes
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc`` and
       ``common.tcl``, which each of them reads
     - ``make handoff``, copied from ``constraints/``
     - yes
   * - Scan chains in shift order
     - ``scan_chains.json``
     - the place stage (``make place``), copied by ``make handoff``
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

The timing models describe the ``func`` mode only. The other modes are timed
on the netlist with its parasitics and the mode's constraints. The models
carry the block's clock tree as minimum and maximum clock tree paths of
``clk``, ``ring_clk`` and ``tck``. The model writer leaves out path exceptions
with ``-through`` or ``-to``, so a model can be tighter than the block (hand-off
log of run r14). ``scan_chains.json`` is described in the floorplan
(Floorplan and power, Scan chains).

Clocks
------

``clk`` enters at the southwest corner and drives 38,921 clock pins in run r14
(38,890 flops, 3 lockup latches and the 28 macros). The table gives the
insertion delay from the ``clk`` pin to these clock pins on the routed and
extracted layout with derates off, from ``build/flow/clock_modes.txt`` of run
r14 (``make targets-check``). The columns for either edge take the earliest
and latest arrival of the rising and the falling edge. They are the figures
that the specification limits to 380 ps of insertion delay and 60 ps of skew.

.. list-table:: Insertion delay and skew of ``clk``, run r14
   :header-rows: 1

   * - Mode
     - Corner
     - Rising edge (ps)
     - Skew, rising edge (ps)
     - Either edge (ps)
     - Skew, either edge (ps)
   * - func
     - SS
     - 304.6 to 357.6
     - 52.9
     - 304.6 to 374.2
     - 54.4
   * - shift
     - SS
     - 304.6 to 357.6
     - 52.9
     - 304.6 to 374.2
     - 54.4
   * - capture
     - SS
     - 304.6 to 357.6
     - 52.9
     - 304.6 to 374.2
     - 54.4
   * - mbist
     - SS
     - 304.6 to 357.6
     - 52.9
     - 304.6 to 374.2
     - 54.4
   * - func
     - FF
     - 208.4 to 247.0
     - 38.6
     - 208.4 to 265.0
     - 45.9
   * - shift
     - FF
     - 208.4 to 247.0
     - 38.6
     - 208.4 to 265.0
     - 45.9
   * - capture
     - FF
     - 208.4 to 247.0
     - 38.6
     - 208.4 to 265.0
     - 45.9
   * - mbist
     - FF
     - 208.4 to 247.0
     - 38.6
     - 208.4 to 265.0
     - 45.9

The records of run r13 give one range for each corner and none for each mode,
304.6 to 374.2 ps with 54.4 ps of skew at SS and 208.4 to 265.0 ps with 45.9
ps at FF, which are the either-edge figures above. Every mode has the same
figures, since the modes differ only in their periods and in the case
analysis of ``scan_en`` and test mode, which change no clock path's delay. The
top balances its own registers on ``clk`` to these figures. The insertion
delay of ``ring_clk`` and ``tck`` was not measured.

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

Port budgets count from the mean arrival of the port's clock at the block's
registers, midway between its early and late arrival, at each corner. An input
delay is the time after that edge at which the signal reaches the pin, and an
output delay is the time that the top needs after the pin before its capturing
edge. Each minimum delay is 0. Sign-off times every mode at SS, TT and FF with
25 ps of setup and 8 ps of hold uncertainty on every clock, 5% early and late
derates on cells and nets, and 10% on the macros.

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
   * - ``scan_en``, ``scan_in``
     - ``clk`` and ``ring_clk``, rising
     - in
     - 416.5 ps from ``clk``, 2 ns from ``ring_clk``
     - 5 ns from each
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

``tdo`` and ``tdo_en`` change at the falling edge of ``tck`` and are sampled by
the tester at the next rising edge, so their budget counts from the falling
edge. A chain's head and tail flop belong to one clock, so a path from a scan
port to a flop of the other clock keeps only a bound of one ``ring_clk``
period and no hold check.

Every input, the clock ports included, is driven by a BUFx4_ASAP7_75t_R, and
every output drives 10 fF. ``scan_en`` is held at 1 in ``shift`` and at 0 in
the other modes, and test mode is held at 1 in ``shift`` and ``capture`` and at
0 in ``func`` and ``mbist``. Run r13 met these budgets in every mode and
corner, with 96 of 96 slack items passed.

Reset and initialization
------------------------

Each domain has its own active-low reset, and any of them can be asserted
alone. The core reset is sampled at ``clk`` by a two-flop synchronizer for both
assertion and release, so ``clk`` must run while ``rst_n`` is low. The ring and
TAP resets act at once and are released through a two-flop synchronizer on
their own clock. In test mode the core and ring synchronizers are bypassed and
the tester drives those resets directly. The TAP's reset is never bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - Effect
   * - ``rst_n``
     - at least four ``clk`` cycles low with ``clk`` running
     - ``deq_ready`` and ``elig_valid`` fall at an edge of ``clk`` once the
       synchronizer asserts (the third rising edge after ``rst_n`` falls in
       the RTL simulation below), and the core is reset from the next edge.
       Every core register and memory entry returns to its initial value, the
       configuration registers included. Ring and TAP keep running.
   * - ``ring_rst_n``
     - none specified, but ``ring_clk`` must run for the release
     - the station drops any request it holds, and ``ring_out_valid`` is low,
       so nothing is forwarded. The core keeps its configuration. An access in
       flight to the core completes there and its response is discarded.
   * - ``trst_n``
     - none specified, but ``tck`` must run for the release
     - the TAP goes to Test-Logic-Reset and its registers to their reset
       values (Landing-RRB interface, TAP). Clearing start after a March C-
       run starts the core initialization.

After the core reset is released, the initialization writes every entry of
the 28 macros and then reports every node. In an RTL simulation of commit
87d1a52 with ``elig_ready`` high, which is not a recorded run, ``deq_ready``
rose at the 135th rising edge of ``clk`` after ``rst_n`` rose, with ``rst_n``
changed half a cycle before an edge. The first initialization word was offered
at the 139th edge and the last of the 1,168 at the 1,306th, one a cycle, each
as the interface description gives it (Landing-RRB interface, Eligibility).
Clearing start after a March C- run starts the same initialization.

The block takes dequeues and backlog events from the rise of ``deq_ready``,
while the initialization words still leave. Before that, backlog events are
dropped and every ring access gets an error response. The partners then do
the following:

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
Pins). Signal pins are on M5 on the north and south edges and on M4 on the east
and west edges, and the block routes signals and clocks on M2 to M7 only. The
LEF of run r14 obstructs M1 to M9 over the whole block, and VDD and VSS are
pins on the block's M9 straps, 2.0 um wide at a pitch of 6.0 um for each rail.

The supply comes from 16 um bumps straight above the block, each rail on a
50 um square pitch, VSS in the VDD rows and offset by half a pitch in x. The
power grid stage writes their centres to ``build/flow/bumps.csv``, and the
sign-off configuration takes its feed points from the M9 straps under them.

.. list-table:: Bumps, run r14
   :header-rows: 1

   * - Rail
     - Count
     - Centres x (um)
     - Centres y (um)
   * - VDD
     - 24
     - 9.35 + 50i, i = 0 to 5
     - 31.10 + 50j, j = 0 to 3
   * - VSS
     - 24
     - 34.35 + 50i, i = 0 to 5
     - 31.10 + 50j, j = 0 to 3

The specification limits the static drop to 3% of the supply at 1.25 times the
peak power. Static drop is proportional to current, so sign-off holds the
block to 2.4% (3% divided by 1.25) at its measured power, at the typical
corner (0.70 V), on the block's grid from the feed points down. The drop in
the bumps, the package and the top's own supply is outside this figure and
adds to it. The peak is taken as the bench's workload, which dequeues at full
rate with a whole rebalance in flight, averaged over its traffic window of
13,288 cycles.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Case
     - Power
     - Current a rail
     - Drop on VDD
     - Drop on VSS
     - Run
   * - Functional workload, ``func`` mode, typical corner
     - 333.5 mW
     - 476 mA
     - 1.37% (9.6 mV)
     - 1.49% (10.5 mV)
     - r13 sign-off
   * - The same, scaled to 1.25 times the power
     - 416.9 mW
     - 596 mA
     - 1.71%
     - 1.86%
     - r13, scaled
   * - March C- on all 28 macros at 1.2 GHz, at 1.25 times its power
     - 1.25 times 171 mW
     - 305 mA
     - 1.59%
     - 1.68%
     - r13, ``make ir-check``

The currents are the power divided by 0.70 V, and the scaled row uses the
proportion of static drop to current. The block's measured drop takes 57% (VDD)
and 62% (VSS) of its 2.4% share. The power in ``shift`` and ``capture`` was not
measured.

Scan test
---------

Test mode is the SCAN_MODE register of the TAP (Landing-RRB interface, TAP).
The tester takes the TAP out of reset, loads SCAN_MODE and shifts a 1 through
Update-DR. It then keeps ``trst_n`` high and the TAP out of Test-Logic-Reset,
since either clears test mode. In test mode the core and
ring reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act
directly. The tester holds every reset high while shifting.

The tester shifts with ``scan_en`` high and ``clk`` and ``ring_clk`` in phase at
100 MHz, and captures with ``scan_en`` low, ``clk`` at 1.2 GHz and ``ring_clk``
at 250 MHz. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with a
BUFx2 at each port. Within a chain the ``clk`` flops come first, and a DLLx1
lockup latch on the clock of the last ``clk`` flop joins them to the
``ring_clk`` flops. The SDFH scan flops have only an inverted output, so each
stage inverts, and ``scan_chains.json`` says for each chain and flop whether
the bit is inverted.

.. list-table:: Scan chains
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Chains
     - 32
     - r13
   * - Scan flops
     - 39,046, of them 38,890 on ``clk`` and 156 on ``ring_clk``
     - r13 (total), r14 (split)
   * - Chain length
     - 1,220 to 1,221 flops
     - r13
   * - Longest hop
     - 24.6 um
     - r13
   * - Lockup latches
     - 3, in chains 29, 30 and 31
     - r14
   * - Chains whose ``scan_out`` shows ``scan_in`` inverted
     - 6
     - r14
   * - Flops not on the chains
     - 54
     - r14
   * - Scan shift simulation of the final netlist
     - all 32 chains, 39,046 flops read back
     - r13 (``make scan-sim``)

The flops left out are the TAP's 52 flops on ``tck`` and the two flops of the
ring reset synchronizer. The TAP holds test mode, which must stay set through
shift and capture, and its flops reset asynchronously so that test mode is
clear before ``tck`` runs. The library has no scan twin of a flop with an
asynchronous reset, so the ring reset synchronizer stays off the chains as
well. No chain ends on the first stage of a synchronizer.

Open and estimated
------------------

* The two SRAM masters, fakeram7_128x64 and fakeregfile_128x64, have a typical
  timing view only. Sign-off uses it at every corner with 10% derates, so every
  path through a macro, in the block and in its timing models, is an estimate.
* ``common.tcl`` takes the mean clock arrival from the sign-off command's own
  procedure (``at_mean_arrival``), so the mode constraints are read only where
  that command is installed.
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
