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
     - how the chip team places, connects, times, powers and tests the
       block
   * - Longitude-LL port Gray-bus report
     - arrival and spread of every Gray pointer bit at its first
       synchronizer, generated from a run
   * - Longitude-LL port idle-power report
     - standard-cell power in L1 against full load, by clock domain and
       by unit, generated from a run

