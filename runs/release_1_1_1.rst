Release 1.1.1
=============

Release 1.1.1 of ``ll_port`` is the 1.06 GHz hand-off with ECO 2: release
1.0's RTL with ECO 1's patch and ``eco/ll_eco2.patch``, synthesized and
laid out again at 0.9433 ns in release 1.0's outline, pins and grid
(``make eco2``, build folder ``build/eco2``), with the scripted ECO stage of
the grade (``flow/port_buffers.tcl``, which found no port to buffer here).
The faults that ECO 2 mends and their tests are in ECO 2: L1 entry,
pm_l1_ack and pointers after an asynchronous reset. Sign-off's
configuration is ``signoff/ll_port_eco1.toml``, with the locked limits of
release 1.1.

Run 15 is this release's and release 1.2.1's layouts and sign-off in one
working build, from an empty build folder, at commit d15fcd1 (the layouts,
the patch and the configurations; the records followed). It is not a
fresh clone.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/ll_port_eco1.toml --only slack,electrical,clocks,frozen``
     - the layout of d15fcd1's flow, before the bench's patch was final
     - SIGNOFF PARTIAL, the four groups PASS
   * - ``signoff run signoff/ll_port_eco1.toml --record`` (run 15)
     - d15fcd1
     - SIGNOFF PASS, 29 passed, record written (``runs/signoff.csv``)
   * - ``make eco2-reports`` on the signed-off layout
     - d15fcd1
     - every report PASS
   * - ``make eco2-link-bench``, ``make eco2-pointer-bench`` (seeds 1 to
       3), ``make eco2-before``
     - d15fcd1
     - BENCH PASS; BENCH PASS; each new test fails on release 1.1, as it
       must
   * - ``make handoff``, ``make handoff-check``, ``make lef-pins``
     - d15fcd1
     - PASS, 7 views, largest listed port-slack difference 0.97 ps; size
       and all 1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_eco1.toml --release``, same build
     - 1a6d714 (the record committed; the documents of 26fe2dc were not
       yet committed)
     - SIGNOFF PASS, 30 passed, record 18 of 18

Sign-off, run 15::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ll_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (run 15)
     - release 1.1 (run 12)
   * - setup slack, SS with 5% OCV, both modes
     - +76.0 ps (``u_check.in_data`` to ``u_check.tree_tail``)
     - +52.4 ps
   * - hold slack, SS and FF
     - +11.3 ps
     - +10.0 ps
   * - clock latency and skew at the registers (sign-off's clock check)
     - 260.9 ps, 34.4 ps; port skew 19.3 ps
     -
   * - insertion and skew, every domain (own clock report, SS and FF)
     - 307.6 / 184.6 ps, 41.0 / 24.1 ps
     - 317.5 / 188.4 ps, 62.6 / 40.9 ps
   * - Gray-bus arrival and spread
     - 133.8 ps, 18.9 ps
     - 123.2 ps, 15.8 ps
   * - idle power in L1 against full load, standard cells at TT
     - 10.1% (5.611 mW against 55.638 mW)
     - 10.3%
   * - SLVT share of cells
     - 3.3%
     - 4.2%
   * - starting utilization
     - 52.0%
     - 51.9%
   * - static IR drop, VDD and VSS
     - 1.22%, 0.78%
     - 1.15%, 0.79%
   * - mutants, all modules and control logic
     - 28 of 30, 20 of 20 (survivors 18, 19)
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.8%
     - 99.8%, 99.5%
   * - cells, synthesized and placed
     - 71,681 and 85,707
     - 71,786 in the reference netlist
   * - power at TT over the workload (memories estimated)
     - 57.12 mW
     - 57.26 mW
   * - throughput
     - 8.000 cycles per flit
     - 8.000
   * - scan shift, X-check
     - 16 of 16 chains (chain 4: 558 flip-flops); 0 unknown control
       outputs in the RTL and the routed netlist
     - the same

Sign-off's ``frozen`` check passed on ports, pins, pin order, outline and
the M8, M9 and V8 layers against release 1.0's routed DEF. Synchronizer
settling times on this layout (``make sync-settle``) are at least 753.4 ps
(``u_txfifo.u_rd_reset_sync``); the integration notes table them.

Not done in run 15: a fresh-clone ``make signoff``. Release 1.0's
configuration was not judged again; its layout is the same build's, from
unchanged RTL and flow.
