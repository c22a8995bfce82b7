Longitude-LL port documents
===========================

Longitude-LL is the port-based-routing link layer of one x4 port of a
16-port CXL 3 fabric switch, hardened in ASAP7 as the flat block
``ll_port``. Start with the specification for what the port does, and use
the interface document to verify it from its ports.

.. list-table::
   :header-rows: 1

   * - document
     - what you find there
   * - Longitude-LL port specification
     - flits, checks, link protocol, credits, pipelines, clocks and resets
   * - Longitude-LL port interface
     - every port and configuration register, budgets, and the outcome
       where requests meet
   * - Longitude-LL port units
     - the signals between the units
   * - Longitude-LL port floorplan and clocking
     - outline, placement, pins, clock trees, power grid, scan chains
   * - Longitude-LL port sizes and margins
     - the main sizes and margins, derived, and the size estimate
   * - Longitude-LL port design review
     - the faults found in the plan, their fixes and the tests that cover
       them
   * - Longitude-LL port integration notes
     - what the chip team receives and must provide

