Runs 3 to 5: scan enable, power mesh, memory power views
=========================================================

Run 3 is the layout of run 2 with the scan stage tying every clock gate's
test enable to ``scan_en``. Runs 4 and 5 carry the RTL of commit 1d48fe1,
the quiet time after a core reset for review case M2 (its comment was
reworded after the synthesis, so the netlist is that of the commit), and
the power grid of commit c0bb3d5. Run 5 was built with ``make
BUILD=build/run5 finish`` from run 4's synthesis; its whole sign-off ran
with ``-D build=build/run5 -j 8 --record`` from a copy of the working tree
taken while the bench of commit 2654543 was being finished, and wrote
``runs/signoff.csv``.

Run 3
-----

The whole sign-off (not recorded) ended SIGNOFF FAIL with 24 checks
passed. The port-register skew on ``core_clk`` passed (its pending row was
stale), and the misses were those of run 2 apart from the scan shift,
which now passes 16 of 16 chains in the own report::

  OPEN  drc          3 of 4 items passed, 1376 s
          fail rule/M5.W.3: 36 of '...' at (177.20, 109.05) ...
  OPEN  ir           0 of 2 items passed, 1422 s
          fail drop/VDD: 7.537 % (at most 3), 52.8 mV at u_ingress.u_rf1.u_macro (53.58, 130.464)
          fail drop/VSS: 14.694 % (at most 3), 103 mV at u_route.u_table.u_macro (12.68, 91.248)

The M5.W.3 markers are one stack on a VSS rail beside the replay macros:
the M9 strap at x = 177.32 um covers the end of the rail, which the
grid generator had trimmed to the row's end, and the stack's M5 piece was
cut to 0.336 um, 14 times the minimum width. The clock nets' rule was not
the cause: no clock wire was drawn at its rule's width on M5 to M7.

The IR drop came from the grid having no horizontal metal above M2: the
straps not under a bump were fed only through the thin rails.

Run 4
-----

M8 straps 1.62 um wide were added every 10.8 um, in a grid of their own
(inside the core grid the generator failed to repair its channels,
PDN-0179). The generator then reported 10,003 shorts (PDN-0252): each
strap covered rails of both nets, and the stacks of the other net ran
through it. Taking those stacks out cut the rails under each strap off
the grid. Detailed routing also ended with 89,880 V8 cut-spacing markers,
20 at each crossing where a rail's stack and the strap both placed an
M8-M9 via. The run was stopped there.

Run 5
-----

Fixes: M8 straps 0.24 um wide, each centred on one rail of its own net,
a strap of each net every 2.7 um and the two nets five rows apart; per-macro
grids that run the straps on over the macros in line; bridges over the
gaps at the macros' edges; removal of the stacks that an other-net strap
crosses (over the macros' pins only) and of doubled M8-M9 vias; an
untrimmed grid; and macros moved clear of the straps. The power-grid stage
stops on any cut piece (make check-grid-bad shows the check failing).

The first IR run on run 5 read VSS 6.17% with the worst node on an ingress
register file. Its power showed 6.9 mW for each register file against the
specification's 1.0 mW: sign-off adds the specification's estimate to the
power of the kit's timing view, whose clock-pin energies and leakage are
placeholders. Sign-off now reads copies of the views without them (make
views).

.. list-table::
   :header-rows: 1

   * - item
     - run 3
     - run 5
   * - sign-off setup and hold slack (ps)
     - +37.4, +4.9
     - +33.9, +10.4
   * - M5.W.3 markers
     - 36
     - 0
   * - IR drop VDD, VSS
     - 7.5%, 14.7%
     - 1.14%, 3.44%
   * - port registers on ``core_clk``
     - pass
     - pass
   * - mutants caught, all modules
     - 25 of 30
     - 24 of 30
   * - total power in sign-off (mW)
     - 103.2
     - 62.8
   * - own clock report, slow corner
     - 319.8 ps insertion, 52.1 ps skew
     - 320.7 ps, 61.4 ps

The whole sign-off of run 5 ended::

  OPEN  ir           1 of 2 items passed, 1254 s
          fail drop/VSS: 3.4389 % (at most 3), 24.1 mV at clkbuf_leaf_5_rx_lclk0 (10.962, 12.42)
  OPEN  mutants      1 of 2 items passed, 1385 s
          fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL ll_port (not signed off): 22 passed; failed: drc, clocks; open: mutants, ir, sdc

The drc and clocks failures are the stale pending rows for M5.W.3 and the
port-register skew, both met; the rows are removed. The remaining VSS drop
sits in the south-west corner, 25 to 45 um from the nearest assumed VSS
bump row (y = 50 um), where the current climbs the M9 straps; VDD has a row
at y = 25 um. Not tried: a denser or wider M8 mesh in the lane strip, which
the rails' pitch limits, and the chip's real bump map.

The mutant survivors are 0, 4, 6, 18, 19 and 27. Mutant 27 is new with the
bench for the quiet time; the bench's probe showed a slot lost in one fill
round of test=init that every check passed, and its cause was not found.
The own reports on run 5 are in the README's table.
