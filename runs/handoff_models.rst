Hand-off timing models
======================

On run 7, ``make handoff-check`` failed four of its seven views. The slow-
and typical-corner models of both modes read some ``ig_credit`` slacks 5.3
to 8.4 ps below flat timing of the routed block, against the check's 5 ps.
Every other port agreed within 5 ps, and the pins agreed.

Cause
-----

The credit inputs reach the credit counters through ``AO332x1_ASAP7_75t_R``
and ``OA332x1_ASAP7_75t_R`` cells, where one credit bit drives more than one
input of the same gate. The router, which writes the models, times the
inputs of a gate that carry one signal as switching together by default.
Sign-off's timer, which the check's flat timing uses too, times each input
on its own. The two therefore took other arcs through these cells: at the
slow corner the AO332 cell's ``A1`` to ``Y`` rise took 67.04 ps in the
model's timing against 61.83 ps flat, and the OA332 cell's ``B1`` to ``Y``
rise 23.18 ps against 28.49 ps.

Fix
---

The model session now times each input of a gate on its own before it reads
the constraints (the router hook ``time_gate_inputs_alone``, listed in the
tools' README). A scratch model of ``func`` at the slow corner written so
agreed with flat timing within 1.08 ps on every port. The layout, the
constraints, the arrivals and the check itself are unchanged, and its 5 ps
tolerance stands.

Run 8 rebuilt run 7's layout from an empty build folder in a new checkout
at commit 692c215, with the same stage inputs (synthesis 71,453 cells with
the memories, ``core_clk`` setup +21.1 ps and hold +13.8 ps in the flow's
route report). ``make handoff`` and ``make handoff-check`` without the hook
failed as on run 7 (``func`` slow 8.44 ps and ``shift`` fast 4.26 ps on
``ig_credit[3]`` hold, read from this run's logs). With the hook every view
passed.

.. list-table:: Largest difference between model and flat slack
   :header-rows: 1

   * - view
     - run 7, inputs switching together
     - run 8, each input alone
   * - ``func`` slow
     - 8.44 ps, ``ig_credit[3]`` hold (fail)
     - 1.08 ps, ``scan_out[3]`` setup
   * - ``func`` typical
     - 5.78 ps, ``ig_credit[3]`` hold (fail)
     - 0.44 ps, ``scan_out[2]`` setup
   * - ``func`` fast
     - 4.26 ps, ``ig_credit[3]`` hold
     - 0.54 ps, ``eg_gnt[0]`` setup
   * - ``shift`` slow
     - 8.44 ps, ``ig_credit[3]`` hold (fail)
     - 1.08 ps, ``scan_out[3]`` setup
   * - ``shift`` typical
     - 5.78 ps, ``ig_credit[3]`` hold (fail)
     - 0.44 ps, ``scan_out[2]`` setup
   * - ``shift`` fast
     - 4.26 ps, ``ig_credit[3]`` hold
     - 0.54 ps, ``ig_data[209]`` setup

.. code-block:: text

   handoff-check: pins           PASS 1184 pins
   handoff-check: func slow      PASS 2336 port slacks within 5.0 ps
   handoff-check: func typical   PASS 2336 port slacks within 5.0 ps
   handoff-check: func fast      PASS 2336 port slacks within 5.0 ps
   handoff-check: shift slow     PASS 2336 port slacks within 5.0 ps
   handoff-check: shift typical  PASS 2336 port slacks within 5.0 ps
   handoff-check: shift fast     PASS 2336 port slacks within 5.0 ps
   handoff-check: PASS, 7 views, the abstract and every timing model agree with the layout

The six resets are still reported with both figures and not judged, since a
model cannot carry their bound from pin to synchronizer without clock
latency (integration notes, section Checking the views).
