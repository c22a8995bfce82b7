Release 1.1
===========

Release 1.1 of ``ll_port`` is ECO 1 on the routed database of release 1.0,
built as run 10 from an empty build folder in a fresh clone at commit
71bba20 (release 1.0's RTL with the patch ``eco/ll_eco1.patch`` of commit
8960472, and the bench of commit 71bba20). ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0, whose DEF came out byte for
byte that of run 9, ran the ECO stage on it, and judged both.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/ll_port.toml`` (in ``make signoff``)
     - 71bba20
     - SIGNOFF OPEN, 21 passed; open only on the pending rows of release
       1.0 (bench, coverage, mutants, gate-level, power, drop, throughput,
       record)
   * - ``signoff run signoff/ll_port_eco1.toml --record`` (in ``make
       signoff``)
     - 71bba20
     - SIGNOFF PASS, 29 passed, record written
   * - own reports on the ECO layout, and the linked ports
     - 71bba20
     - every report PASS; linked ports BENCH PASS
   * - ``make handoff``, ``make handoff-check``, ``make lef-pins``
     - 71bba20
     - PASS, 7 views; size and all 1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_eco1.toml --release``
     - b5d09a7 (the record committed)
     - SIGNOFF PASS, 30 passed, record within 2% (18 of 18)
   * - run 12: ``make signoff SIGNOFF_FLAGS=--record``, fresh clone, the
       bench to be locked for the speed grade
     - 81499d8
     - ``ll_port`` SIGNOFF OPEN on its pending rows; ``ll_port_eco1``
       SIGNOFF PASS, 29 passed, record equal to run 10's
   * - ``signoff run signoff/ll_port_eco1.toml --release`` after run 12
     - 81499d8
     - SIGNOFF PASS (30 passed, record within 2%, 18 of 18)

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - run 10
   * - cells added
     - 120
     - 102
   * - cells removed
     - 15
     - 12
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 240
     - 204

Sign-off's ``frozen`` check kept ports, pins, pin order, outline,
placement (12 removed gates and 4 new flip-flops excepted) and the clock
trees, and the M8, M9 and V8 layers unchanged.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 9)
     - release 1.1 (run 10)
   * - setup and hold slack, worst over modes and corners
     - +53.2 ps, +10.0 ps
     - +52.4 ps, +10.0 ps
   * - throughput, workload
     - 8.000
     - 8.000
   * - power at TT over the workload (memories estimated)
     - 58.18 mW
     - 57.26 mW
   * - static IR drop, VDD and VSS
     - 1.16%, 0.79%
     - 1.15%, 0.79%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 99.75%
     - 99.6%, 99.3%
   * - cells, synthesized or reference netlist
     - 71,426
     - 71,786
   * - clock report, slow and fast
     - insertion 317.5 and 188.4 ps, skew 62.6 and 40.9 ps
     - the same
   * - Gray-bus report
     - arrival 114.4 ps, spread 14.5 ps
     - arrival 123.2 ps, spread 15.8 ps
   * - idle-power report
     - 10.3% (5.733 against 55.774 mW)
     - 10.3% (5.739 against 55.746 mW)
   * - Vt report, SLVT share
     - 4.2%
     - 4.2%
   * - outline report
     - 51.9%, 3:2
     - unchanged, die and core equal to the floorplan's
   * - four-state simulation
     - 0 unknown control outputs
     - 0, RTL and routed netlist
   * - scan shift simulation
     - 16 of 16 chains
     - 16 of 16 chains (chain 4 now 558 flip-flops)
   * - hand-off check
     - 7 views pass, largest difference 0.99 ps
     - 7 views pass, every port within 5 ps

Regression and the corrected bench
----------------------------------

Sign-off runs each bench test at seed 1 only. ``make regression`` ran the
twelve tests at seeds 1 to 50 on two bench builds and the linked ports at
seeds 1 to 10 on release 1.1's RTL (commit 32ffa43): 1,185 of 1,210 runs
passed. The 25 failures fell into three groups, and each was traced to a
bench model that left the specification, never to the port (Causes of the
regression failures of release 1.1): the Nak phase of ``test=replay``
spoiled port flits in a window that could hold only copies, which the
partner never took; the replay-timer check timed seq 0 from the partner's
first Ack of 0 instead of its grant (``test=skew`` seed 6, the miss left
open at run 10); and flits behind a SKP set queued before a slip were
judged against the steady latency window. The linked ports gained an
overflow phase that judges the realignment after an elastic-buffer
overflow at the ports. With the corrected bench (commit 6bd1699), 1,210 of
1,210 runs passed (Regression of release 1.1 with the corrected bench).

Release 1.1's RTL and layout are unchanged. Run 11, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at
commit 6bd1699 (the corrected bench), rebuilt release 1.0 and ECO 1 and
gave ``ll_port`` SIGNOFF OPEN (21 passed, open only on its pending rows,
where the corrected lane monitor still fails release 1.0's transmitter in
every test) and ``ll_port_eco1`` SIGNOFF PASS (29 passed). It wrote
``signoff.csv`` byte for byte as run 10 had, and every figure of the table
above is the same, except sign-off's coverage, 99.8% of lines and 99.5% of
branches. Every own report passed on the ECO layout, and the linked ports
passed with the overflow phase. The release run at b5d09a7 was not
repeated on the corrected bench. From run 11:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 3797 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ll_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   [ 22280.946 ns] overflow in port A: probe received at once, 2.2 ns inside the bound
   BENCH PASS

The bench at both core periods
------------------------------

Before the testbench is locked for the speed grade ``ll_port_1200``, it was
made right at both core periods (Causes of the regression failures of
release 1.1 at both core periods). The aimed core resets now work from the
clock edges seen at the pins, the linked ports' catch-up takes short SKP
runs, the specification bounds the transmit path and the replay-timer
check uses that bound, the quiet time and the replay timeout are stated as
times with a count for each core period, ``test=init`` has the quiet-limit
case, and the linked ports hold lanes within and beyond the skew
tolerance. With that bench (commit 81499d8) the regression passed 1,210 of
1,210 runs at 0.9433 ns and 1,209 of 1,210 at 0.8333 ns, where linked ports
seed 1 fails on the port, a finding for the speed grade.

Release 1.1's RTL and layout are unchanged. Run 12, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at
commit 81499d8, gave ``ll_port`` SIGNOFF OPEN (21 passed, open only on its
pending rows) and ``ll_port_eco1`` SIGNOFF PASS (29 passed). It wrote
``signoff.csv`` byte for byte as runs 10 and 11 had, mutants stayed at 28 of
30 and 20 of 20 and coverage at 99.8% of lines and 99.5% of branches. Every
own report passed on the ECO layout, and the linked ports passed with the
new cases. ``signoff run signoff/ll_port_eco1.toml --release`` in the same clone at
commit 81499d8 ended SIGNOFF PASS (30 passed, record within 2%, 18 of 18). From run 12:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 1342 s
   PASS  coverage     3 of 3 items passed, 1418 s
   PASS  gatesim      24 of 24 items passed, 3472 s
   PASS  mutants      2 of 2 items passed, 3964 s
   SIGNOFF PASS ll_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   [ 39907.450 ns] overflow in port A: squeezed probe received at once, 2.1 ns inside the bound
   BENCH PASS

Open
----

- Mutants 18 and 19 survive (``mutants.rst``).
- Two findings for the speed grade: the quiet time and replay timeout of
  1,024 cycles fail the quiet-limit case at 0.8333 ns, and an elastic
  buffer keeps a marker stored before an overflow (linked ports seed 1 at
  0.8333 ns).
- A kept backlog after an overflow, an overflow reported 10 or fewer cycles
  late and a buffer one entry smaller are not seen at the ports; a replay
  held behind another flit can hide an early timer.
- The hand-off check does not judge the resets' bound from pin to
  synchronizer.

Sign-off report
---------------

The verdicts of the recorded run, as printed (commit 71bba20):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 120 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  structure    7 of 7 items passed, 168 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  bench        20 of 20 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  frozen       10 of 10 items passed, 614 s
   PASS  coverage     3 of 3 items passed, 641 s
   PASS  crossings    10 of 10 items passed, 822 s
   PASS  lvs          7 of 7 items passed, 899 s
   PASS  parasitics   3 of 3 items passed, 1070 s
   PASS  electrical   13 of 13 items passed, 1070 s
   PASS  slack        42 of 42 items passed, 1082 s
   PASS  corners      11 of 11 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  macros       15 of 15 items passed, 1935 s
   PASS  power        8 of 8 items passed, 2435 s
   PASS  routing      6 of 6 items passed, 2608 s
   PASS  gatesim      24 of 24 items passed, 2618 s
   PASS  drc          3 of 3 items passed, 2904 s
   PASS  exceptions   3 of 3 items passed, 3019 s
   PASS  constrained  19 of 19 items passed, 3020 s
   PASS  clocks       40 of 40 items passed, 3020 s
   PASS  sdc          25 of 25 items passed, 3022 s
   PASS  mutants      2 of 2 items passed, 3032 s
   PASS  ir           2 of 2 items passed, 3369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ll_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
