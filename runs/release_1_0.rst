Release 1.0
===========

Release 1.0 of ``ll_port`` is the routed layout of run 7. Its stages were
built from an empty build folder in a fresh clone at commit cc7391d (RTL of
commit a23492c); later commits changed only the bench, documents and
records, so no stage was rebuilt (the stage fingerprints hash the inputs'
content). Three whole sign-off runs judged that layout:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 78e6d19 (bench of e32d081)
     - SIGNOFF PASS, 28 passed, mutants 26 of 30
   * - ``signoff run signoff/ll_port.toml --record``
     - df9f500 (final bench, 661ed4b)
     - SIGNOFF PASS, 28 passed, mutants 28 of 30, control 16 of 20
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - c6ca83b
     - SIGNOFF PASS, 29 passed, record within 2%

The record of the second run is ``runs/signoff.csv``. The first run's
record was replaced because the final bench changed the workload's activity
(power 60.8 to 58.3 mW), which sign-off's record check holds to 2%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst over modes and corners
     - +33.4 ps, +10.6 ps
   * - power at TT over the workload (memories estimated)
     - 58.3 mW
   * - static IR drop at the required bump map
     - 1.27% on VDD, 0.88% on VSS
   * - mutants, all modules and control logic
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.8%, 99.75%
   * - synthesized cells, die
     - 71,444, 227.232 x 151.470 um (34,419 um2)
   * - clock report, slow and fast
     - insertion 310.4 and 178.4 ps, skew 63.6 and 30.7 ps
   * - Gray-bus report
     - arrival 127.7 ps, spread 23.6 ps
   * - idle-power report
     - 10.4% (5.794 mW against 55.778 mW)
   * - Vt report
     - SLVT 3.4%
   * - outline report
     - starting utilization 51.9%, 3:2, long edges north and south
   * - four-state simulation
     - 0 unknown control outputs, RTL and routed netlist
   * - scan shift simulation
     - 16 of 16 chains
   * - hand-off check
     - pins pass (1,184); timing models fail on the listed ``ig_credit``
       results, 5.3 to 8.4 ps against 5 ps

Hand-off views
--------------

``make handoff`` built the views in the same clone (1 min 55 s at 4
threads), and ``make handoff-check`` ended ``FAIL, 4 of 7 views with 8
results: 8 listed (ig_credit arc ...), 0 unlisted``. The views are not
committed.

Open
----

- The hand-off check's ``ig_credit`` results (listed in the pending list).
- SKP ordered sets one flit apart have no realignment bound, and the
  port's transmitter sends them when it idles (``lane_slip.rst``).
- Mutants 18 and 19 survive (``mutants.rst``).
