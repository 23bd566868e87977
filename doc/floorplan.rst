Floorplan and power
-------------------

``rrb`` is laid out as one rectangle of standard-cell rows, 1.5 times as wide as
it is tall. The 28 macros stand in two rows along the north edge, the ports sit
on the edges that face their partners in the NIC, and the supply enters from
VDD and VSS bumps above the block through a mesh on M8 and M9. Signals and
clocks are routed on M2 to M7 only. The layout scripts find every macro, port
and flop by its master and instance name, so the same rules place any netlist
of the design.

Each figure names its run. The outline comes from run r11 (commit 6f9e619,
``LANES`` = 2), and the layout figures from run r13 (commit e172df6), the last
whole sign-off run, or from run r14 (commit 87d1a52), which rebuilt the same
flow and whose DEF and netlist the release run r15 repeats byte for byte. The
specification planned about 11,500 um2 of standard cells for this design, and
so a core of about 220 by 147 um. The netlist of run r11 holds 25,920 um2 of
cells, and its outline is larger in proportion.

Outline
~~~~~~~

The die and the core are fixed boxes in the floorplan settings. They are the
outline of run r11, in which the core was sized so that the standard cells and
the macros of the synthesized netlist filled 62% of it at 1.5:1, before the
scan flops, the clock tree and timing repair added their area. The outline was
frozen with that netlist after RTL freeze and no longer follows it. The bump array,
the power grid and the feed points that sign-off takes from the grid therefore
keep their places while the netlist changes. The die adds 2.16 um, eight rows,
to the core on every side, and its area meets the specification's goal of at
most 58,000 um2.

.. list-table:: Frozen outline, run r11
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 0, 0 to 293.706, 197.100 um; 57,889.5 um2
   * - Core
     - 2.16, 2.16 to 291.546, 194.940 um; 289.386 x 192.780 um, 714 rows of
       5,359 sites, 1.501:1
   * - Standard-cell area of the netlist
     - 25,920 um2
   * - Macro area, 18 fakeregfile_128x64 and 10 fakeram7_128x64
     - 8,668 um2
   * - Utilization, synthesized cells and macros
     - 62.0%
   * - Utilization after placement, scan flops, taps and repair
     - 69.7%
   * - Utilization after the clock tree, routing and repair
     - 71.0%

The placement figure is that of the floorplan check on the placed layout, and
the routed one that of sign-off. In the place stage of run r11 the global
placement found the movable cells at 68.2% of the free area, against its
target density of 0.70. In run r13 the netlist filled 62.65% of the frozen
core at the floorplan and 70.40% after placement.

Macro rows
~~~~~~~~~~

The core is cut into nine columns of equal width. The north row holds one
pair of fakeregfile_128x64 macros in each column, flush with the north edge of
the core: the eight tenant banks from bank 0 in the west to bank 7 in the
east, and the group memory in the middle column. The two macros of a pair are
mirrored so that their pins, which the views place on one side edge on M4,
face each other across a channel.

The second row holds the eight fakeram7_128x64 estimators, each in the column
of its bank, and ``u_group_limits`` in the middle column with ``u_scratch``
below it. The band between the two rows, 36% of the core height, is meant for
the rebalance lanes, each between its bank pair and its estimator. The lanes
are not fenced into their columns, because an early trial that held each lane
to its column overloaded the routing and lost setup at placement. That trial
has no run record. The ring station and ``cfg`` are held by a region of
60 by 30 um at the east edge beside the ring pins, and the TAP and MBIST by one
of the same size in the middle of the south edge. Other cells may use these
regions too.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - Row and column
     - Orientation
   * - ``g_bank[b].u_bucket_lo``
     - north, column ``b`` for ``b`` < 4, else ``b + 1``, west half
     - MY, pins to the east
   * - ``g_bank[b].u_bucket_hi``
     - north, same column, east half
     - R0, pins to the west
   * - ``u_group_lo``, ``u_group_hi``
     - north, column 4
     - MY and R0
   * - ``g_bank[b].u_estimator``
     - second, column of bank ``b``, east part
     - R0, pins to the west
   * - ``u_group_limits``
     - second, column 4
     - R0
   * - ``u_scratch``
     - under ``u_group_limits``
     - R0

Each macro stands with its pins on the M4 tracks, and is moved by up to some
tens of nanometres toward its channel so that no M3 or M5 track runs between
1 and 13 nm inside its pin edge. At such offsets the router's vias on the pins
came within spacing of the macro's own supply stripes on M4, and early
routing trials, which have no run record, left spacing faults at the pin edges
of those macros. Pairs
in neighbouring columns stand 0.54 um apart at their backs, so that such a
move never brings two obstructions closer than their spacing.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

No standard cell is placed within 1.0 um of a macro's side or 1.08 um of its
top or bottom, which leaves the M4 pins room to leave their macro. The rest of
each channel holds placement rows with taps, so that the read data registers
and the hold buffers of the macro inputs sit beside the pins. A
fakeregfile_128x64 has 144 inputs, and five hold buffers of 0.073 um2 for each
take 53 um2, against the 499 to 516 um2 of a pair channel in run r14.

.. list-table:: Channels, ``6_eco.def`` of run r14
   :header-rows: 1

   * - Channel
     - Width
   * - Between the macros of a pair, north row
     - 14.84 to 15.36 um
   * - West of each macro of the second row, to the next macro or the core
       edge
     - 15.14 to 15.90 um
   * - Between the backs of neighbouring pairs
     - 0.54 to 0.56 um, no rows

Taps (TAPCELL_ASAP7_75t_R) stand every 25 um along each row, with one at each
end of every row piece, in the channels too. This keeps every cell within the
30 um of the ASAP7 rule.

Pins
~~~~

Horizontal edges carry their pins on M5 and vertical edges on M4. The table
gives the regions that the floorplan allows, and the pin placer chooses the
places within them and the order of the bits. In run r14 the 68 ring pins take
only 54.86 to 67.73 um of the east edge, and no bus is in index order (the
integration notes give the places, Landing-RRB integration notes, Pins and
power).

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - North
     - ``deq_*``, ``bklg_*``, ``elig_*``
     - centred on the group pair, over 40% of the edge
   * - East
     - ``ring_*``
     - from 8% of the edge's height (15.77 um) up to 40% of it (78.84 um) or
       2.16 um below the second macro row (67.73 um), whichever is lower
   * - South
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``
     - the middle 20% of the edge
   * - South
     - ``scan_in[i]``, ``scan_out[i]``
     - in pairs at even spacing along the edge, in order of ``i``
   * - Southwest corner
     - ``clk``, ``rst_n``
     - 3 and 6 um from the corner on the south edge

Power grid
~~~~~~~~~~

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of each rail
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps
     - 0.216 um
     - 5.4 um
   * - M5 over the macros
     - straps to the macros' M4 supply pins
     - 0.408 um
     - 1.8 um
   * - M6
     - straps
     - 0.544 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 3.6 um
   * - M8, M9
     - mesh under the bumps, and the block's supply pins on M9
     - 2.0 um
     - 6.25 um

The M8 and M9 straps have the largest width that those layers allow, with at
least the 1.0 um spacing that the deck requires between such wide wires. Their
pitch is an eighth of the bump pitch, so that every bump stands on the mesh in
the same way. The straps over the macros are three times as dense as those of
the core, since a
fakeregfile_128x64 draws about three times the current per unit area of the
logic, all of it through its M4 pins. Vias between M6 and M7 are placed at a
cut pitch of 0.34 by 0.08 um and those between M8 and M9 at 0.114 um, since
the default via arrays break the spacing rules of the ASAP7 deck on those cut
layers. Near the south edge of the fakeregfile row the grid generator leaves
out some VSS via arrays between M5 and M6 (76 on an early layout that has no
run record).

The bumps are 16 um pads on one array of 50 um pitch, six columns by four
rows, centred on the die in x. The rails alternate along every row and every
column, with VDD at the northwest corner, so each rail has 12 bumps and its
nearest bumps stand 70.7 um apart on the diagonals. The rows are counted down
from the north edge, where the macro row and the densest logic draw most
current, so that the top row holds three bumps of each rail.

.. list-table:: Bump centres, ``bumps.csv`` of the power grid stage, run r23
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 21.85, 121.85, 221.85
     - 181.10, 81.10
   * - VDD
     - 71.85, 171.85, 271.85
     - 131.10, 31.10
   * - VSS
     - 71.85, 171.85, 271.85
     - 181.10, 81.10
   * - VSS
     - 21.85, 121.85, 221.85
     - 131.10, 31.10

The power grid stage derives the offsets of the M8 and M9 straps from the
array, so that the centre of every bump lies on the middle of the 1.25 um gap
between a VDD strap and the VSS strap next to it. Each pad then covers three
straps of its own rail in each direction, with centres 1.6, 4.6 and 7.9 um from
the centre of the pad. The nine crossings of these straps are the feed points
of the bump, which the sign-off takes as the sources of its rail, 108 for each
rail. The stage stops if two bumps of a rail have a different number of feed
points.

Power estimate
~~~~~~~~~~~~~~

The power grid was sized from estimates made for commit ddbc0f5, between
runs r3 and r4, on layouts that have no run record. The figures of this
section are therefore the grid plan's estimates and not results of a recorded
run. The sign-off's measured
peak is that of run r13, 333.5 mW (Landing-RRB integration notes, Pins and
power).

The power was estimated at the typical corner on the routed layout of the
``LANES`` = 2 netlist (sha256 42ec7549, 201,663 instances), with wire
parasitics estimated from the placement and every clock at its SDC period.
The functional workload, which dequeues every cycle while a rebalance is in
flight, is represented by one switching activity on all data nets and inputs.
The macros' Liberty tables charge each clock cycle whatever the activity,
6.6 mW for each fakeregfile_128x64 and 3.4 mW for each fakeram7_128x64, which
is 0.153 W in every row below.

.. list-table:: Power at the typical corner, routed ``LANES`` = 2 layout
   :header-rows: 1

   * - Case
     - Power
   * - Default activity of the power analysis
     - 0.522 W
   * - Functional, activity 0.1
     - 0.262 W
   * - Functional, activity 0.15
     - 0.279 W
   * - Functional, activity 0.2
     - 0.296 W
   * - MBIST on all 28 macros
     - 0.167 W

For MBIST the macros are charged 3.5 mW for each fakeregfile_128x64 and 2.5 mW
for each fakeram7_128x64, 0.088 W in all, and the logic 0.079 W, its power at
an activity of 0.01 with the clock tree running, in which the MBIST
controller is not given an activity of its own. Even with the macros at their
Liberty power MBIST draws only 0.231 W. The plan therefore took the peak as
0.30 W, the functional workload at an activity of 0.2, and sized the grid for
the block's allocation of 2.4% of the supply at the peak on each rail, which
is the specification's 3% at 1.25 times the peak.

Static drop
~~~~~~~~~~~

The sign-off's ``ir`` check takes the static drop at the typical corner, at
the power of the workload over its traffic window, with the feed points as
ideal sources and the kit's sheet resistances (0.401 ohm per square on M7, M8
and M9). ``make ir-check`` takes the drop of March C- on all 28 macros at once,
with the switching activity of its first 1,000 cycles on the final netlist at
1.2 GHz, each macro charged its test power and the bumps taken as 16 um pads.
The table gives both for the layout of run r23, the workload from the whole
sign-off run r24 and MBIST from ``make ir-check``.

.. list-table:: Worst static drop, run r23
   :header-rows: 1

   * - Peak
     - Power
     - VDD
     - VSS
   * - Workload, sign-off run r24
     - 337.5 mW
     - 24.9 mV, 3.56%
     - 21.3 mV, 3.04%
   * - MBIST, ``make ir-check``
     - 174 mW
     - 14.1 mV, 2.02%
     - 13.7 mV, 1.96%

The block's allocation is 2.4% of the supply at the peak on each rail, which is
the specification's 3% at 1.25 times the peak. MBIST meets it, with 2.52% on VDD
and 2.45% on VSS at 1.25 times its power. The workload does not, with 4.45% on
VDD and 3.81% on VSS at 1.25 times its power, and both rails are listed in
``signoff/pending``.

The worst points lie in the fakeregfile row along the north edge, away from
the bumps of their rail: on VDD the clock buffer ``clock_macro_37`` at
(269.2, 193.1) um, at the end of the top row whose corner bump belongs to VSS,
and on VSS the clock buffer ``clock_macro_16`` at (120.1, 193.3) um. The bumps
of a rail stand 100 um apart along the top row. The drop is almost all
lateral, in the M8 and M9 mesh between the bumps. A drop analysis with the
sign-off's resistances and the workload's instance powers on a placed layout
with the same grid and the RTL before the mends of release 2.0 (commit
7f00bac, no run record) gave 3.3% on VDD and 3.2% on VSS with the mesh as built
and 0.5% with M8 and M9 taken as ideal. The mesh is already at the limits of
the deck, since straps wider than 2.0 um are not allowed on M8 and M9 and long
straps there need 1.0 um of spacing, and M6 and M7 allow no strap wider than
0.64 um. Further power straps can only come from the signal tracks of M6 and
M7. The arrangements tried are in run record r21.

The grid takes routing resources from M5 to M7, and M8 and M9 carry no
signals. In run r23 the first global route of the route stage left 318 tracks
of overflow, the detailed router left no violation, and the flow ended with
setup slack of +7.1 ps and hold slack of +12.3 ps.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the southwest corner. The clock tree stage places a trunk
of BUFx12f buffers on the line from the port to the centroid of the clock's
registers, one every 90 um, and hangs the registers on the last of them. In
run r14 it placed four, from (3.0, 0.0) to the centroid at (136.0, 98.3) um.
The trunk nets have a rule of double width and double spacing on M6 and M7,
and clock nets that reach no register are kept to these layers. The tree is
then built from the clock ports through the trunk and through the 41 clock
gate cells of its netlist, whose branches are balanced against the rest of the
tree. Tree and trunk use SLVT buffers, since with RVT buffers the insertion
delay at the slow corner stayed over its limit. Clock wires are estimated on
M5 before routing.

The trunk does not stay as placed. The tree builder takes the first trunk
buffer as a sink of the port net and buffers that net itself, and the later
stages move the trunk buffers. In ``6_eco.def`` of run r14 the four trunk
buffers stand within 7 um of one another near (164, 82) um, and the port net
reaches them through two BUFx12f buffers that the tree builder added, one
beside the port and one at (82.9, 39.7) um.

The SRAM clock pins are taken off the clock net before the tree is built and
each is given a buffer of its own beside the pin. The tree treats the input of
that buffer as a register pin. Afterwards each buffer is moved to the level
and size, among the leaf net above it, the net that feeds that leaf, and
six buffer sizes, that bring its macro pin nearest the mean arrival at the
registers.

.. list-table:: Clock tree of run r14, routed and extracted, derates off
   :header-rows: 1

   * - Corner
     - Insertion delay at registers, both edges
     - Skew
   * - Slow
     - 304.6 to 374.2 ps
     - 54.4 ps
   * - Fast
     - 208.4 to 265.0 ps
     - 45.9 ps

The limits are 380 ps of insertion delay and 60 ps of skew, and the
integration notes split the figures by edge (Landing-RRB integration notes,
Clocks). Hold is repaired at the slow and the fast corner with a margin of
10 ps, after the tree and again on the global routes. The hold buffers of run
r13 take 0.99% of the standard-cell area, against a limit of 7%.

Scan chains
~~~~~~~~~~~

The synthesized flops are swapped for SDFH scan flops of the same drive and
threshold after the floorplan. Only flops on ``clk`` and ``ring_clk`` are
scanned. The TAP's flops on ``tck`` are left out, and so are the flops with an
asynchronous reset, which have no scan twin in the library.

The chains are stitched once the placement is legal. The scan flops are split
into 32 blocks of equal count, in slabs along x that are cut along y, and each
block is threaded as a serpentine of bands 2.7 um wide. Of the grids 8 by 4,
4 by 8 and 16 by 2, and of the ways the bands of a block can run, the order
with the shortest longest hop is kept. Within a chain the ``clk`` flops come
first, and a DLLx1 latch on the clock of the last ``clk`` flop joins them to
the ``ring_clk`` flops. A chain whose last flop is the first stage of a
synchronizer swaps it with the nearest other flop of its clock. Each chain
takes the pair of scan ports nearest its first flop along the south edge,
with a BUFx2 at each port. The SDFH flops have only an inverted output, so
each stage inverts.

The clock tree stage resizes flops and legalizes them, which can stretch a hop
that was short at the stitch. After its legalization, the stage reverses the
shortest run of flops beside each hop over 27 um, within one clock and with no
lockup latch in it, so that the hops it touches fall under 27 um, and
reconnects every scan input of the run. Chain lengths, clock order and the
chains' first and last flops stay as stitched. Hold is repaired again where a
run was reversed. The 3 um left under the specification's 30 um are for the
small moves of the ECO stage.

The chains are handed on in ``scan_chains.json`` beside the layout. It lists,
for each chain, its name, its ports, its length and whether ``scan_out``
shows the ``scan_in`` stream inverted, and then its cells in shift order, each
with its clock, whether it is a lockup latch, and whether it holds the
``scan_in`` bit inverted. The length counts the chain's flops and leaves out
its lockup latch. The cells are named as in the routed netlist ``rrb.v`` of
the hand-off set, with a backslash before each bracket where ``rrb.v`` writes
an escaped identifier. The clock tree stage writes the file, and the later
stages keep every name. ``make chains-check`` measures the hops of the routed
layout in the file's order, with the chain rules of the floorplan check.

.. list-table:: Chains, routed layout of run r23
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 41,334
   * - Chain length
     - 1,291 to 1,292 flops
   * - Longest hop
     - 25.0 um, in chain 23 (25.0 um at placement)
   * - Runs reversed after the tree
     - none, since no hop reached 27 um
   * - Lockup latches
     - 2, in chains 28 and 29
   * - Flops left out, all on ``tck`` or with an asynchronous reset
     - 54

Pictures
~~~~~~~~

The three pictures below show the routed layout of run r13 after the ECO
stage (commit e172df6, run record "Closure of the group limit race"). They
are generated files, drawn by ``scripts/layout_pictures.py`` from that run's
DEF, with the congestion grid read by ``flow/congestion_map.tcl``, and are
made again by ``make layout-pictures`` with ``PICTURE_DIR`` set to the run's
layout folder and ``PICTURE_RUN=r13``.

.. figure:: placement.png
   :width: 100%

   Placement by unit, run r13, after the ECO stage.

Registers carry their module path in their instance names and are coloured
by it. The logic cells without a path, which synthesis and repair name by
number, take the unit that most cells on their nets have, over nets of up to
24 pins, round after round until none changes. In run r13 this took seven
rounds and left 468 cells grey, so the colours near the border of two units
are an estimate. Filler, decap and tap cells are not drawn.

.. figure:: clock_tree.png
   :width: 100%

   Clock tree of ``clk`` from the southwest port, run r13, after the ECO stage.

The tree is traced from the port through buffers, inverters and clock gates,
and the routed centre lines of its 1,341 nets (1,340 buffers and gates in 13
stages, 38,893 register pins and 46 macro pins) are drawn over a faint
placement. In run r11 the four trunk buffers stood within 3 um of one another
at the register centroid, and the 230 um from the port were carried by the
port net and two buffers that the tree builder added on it, as in run r14
(Clock trunk). The trunk of run r13 was not measured.

.. figure:: congestion.png
   :width: 100%

   Routing congestion after the route stage's last global route, run r13.

The routed database keeps no gcell usage, so the map's make target runs the
route stage again on the clock tree stage's database up to its last global
route and reads the usage and capacity of every gcell on M2 to M7. In run r13
the congestion report of that rerun is the same file as the route stage's
(513 tiles in each), so the map is the route stage's own. The share of a gcell
counts wires, blockages and the routing adjustment against its tracks, so a
gcell with every track blocked shows as exactly 100%.
