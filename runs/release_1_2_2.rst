Release 1.2.2
=============

Release 1.2.2 of ``ll_port`` is the speed grade ``ll_port_1200`` with ECO
3: release 1.0's RTL with the patches of ECO 1, ECO 2 and ECO 3 and
``grade/ll_1200.patch``, synthesized and laid out again with ``core_clk``
at 0.8333 ns in release 1.0's outline, pins and grid (``make grade``, build
folder ``build/grade``), with the scripted ECO stage
(``flow/port_buffers.tcl``). The fault that ECO 3 mends and its tests are
in ECO 3: L1 entry with flits held for replay. Sign-off's configuration is
``signoff/ll_port_1200.toml``.

It is part of run 16, in the same working build as release 1.1.2 (Release
1.1.2). The layout is the third of the day: the first two were built from
earlier versions of the patch (the timer running on after its first expiry
in the request, and no case for a stopped timer) and were left once the
model and the bench found those faults.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/ll_port_1200.toml --only slack,electrical``
     - the layout of 731017f's RTL
     - PASS, setup +17.0 ps and hold +9.9 ps
   * - ``signoff run signoff/ll_port_1200.toml --record`` (run 16)
     - 731017f, with the bench rounds of e7ac55f not yet in the patch
     - SIGNOFF PASS, 29 passed, record written (``runs/signoff.csv``)
   * - ``make grade-reports`` on the signed-off layout
     - the layout of 731017f
     - every report PASS
   * - ``make grade-link-bench``, ``make grade-pointer-bench`` (seeds 1 to
       3)
     - the layout of 731017f
     - BENCH PASS; BENCH PASS
   * - ``make grade-handoff``, ``make grade-handoff-check``, ``make
       grade-lef-pins``
     - the layout of 731017f
     - PASS, 7 views, largest listed port-slack difference 0.96 ps; size
       and all 1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_1200.toml --release``, same build,
       with the final bench (the patch of e7ac55f)
     - 94f77c3
     - SIGNOFF PASS, 30 passed, record 18 of 18

Sign-off, run 16::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  sdc          25 of 25 items passed
    SIGNOFF PASS ll_port_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and with ``--release`` on the committed record::

    PASS  bench        20 of 20 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ll_port_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Targets
-------

Sign-off's figures at 0.8333 ns, ``core_clk`` with 25.0 ps of setup
uncertainty and crossbar budgets of 451 ps in and 416 ps out:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.2 (run 16)
     - release 1.2.1 (run 15)
   * - setup slack, SS with 5% OCV, both modes
     - +27.1 ps (``u_tx.tx_last`` to ``u_protect.weighted_sum[3]``)
     - +35.7 ps
   * - hold slack, SS and FF
     - +10.2 ps
     - +9.4 ps
   * - clock latency and skew at the registers (sign-off's clock check)
     - 250.9 ps, 37.1 ps; port skew 18.4 ps
     - 260.1 ps, 37.4 ps; port skew 24.1 ps
   * - insertion and skew, every domain (own clock report, SS and FF)
     - 300.7 / 176.7 ps, 54.5 / 32.0 ps
     - 320.8 / 182.8 ps, 60.5 / 31.6 ps
   * - Gray-bus arrival and spread
     - 145.8 ps, 35.4 ps (``u_txfifo.u_rd_gray_sync``)
     - 186.6 ps, 77.4 ps
   * - idle power in L1 against full load, standard cells at TT
     - 10.9% (6.307 mW against 57.958 mW)
     - 10.8%
   * - SLVT share of cells
     - 5.6%
     - 6.7%
   * - starting utilization
     - 52.2%
     - 52.2%
   * - static IR drop, VDD and VSS
     - 1.18%, 0.84%
     - 1.23%, 0.84%
   * - mutants, all modules and control logic
     - 28 of 30, 18 of 20 (survivors 18, 19; 91, 97)
     - the same
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - cells, synthesized and placed
     - 72,057 and 86,660
     - 71,909 and 84,394
   * - power at TT over the workload (memories estimated)
     - 59.65 mW
     - 59.73 mW
   * - throughput
     - 8.000 cycles per flit
     - 8.000

The flow's own slack after the ECO stage was +17.5 ps, 9.6 ps below
sign-off's, as on release 1.2.1 (the layout stages read the constraints
before the wires). Sign-off's ``frozen`` check passed on ports, pins, pin
order, outline and the M8, M9 and V8 layers against release 1.0's routed
DEF. The bench is the locked bench with the patches of ECO 2 and ECO 3;
sign-off gave it ``+period_ns=0.8333`` from the first clock and no other
plusarg. The lines and branches that the bench leaves uncovered are the
replay pointer's move to an Ack during a replay (``ll_tx.sv``) and one
branch of the transmit FIFO, as on release 1.2.1. The transmit FIFO's
read-pointer bus spreads 35.4 ps into its synchronizer, against 77.4 ps on
release 1.2.1. Synchronizer settling times on this layout (``make
sync-settle``) are at least 676.9 ps (``u_eb2.u_wr_reset_sync``); the
integration notes table them.

CI (``.ci/run`` on a fresh clone of 9b80b4d, with an empty home) passed
in 21 minutes 23 seconds, with the grade's bench and pointer bench in it.
Not done in run 16: a fresh-clone ``make signoff``.
