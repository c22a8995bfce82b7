Run 1: EB_DEPTH 8 with clock gating, first whole sign-off
=========================================================

RTL of commit 54ec037 (``EB_DEPTH`` 8), synthesis with clock gating of
enabled register groups, the flow of commit 9c3aaad, built with
``make BUILD=build/run1 finish`` at 4 threads. The whole sign-off ran on
its DEF and GDS with ``signoff run signoff/ll_port.toml -D build=build/run1
-j 8`` (configuration of commit c69dbf8).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS (ps)
     - hold (ps)
   * - synthesis
     - 71,621
     -
     -
     -
   * - placement
     - 79,236
     - 58.1%
     - +42.5
     - +10.0
   * - clock trees
     - 83,258
     - 59.6%
     - +42.3
     - +10.0
   * - routed
     - 85,152
     - 59.9%
     - +24.9
     - +10.1

Global routing left no edge over its real capacity (2,939 tracks over the
adjusted capacity, all with free tracks), and detailed routing ended with no
marker after 12 iterations. The sign-off run ended::

  PASS  slack        42 of 42 items passed, 650 s
  PASS  clocks       49 of 49 items passed, 1793 s
  FAIL  drc          3 of 4 items passed, 1456 s
          fail rule/M7.W.2: 6340 of 'Max. horizontal width of M7 : 640nm' at (65.32, 42.66) ...
  FAIL  ir           0 of 2 items passed, 1566 s
          fail drop/VDD: 6.1884 % (at most 3), 43.3 mV at u_ingress.u_rf1.u_macro (53.58, 130.464)
          fail drop/VSS: 12.253 % (at most 3), 85.8 mV at u_route.u_table.u_macro (12.68, 91.248)
  FAIL  mutants      1 of 2 items passed, 1693 s
  FAIL  sdc          17 of 25 items passed, 1794 s
  SIGNOFF FAIL ll_port (not signed off): 24 passed; failed: mutants, ir, drc, sdc, record

Sign-off figures: setup slack +38.0 ps, hold slack +1.7 ps, clock latency
278.8 ps and skew 50.8 ps (its own count over registers), power 103.3 mW of
which 50.9 mW macros and 10.6 mW clock.

The project's own reports on the same layout and sign-off's parasitics:
insertion 327.7 ps and skew 78.6 ps at the slow corner, 187.7 and 35.5 ps at
the fast corner (every sink, memories included); Gray buses at most
120.3 ps with at most 33.9 ps spread; SLVT 4.1%; starting utilization
51.9% on a 227.232 x 151.470 um die.

Diagnosis and fixes:

- M7.W.2: the markers sit on the M9 straps (x = 65.32, 69.32, ...). The via
  stacks from the rails to the 0.8 um straps put 0.8 um wide pads on M7.
  The straps and ring are now 0.6 um (run 2).
- IR drop: the worst points are at the route table and the ingress
  register files, far from the assumed bump pads. The grid has M9 straps
  only, with M8 in the ring, so current spreads sideways only through the
  M2 rails. An attempt at narrow M8 straps over rails of their own net
  stopped in the grid generator (PDN-0179, channels between the replay
  macros left unrepaired) and was not carried on.
- sdc: the locked limits give port budgets for the functional mode only,
  and none for ``cfg_port_id``, ``pm_*`` and the scan ports, nor drivers and
  loads. The project's configuration now gives those it may give. The
  SerDes and scan ports in the shift mode need a pin-timed entry, which only
  the locked limits may set.
- mutants: 24 of 30 caught over all modules (85% needed); the bench gets
  tests for the survivors.
- record: no ``runs/signoff.csv`` yet; run 2 records one.

Not checked in this run: the scan shift simulation, the four-state reset
check of the netlist and idle power, which need the final netlist and ran
afterwards on run 2.
