Static IR drop on VSS
=====================

Run 5's whole sign-off failed the static IR-drop limit on ``VSS``:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 2.41e-02 V
   Percentage drop  : 3.44 %

The worst node was the lane-clock leaf buffer ``clkbuf_leaf_5_rx_lclk0`` at
(10.96, 12.42) um, in the south-west corner of the lane strip. ``VDD`` read
1.14%.

Cause
-----

The drop was split by layer on run 5's layout with the same sources and
instance powers as sign-off: each group of layers in turn had its sheet or
cut resistance raised by 20% in an OpenROAD power-grid analysis of its own,
and the change of that node's drop, divided by 0.2, is the group's share
(the shares of a linear grid add up to its drop; these came to 23.2 of
24.1 mV). These were diagnostic runs outside the flow and are not part of
make.

.. list-table:: Shares of the worst node's 24.1 mV on VSS, run 5
   :header-rows: 1

   * - layers
     - share
   * - M9 straps
     - 13.7 mV (57%)
   * - M8 mesh
     - 6.2 mV (26%)
   * - M1 and M2 rails
     - 1.8 mV (8%)
   * - via stacks V1 to V7
     - 1.1 mV (5%)
   * - M3 to M7 stack pieces, V8
     - 0.4 mV (2%)

Most of the drop was lateral, on the top straps between the nearest ``VSS``
bumps and the lane strip. The assumed bump map put ``VSS`` in two rows only,
at y = 50 and 100 um, with none west of x = 45 um, while ``VDD`` had three
rows, the first at y = 25 um. The lane strip, which holds the four lane
trees and the transmit FIFO at 1 GHz, was 25 to 45 um from any ``VSS``
bump. Each bump was also fed at one point on each strap under it.

Fix
---

- The bump map is now the one that the block requires of the chip: 16 um
  bumps on a 36 um checkerboard, ``VDD`` and ``VSS`` alternating, 24 sites
  at x = 23.6 + 36i and y = 21.7 + 36j um (the integration notes, section
  Power). It has the same number of bumps per rail as before, spread evenly
  between the rails. Each bump feeds its rail's four straps under the pad at
  a point every 2 um along them (``scripts/bump_map.py``, ``make
  bump-map``).
- The M8 mesh is denser: a strap of each net every six rows (1.62 um) in
  place of ten (2.7 um), which gives the sideways path to the straps
  under the bumps 1.67 times the metal. The grid stage's checks passed,
  and sign-off's DRC passed on run 6.

Run 6 is run 5's netlist laid out again with the denser mesh (the flow of
commit ee244da). With the required map on run 5's layout, the same
diagnostic gave the M9 straps 45% of the worst ``VDD`` node's drop and the
M8 mesh 24%, which is why the mesh was made denser.

.. list-table:: Static IR drop, sign-off's ir check
   :header-rows: 1

   * - layout
     - bump map
     - VDD
     - VSS
     - worst node
   * - run 5
     - assumed rows, one point per strap
     - 1.14%
     - 3.44% (24.1 mV)
     - ``clkbuf_leaf_5_rx_lclk0`` (VSS)
   * - run 5
     - required checkerboard
     - 1.47% (10.3 mV)
     - 0.93% (6.5 mV)
     - ``clkbuf_3_0__f_rx_lclk0`` (VDD), (8.7, 16.5) um
   * - run 6
     - required checkerboard
     - 1.28% (9.0 mV)
     - 0.80% (5.6 mV)
     - ``clkbuf_leaf_14_rx_lclk0`` (VDD), (13.4, 11.1) um
   * - run 7
     - required checkerboard
     - 1.27% (8.9 mV)
     - 0.88% (6.2 mV)
     - south-west corner of the lane strip (VDD)
   * - run 6
     - 50 um checkerboard (sparser)
     - 1.85%
     - 1.57%
     -

The worst ``VSS`` node of run 6 is ``u_ingress.u_rf2.u_macro_clock10321``
at (78.5, 144.7) um, beside a register file on the north edge. The
diagnostic analysis also gave 2.63% on ``VSS`` for the assumed map fed
along the straps under each pad, so the map, not the feed points alone,
was the cause. The limit is 3% on each rail; the ``VSS`` row of the pending
list is removed.
