Run 2: narrower straps, second whole sign-off, recorded
=======================================================

Same RTL as run 1 (commit 54ec037); the M9 straps and the ring narrowed to
0.6 um (flow of commit 8d31668), port entries added to the configuration
(commit c923cc4). Built with ``make BUILD=build/run2 finish``; the whole
sign-off ran with ``-D build=build/run2 -j 8 --record`` and wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
   * - flow's routed WNS, ``core_clk`` (ps)
     - +24.9
     - +33.4
   * - sign-off setup and hold slack (ps)
     - +38.0, +1.7
     - +42.1, +8.6
   * - M7.W.2 markers
     - 6,340
     - 0
   * - M5.W.3 markers
     - 0
     - 72
   * - IR drop VDD, VSS
     - 6.2%, 12.3%
     - 7.6%, 14.6%
   * - sdc items failing
     - 8
     - 4
   * - mutants caught, all modules
     - 24 of 30
     - 25 of 30
   * - clocks, port registers on ``core_clk``
     - pass
     - 51.8 ps against 47.2 ps
   * - own clock report, slow corner
     - 327.7 ps insertion, 78.6 ps skew
     - 344.0 ps, 81.7 ps

The sign-off run ended::

  FAIL  drc          3 of 4 items passed, 1307 s
          fail rule/M5.W.3: 72 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (177.20, 109.05) ...
  FAIL  ir           0 of 2 items passed, 1392 s
          fail drop/VDD: 7.5821 % (at most 3), 53.1 mV at u_ingress.u_rf1.u_macro (53.58, 130.464)
          fail drop/VSS: 14.622 % (at most 3), 102 mV at u_route.u_table.u_macro (12.68, 91.248)
  FAIL  clocks       48 of 49 items passed, 1660 s
          fail port_skew/func/SS/core_clk: 0.051796 ns (at most 0.047165), u_tx.in_valid$_SDFF_PP0_/CLK at 0.3189, mean 0.2671; 26 of 661 port registers over
  SIGNOFF FAIL ll_port (not signed off): 23 passed; failed: mutants, ir, drc, clocks, sdc

The own reports on this layout (``make BUILD=build/run2
SIGNED=build/signoff/run2 reports``): Gray buses at most 120.3 ps with
34.3 ps spread, SLVT 3.5%, outline and starting utilization as run 1, no
unknown control output after reset in the RTL or the netlist, idle power
19.6% of full load (limit 15%), clock skew 81.7 ps at the slow corner
(limit 80), and the scan shift simulation failed 12 of 16 chains.

Diagnosis:

- M7.W.2 is gone with the narrower straps. M5.W.3 sits on one vertical M5
  wire at x = 177.2 um; the clock rule of twice the minimum width on M5 to
  M7 is the likely source and has not been traced.
- The narrower straps raised the IR drop; the grid still lacks an M8 mesh.
- The scan shift fails because synthesis ties the test enable of every
  clock gate it infers (234 of them) to a tie-low cell, so in shift the gated
  flip-flops get no clock. The scan stage now connects every clock gate's
  test enable to ``scan_en`` (run 3).
- Idle power fell from 25.5% (trial layout) to 19.6% with the inferred
  clock gates, but the free clock still reaches the ungated registers and
  the tree.

Run 3 took the same RTL through the flow with that change (the scan stage
reported 230 clock gates connected to ``scan_en``). Its routed timing at the
slow corner is +23.7 ps setup and +10.0 ps hold on ``core_clk``, and the
scan shift simulation on its netlist passes all 16 chains. No whole
sign-off has run on run 3.
