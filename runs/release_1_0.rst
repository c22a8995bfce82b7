Release 1.0
===========

Release 1.0 of ``ll_port`` is the routed layout of run 9. Its stages were
built from an empty build folder in a fresh clone at commit 73b1294 (its
RTL, and the bench of commit 30251a0); later commits changed only
documents, pictures and records, so no stage was rebuilt (the stage
fingerprints hash the inputs' content). Two whole sign-off runs judged it,
and the hand-off views were built and checked in the same clone.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 9417d91 (221ffc4, pictures and documents, landed during the run)
     - SIGNOFF PASS, 28 passed, record written
   * - ``signoff run signoff/ll_port.toml --release``
     - 972c51a
     - SIGNOFF PASS, 29 passed, record within 2%

The record of the first run is ``runs/signoff.csv``.

An earlier release run judged run 8, run 7's layout rebuilt from an empty
build folder at commit 692c215 (``make signoff`` and ``make signoff
SIGNOFF_FLAGS=--release`` at commit 5f47fbb, both SIGNOFF PASS with 29
passed), after the hand-off models were mended (``handoff_models.rst``).
The bench then gained the checks of the control-logic survivors and of
payloads received in L1, and the latter failed on that RTL
(``l1_exit_header.rst``), so the layout was built again with the fix as
run 9.

Figures
-------

Sign-off's figures are from the recorded run; the clock, Gray-bus,
idle-power, Vt, outline, four-state and scan shift figures are from the
project's own reports, which ``make signoff`` ran after it on the same
layout, each passing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst over modes and corners
     - +53.2 ps, +10.0 ps
   * - power at TT over the workload (memories estimated)
     - 58.18 mW
   * - static IR drop at the required bump map
     - 1.16% on VDD, 0.79% on VSS
   * - mutants, all modules and control logic
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 99.75%
   * - synthesized cells, die
     - 71,426, 227.232 x 151.470 um (34,419 um2)
   * - clock report, slow and fast
     - insertion 317.5 and 188.4 ps, skew 62.6 and 40.9 ps
   * - Gray-bus report
     - arrival 114.4 ps, spread 14.5 ps
   * - idle-power report
     - 10.3% (5.733 mW against 55.774 mW)
   * - Vt report
     - SLVT 4.2%
   * - outline report
     - starting utilization 51.9%, 3:2, long edges north and south
   * - four-state simulation
     - 0 unknown control outputs, RTL and routed netlist
   * - scan shift simulation
     - 16 of 16 chains
   * - hand-off check
     - pins pass (1,184); every model within 5 ps of flat timing on all
       2,336 port results of each view, largest difference 0.99 ps

Hand-off views
--------------

``make handoff`` built the views in the same clone, and ``make
handoff-check`` ended ``PASS, 7 views, the abstract and every timing model
agree with the layout``. The views are not committed.

Open
----

- SKP ordered sets one flit apart have no realignment bound, and the
  port's transmitter sends them when it idles (``lane_slip.rst``).
- Mutants 18 and 19 survive (``mutants.rst``).
- An idle flit started in the two cycles before the port requests
  electrical idle may leave after L1 exit with old counts, found by
  reading the RTL (``l1_exit_header.rst``).
- The hand-off check does not judge the six resets' bound from pin to
  synchronizer, which a model cannot carry (integration notes, Checking
  the views).

Sign-off report
---------------

The release run's verdicts, as printed (``signoff run signoff/ll_port.toml --release``, commit 972c51a):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  bench        20 of 20 items passed, 188 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  crossings    10 of 10 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 590 s
   PASS  lvs          7 of 7 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  parasitics   3 of 3 items passed, 1200 s
   PASS  electrical   13 of 13 items passed, 1200 s
   PASS  slack        42 of 42 items passed, 1207 s
   PASS  corners      11 of 11 items passed, 1208 s
   PASS  power        8 of 8 items passed, 2778 s
   PASS  macros       15 of 15 items passed, 2804 s
   PASS  exceptions   3 of 3 items passed, 3210 s
   PASS  clocks       40 of 40 items passed, 3211 s
   PASS  constrained  19 of 19 items passed, 3211 s
   PASS  sdc          25 of 25 items passed, 3213 s
   PASS  gatesim      24 of 24 items passed, 3287 s
   PASS  routing      6 of 6 items passed, 3331 s
   PASS  drc          3 of 3 items passed, 3408 s
   PASS  ir           2 of 2 items passed, 3500 s
   PASS  mutants      2 of 2 items passed, 3526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ll_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After ECO 1's tests
-------------------

The bench gained ECO 1's tests at commit 0b293a8
(``eco1_tests_release_1_0.rst``).
Release 1.0's RTL fails them: every run stops at the lane monitor, so its
configuration now stays open on the bench, gate-level, coverage, mutant,
power, drop, throughput and record items that need those runs, each listed
in ``signoff/pending`` with the fault and ECO 1 as its fix. Its layout is
unchanged: run 10 rebuilt it from an empty build folder and its DEF is
byte for byte run 9's. Release 1.1 (``release_1_1.rst``) replaces it as the
hand-off.
