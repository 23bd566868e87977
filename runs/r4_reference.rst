Reference layout at two lanes
=============================

Run r4 took commit 1c7ba8a at LANES = 2 from synthesis through routing and the
GDS merge, with the power grid settings of the IR-drop change (M8 and M9 straps
at their 2.0 um maximum, M7 at a 3.6 um pitch, macro straps on M5). It is the
run behind the README's figures and picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized instances, registers
     - 178,041, 37,248
   * - Cell area after routing, utilization
     - 38,659 um2 with the macros, 71%
   * - Scan
     - 37,166 flops on 32 chains of 1,161 to 1,162, 2 lockup latches, longest
       hop 27.3 um
   * - Setup WNS, slow corner, ideal clocks at placement
     - -223 ps (the core reset's fan-out into ``u_cfg.rsp_data``, before its
       buffer tree)
   * - Setup WNS after the clock tree and repair
     - -39.3 ps
   * - Setup WNS and TNS after routing, extracted
     - -24.1 ps, -1.24 ns
   * - Hold WNS after routing
     - +5.1 ps
   * - Hold buffers
     - 160 um2, 0.54% of cell area
   * - clk insertion delay and skew, slow corner
     - 271 to 331 ps, 44 to 47 ps
   * - clk insertion delay and skew, fast corner
     - 185 to 237 ps, 36 to 42 ps
   * - Router violations
     - 0

The worst routed endpoints are the class nodes' change flags::

    u_class.cls_chg_valid[10]/D   required 1084.39   arrival 1108.52   -24.13 (VIOLATED)
    u_class.cls_chg_valid[13]/D   required 1084.45   arrival 1108.55   -24.09 (VIOLATED)

What was not run on this layout: the whole sign-off command (so no extracted
timing in the four modes, no crossings, power, IR, DRC or LVS judgement), the
scan shift simulation and the MBIST simulation on the final netlist. The
clock figures are for the functional mode only. The timing is the layout
tool's own, on its extracted parasitics, in one session with both corners
loaded.
