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
     - 10.4% (5.794 mW against 55.812 mW)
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

Sign-off report
---------------

The release run's verdicts, as printed (``make signoff SIGNOFF_FLAGS=--release``, commit c6ca83b):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  bench        20 of 20 items passed, 100 s
   PASS  crossings    10 of 10 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 526 s
   PASS  parasitics   3 of 3 items passed, 561 s
   PASS  electrical   13 of 13 items passed, 561 s
   PASS  slack        42 of 42 items passed, 565 s
   PASS  corners      11 of 11 items passed, 565 s
   PASS  power        8 of 8 items passed, 799 s
   PASS  routing      6 of 6 items passed, 1379 s
   PASS  exceptions   3 of 3 items passed, 1651 s
   PASS  constrained  19 of 19 items passed, 1651 s
   PASS  clocks       40 of 40 items passed, 1651 s
   PASS  sdc          25 of 25 items passed, 1654 s
   PASS  macros       15 of 15 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  gatesim      24 of 24 items passed, 1817 s
   PASS  mutants      2 of 2 items passed, 1918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
