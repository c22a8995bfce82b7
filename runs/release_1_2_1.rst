Release 1.2.1
=============

Release 1.2.1 of ``ll_port`` is the speed grade ``ll_port_1200`` with ECO
2: release 1.0's RTL with ECO 1's patch, ``eco/ll_eco2.patch`` and
``grade/ll_1200.patch``, synthesized and laid out again with ``core_clk``
at 0.8333 ns in release 1.0's outline, pins and grid (``make grade``, build
folder ``build/grade``), with the scripted ECO stage
(``flow/port_buffers.tcl``). The faults that ECO 2 mends and their tests
are in ECO 2: L1 entry, pm_l1_ack and pointers after an asynchronous reset.
The grade's own patch was regenerated against ECO 2's copy, with the same
changes (its line numbers moved by the seven lines that ECO 2 adds to the
elastic buffer). Sign-off's configuration is ``signoff/ll_port_1200.toml``,
whose ``frozen`` start is now release 1.0's routed DEF, since release 1.1's
layout is no longer built; its pins and grid are the same.

It is part of run 15, in the same working build as release 1.1.1
(Release 1.1.1), at commit d15fcd1.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/ll_port_1200.toml --only slack,electrical,clocks``
     - the layout of d15fcd1's flow
     - slack and electrical PASS (the run was stopped in clocks, which the
       whole run below passed)
   * - ``signoff run signoff/ll_port_1200.toml --record`` (run 15)
     - d15fcd1
     - SIGNOFF PASS, 29 passed, record written (``runs/signoff.csv``)
   * - ``make grade-reports`` on the signed-off layout
     - d15fcd1
     - every report PASS
   * - ``make grade-link-bench``, ``make grade-pointer-bench`` (seeds 1 to
       3), ``make grade-before``
     - d15fcd1
     - BENCH PASS; BENCH PASS; each new test fails on release 1.2, as it
       must
   * - ``make grade-handoff``, ``make grade-handoff-check``, ``make
       grade-lef-pins``
     - d15fcd1
     - PASS, 7 views, largest listed port-slack difference 0.98 ps; size
       and all 1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_1200.toml --release``, same build
     - 26fe2dc
     - SIGNOFF PASS, 30 passed, record 18 of 18

Sign-off, run 15::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ll_port_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Targets
-------

Sign-off's figures at 0.8333 ns, ``core_clk`` with 25.0 ps of setup
uncertainty and crossbar budgets of 451 ps in and 416 ps out:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run 15)
     - release 1.2 (run 14)
   * - setup slack, SS with 5% OCV, both modes
     - +35.7 ps (``u_check.in_data`` to ``u_check.tree_weighted``)
     - +39.2 ps
   * - hold slack, SS and FF
     - +9.4 ps
     - +9.8 ps
   * - clock latency and skew at the registers (sign-off's clock check)
     - 260.1 ps, 37.4 ps; port skew 24.1 ps
     - 251.4 ps, 21.7 ps; port skew 13.8 ps
   * - insertion and skew, every domain (own clock report, SS and FF)
     - 320.8 / 182.8 ps, 60.5 / 31.6 ps
     - 288.2 / 171.1 ps, 40.4 / 27.9 ps
   * - Gray-bus arrival and spread
     - 186.6 ps, 77.4 ps (``u_txfifo.u_rd_gray_sync``)
     - 115.6 ps, 13.6 ps
   * - idle power in L1 against full load, standard cells at TT
     - 10.8% (6.252 mW against 58.126 mW)
     - 10.8%
   * - SLVT share of cells
     - 6.7%
     - 7.8%
   * - starting utilization
     - 52.2%
     - 52.3%
   * - static IR drop, VDD and VSS
     - 1.23%, 0.84%
     - 1.18%, 0.86%
   * - mutants, all modules and control logic
     - 28 of 30, 18 of 20 (survivors 18, 19; 91, 97)
     - the same
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - cells, synthesized and placed
     - 71,909 and 84,394
     - 72,523 and 87,072
   * - power at TT over the workload (memories estimated)
     - 59.73 mW
     - 60.07 mW
   * - throughput
     - 8.000 cycles per flit
     - 8.000

The flow's own slack after the ECO stage was +25.7 ps, 10.0 ps below
sign-off's: the layout stages read the constraints before the wires
(Layout of the speed grade ll_port_1200). Sign-off's ``frozen`` check
passed on ports, pins, pin order, outline and the M8, M9 and V8 layers
against release 1.0's routed DEF. The bench is the locked bench with ECO
2's patch; sign-off gave it ``+period_ns=0.8333`` from the first clock and
no other plusarg. The transmit FIFO's read-pointer bus now spreads 77.4 ps into
its synchronizer (bit 0 at 186.6 ps), against 13.6 ps on release 1.2 and
18.9 ps on release 1.1.1, within the 100 ps limit. ECO 2 steps that Gray
code from its own value, so each bit also feeds the reader's decode; why
bit 0 arrives last on this layout was not traced. Synchronizer settling times on this layout (``make sync-settle``) are at least 713.8 ps (``u_ebN.u_wr_reset_sync``); the integration notes table them.

Not done in run 15: a fresh-clone ``make signoff``. CI (``.ci/run`` on a
fresh clone of 26fe2dc, with an empty home) passed in 15 minutes 35
seconds, with the grade's bench and pointer bench in it.
