Whole sign-off run after the constraint and port fixes
======================================================

Runs r7 and r8 share one placement and routing. Run r7 is the layout of commit
c382110 with the new constraints and the port buffers of placement, and was
judged by ``signoff run signoff/rrb.toml --only
slack,electrical,crossings,clocks,sdc,constrained,exceptions``. Run r8 is the
layout of commit 28a829e, whose ECO stage puts back the port buffers that a
repair had taken out, and was judged by the whole
``signoff run signoff/rrb.toml -j 3``, started at 21:01.

.. figure:: ../doc/layout.png

   The routed layout of runs r8 and r9 after the ECO stage, made by
   ``make doc/layout.png``.

Cause and fix
-------------

The slack misses of run r6 came from the constraints. The scan ports carried
input and output delays for both scan clocks, so in the functional modes a
port's delay for ring_clk met the bound between the clocks at a clk flop
(-1.49 ns at scan_in, -1.45 ns at scan_out). A chain's head and tail each
belong to one clock, so those paths are now cut in every mode, as the flow had
already done. In shift the tester holds the resets inactive, which is now stated
by case analysis, and D of every scan flop is cut, because scan enable selects
SI while the cell's checks on D are not conditioned on it. The scan shift
simulation of every chain on the final netlist is the assertion for that
exception. The crossing entry for test mode matched nothing, since every mode
holds test mode by case analysis, and was removed.

Placement now buffers every port but the clocks (174 buffers). Run r7 showed
that a later repair had taken out the buffer of ``ring_rst_n``. Holding the port
nets as do-not-touch at placement moved the whole layout and cost 31 ps of
routed slack, so that change was taken back, and the ECO stage buffers every
port whose net meets a cell other than a buffer instead (28 ports in run r8).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Router violations
   * - r6 after the ECO
     - -8.9
     - -0.09
     - +12.3
     - 0
   * - r7 and r8 routed
     - -36.0
     - -2.31
     - +8.4
     - 0
   * - r7 after the ECO
     - -16.5
     - -1.05
     - +12.0
     - 0
   * - Port nets held at placement, after the ECO (not kept)
     - -47.6
     - -2.76
     - +10.8
     - 0
   * - r8 after the ECO
     - -16.6
     - -1.05
     - +12.0
     - 0

These figures are the layout tool's own timing at the slow corner. Sign-off
timing of run r7 read -9.3 ps in func, capture and mbist at SS, on 38 of 78,619
endpoints (111 ps in all), from ``u_class.turn`` into ``node_ok`` of the class
nodes, and found no other slack miss in any mode or corner. The same cone read
-8.9 ps after the ECO of run r6; the port buffers changed the placement.

Sign-off of run r8
------------------

The whole run of run r8 reported the checks below by 23:48, when this record
was written; clocks, sdc, constrained, exceptions, mutants, faults, levels,
goals and record had not reported. Passed: lock, size, design, placement,
structure, grid, equiv, lvs, coverage, bench, rtl, crossings, macros, power,
ir, parasitics, electrical, corners, gatesim, routing, drc. Not applicable:
frozen, rebuilt, antenna. Open::

  OPEN  slack        93 of 96 items passed
        fail setup/func/SS: -0.009359 ns, u_class.turn[2]$_SDFF_PP0_/QN to
             u_class.g_node[9].node_ok[1]$_DFF_P_/D; 37 of 78623 endpoints miss, by 0.1107 ns in all
        fail setup/capture/SS: the same
        fail setup/mbist/SS: the same

The early run of CI on the same commit failed constrained: the cut scan-port
paths between the clocks and the cut D pins in shift left crossings without a
bound. Commit 219d2a3 bounds the scan-port paths by the ring period with no hold
check, and cuts only the hold check on D in shift. Synthesis and the layout came
out bit for bit the same (the same netlist, DEF and routed netlist), so run r9
judged the new constraints on the layout of r8 with
``--only slack,constrained,exceptions,sdc,clocks,electrical,crossings``.
Crossings and electrical passed, and slack gave the same three items as r8,
with no miss in shift. The early run on 48f6e20 then still failed constrained
on one item::

  FAIL  constrained  32 of 33 items passed
        fail port_hold: 84 ports are timed against a clock for setup, with hold cut
             (give an asynchronous one a set_max_delay): bklg_state[0], ... and 79 more

The hold cut on D in shift applies to every launch, so the data inputs of the
north and ring interfaces lose their hold check in shift. The cut is needed only
between ring_clk and clk; narrowing it is open and listed in the pending list.

The bench of 48f6e20 catches 26 of 30 mutants and 15 of 20 in control logic (CI
dry run of that commit). Nine mutants survive. Five of them (the MBIST address
reset value and start edge, the group limit read term, the scratch memory
enable and the group engine's op_stale) were argued from the RTL to change no
port, without a proof. The backlog sample cycle is not fixed by the
specification. The wake-up reciprocal bit, the lane's merge_allowed and the
class maximum's clear could be seen at the ports but have no check yet. The
bench cannot inject a macro fault, checks the cause of eligibility words only
for the debit words of five tenants, and exercises the queue nodes' own hit,
passed and reason logic on five tenants only.

Project checks on run r8
------------------------

Equivalence of the routed netlist with the RTL, the flow check, the floorplan
and scan check (32 chains of 1,198 to 1,199 flops, longest hop 25.4 um), the
four-state reset simulation, the hand-off views, the scan shift through all 32
chains and March C- through the TAP, with a stuck bit failing only its own
macro's flag, all passed. The target check gave an insertion delay of 288.4 to
357.4 ps and a skew of 57.0 ps at the slow corner, 193.3 to 242.6 ps and 40.0 ps
at the fast corner, the same in all four modes; hold buffers are 0.85% of the
cell area and SLVT cells 10.1% of 208,061 logic instances. The new drop check at
the MBIST peak read 0.170 W, 9.5 mV on VDD and 10.8 mV on VSS, or 1.70% and
1.93% at 1.25 times that power.
