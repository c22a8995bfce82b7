Release 1.2
===========

Release 1.2 of ``ll_port`` is the speed grade ``ll_port_1200``: release
1.1's function, with the patch ``grade/ll_1200.patch`` after ECO 1's, laid
out again from synthesis with ``core_clk`` at 0.8333 ns in release 1.1's
outline, pins and grid (Layout of the speed grade ll_port_1200). It was
built as run 14 from an empty build folder in a fresh clone at commit
d9ac6c7 (the bench of commit 81499d8, locked). ``make signoff SIGNOFF_FLAGS=--record RELEASE_SIGNOFF_FLAGS=--record``
rebuilt release 1.0, ECO 1 and the grade, and judged the grade first.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - run 13: ``signoff run signoff/ll_port_1200.toml`` on the working
       build, before the ECO stage
     - 1b932f0's configuration on the layout of f1cefb1's flow
     - SIGNOFF FAIL, 28 passed; failed electrical (``rst_rx2_n`` without a
       port buffer, mended by the ECO stage) and record (no row yet)
   * - run 14: ``signoff run signoff/ll_port_1200.toml --record`` (in
       ``make signoff``)
     - d9ac6c7
     - SIGNOFF PASS, 29 passed, record written
   * - run 14: the grade's own reports and linked ports (in ``make
       signoff``)
     - d9ac6c7
     - every report PASS; linked ports BENCH PASS
   * - run 14: ``ll_port_eco1`` and ``ll_port`` (in ``make signoff``)
     - d9ac6c7
     - not judged in it: the run was stopped as ECO 1's sign-off began, so
       that the release run fitted in the session
   * - ``signoff run signoff/ll_port_eco1.toml --record``, alone, in run
       14's clone and build after the release run
     - 141cc91
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` rewritten byte for
       byte
   * - ``make grade-handoff``, ``make grade-handoff-check``, ``make
       grade-lef-pins`` (working build)
     - f1cefb1
     - PASS, 7 views, largest port-slack difference 0.85 ps; size and all
       1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_1200.toml --release``, in run 14's
       clone and build
     - 10929fd (the record committed)
     - SIGNOFF PASS, 30 passed, record 18 of 18

Layouts rebuilt byte for byte
-----------------------------

The flow changed for the grade (a level's settings and pin source from
variables, the floorplan's pin plan in a procedure, the GDS without time
stamps). Run 14 rebuilt from an empty build folder, and its files were
compared by SHA-256 with run 12's build (release 1.0 and ECO 1) and with
run 13's working build (the grade):

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - release 1.0: synthesized netlist, routed DEF, routed netlist
     - run 12
     - identical
   * - ECO 1: synthesized netlist, netlist update, routed DEF
     - run 12
     - identical
   * - release 1.0's GDS
     - run 12
     - differs: run 12's GDS carried the merge's time stamps, which the
       merge no longer writes
   * - the grade: synthesized netlist, routed DEF, DEF after the ECO stage
     - run 13
     - identical

Targets
-------

Sign-off's figures of run 14 at 0.8333 ns, ``core_clk`` with 25.0 ps of
setup uncertainty and crossbar budgets of 451 ps in and 416 ps out:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - release 1.1 (run 12)
   * - setup slack, SS with 5% OCV, both modes
     - +39.2 ps (``ig_ready`` to ``u_ingress.u_rf1``)
     - +52.4 ps at 0.9433 ns
   * - hold slack, SS and FF
     - +9.8 ps
     - +10.0 ps
   * - clock latency and skew at the registers (sign-off's clock check)
     - 251.4 ps, 21.7 ps; port skew 13.8 ps
     -
   * - insertion and skew, every domain (own clock report, SS and FF)
     - 288.2 / 171.1 ps, 40.4 / 27.9 ps
     - 317.5 / 188.4 ps, 62.6 / 40.9 ps
   * - Gray-bus arrival and spread
     - 115.6 ps, 13.6 ps
     - 123.2 ps, 15.8 ps
   * - idle power in L1 against full load, standard cells at TT
     - 10.8% (6.322 mW against 58.379 mW)
     - 10.3%
   * - SLVT share of cells
     - 7.8%
     - 4.2%
   * - starting utilization
     - 52.3% in release 1.1's outline
     - 51.9%
   * - static IR drop, VDD and VSS
     - 1.18%, 0.86%
     - 1.15%, 0.79%
   * - mutants, all modules and control logic
     - 28 of 30, 18 of 20 (survivors 18, 19; 91, 97)
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - cells, synthesized and routed
     - 72,523 and 87,072
     - 71,786 in the reference netlist
   * - power at TT over the workload (memories estimated)
     - 60.07 mW
     - 57.26 mW
   * - throughput
     - 8.000 cycles per flit
     - 8.000

Sign-off's ``frozen`` check passed on ports, pins, pin order, outline and
the M8, M9 and V8 layers against release 1.1's routed DEF, and the outline
report found the die and core of the final layout equal to the floorplan's.
The bench is the locked bench of release 1.1; sign-off gave it
``+period_ns=0.8333`` from the first clock and no other plusarg.

Hand-off
--------

The views of the grade's routed block (``make grade-handoff``: GDS, LEF,
DEF, netlists, SPEF for three corners, a Liberty model and an SDC for each
mode and corner) were written from run 13's database after the ECO stage,
which run 14 rebuilt byte for byte. ``make grade-handoff-check`` passed on
all seven views: the abstract holds all 1,184 pins of the layout, and every
port slack through each model is within 5 ps of flat timing of the routed
block. ``make grade-lef-pins`` passed: the abstract's size and all 1,184
pins, layers and shapes included, equal release 1.0's.
