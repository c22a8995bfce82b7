Release 1.1.2
=============

Release 1.1.2 of ``ll_port`` is the 1.06 GHz hand-off with ECO 3: release
1.0's RTL with the patches of ECO 1, ECO 2 and ECO 3
(``eco/ll_eco3.patch``), synthesized and laid out again at 0.9433 ns in
release 1.0's outline, pins and grid (``make eco2``, build folder
``build/eco2``), with the scripted ECO stage of the grade
(``flow/port_buffers.tcl``). The fault that ECO 3 mends and its tests are
in ECO 3: L1 entry with flits held for replay. Sign-off's configuration is
``signoff/ll_port_eco1.toml``, with the locked limits of release 1.1.

Run 16 is this release's and release 1.2.2's layouts and sign-off in run
15's working build (the build folder was not emptied; every stage whose
inputs changed was run again, synthesis included). It is not a fresh
clone. The layout is the third of the day, as for release 1.2.2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/ll_port_eco1.toml --only slack,electrical``
     - the layout of 731017f's RTL
     - PASS, setup +37.1 ps and hold +11.0 ps
   * - ``signoff run signoff/ll_port_eco1.toml --record`` (run 16)
     - 731017f, with the bench rounds of e7ac55f not yet in the patch
     - SIGNOFF PASS, 29 passed, record written (``runs/signoff.csv``)
   * - ``make eco2-reports`` on the signed-off layout
     - 94f77c3
     - every report PASS
   * - ``make eco2-link-bench``, ``make eco2-pointer-bench`` (seeds 1 to
       3)
     - 94f77c3
     - BENCH PASS; BENCH PASS
   * - ``make handoff``, ``make handoff-check``, ``make lef-pins``
     - the layout of 731017f
     - PASS, 7 views, largest listed port-slack difference 1.02 ps; size
       and all 1,184 pins equal to release 1.0's
   * - ``signoff run signoff/ll_port_eco1.toml --release``, same build,
       with the final bench (the patch of e7ac55f)
     - 9b80b4d
     - SIGNOFF PASS, 30 passed, record 18 of 18

Sign-off, run 16::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ll_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and with ``--release`` on the committed record::

    PASS  bench        20 of 20 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ll_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.2 (run 16)
     - release 1.1.1 (run 15)
   * - setup slack, SS with 5% OCV, both modes
     - +27.0 ps (``ig_ready`` to a clock gate's enable)
     - +76.0 ps
   * - hold slack, SS and FF
     - +10.7 ps
     - +11.3 ps
   * - clock latency and skew at the registers (sign-off's clock check)
     - 263.7 ps, 56.7 ps; port skew 43.1 ps
     - 260.9 ps, 34.4 ps; port skew 19.3 ps
   * - insertion and skew, every domain (own clock report, SS and FF)
     - 331.2 / 191.0 ps, 71.5 / 38.4 ps
     - 307.6 / 184.6 ps, 41.0 / 24.1 ps
   * - Gray-bus arrival and spread
     - 136.8 ps, 24.1 ps
     - 133.8 ps, 18.9 ps
   * - idle power in L1 against full load, standard cells at TT
     - 10.2% (5.713 mW against 55.924 mW)
     - 10.1%
   * - SLVT share of cells
     - 3.8%
     - 3.3%
   * - starting utilization
     - 52.0%
     - 52.0%
   * - static IR drop, VDD and VSS
     - 1.11%, 0.79%
     - 1.22%, 0.78%
   * - mutants, all modules and control logic
     - 28 of 30, 20 of 20 (survivors 18, 19)
     - the same
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - cells, synthesized and placed
     - 71,626 and 86,301
     - 71,681 and 85,707
   * - power at TT over the workload (memories estimated)
     - 57.41 mW
     - 57.12 mW
   * - throughput
     - 8.000 cycles per flit
     - 8.000

The setup slack fell from +76.0 ps to +27.0 ps, still met. The worst path
is now the crossbar input ``ig_ready`` into a clock gate's enable, against
its input budget of 510 ps; it was not traced further. The clock tree's
skew at SS (71.5 ps in the own report, 56.7 ps at sign-off's registers)
grew against release 1.1.1 and stays within the 80 ps limit. The flow's
own slack after the ECO stage was +21.8 ps. Sign-off's ``frozen`` check
passed on ports, pins, pin order, outline and the M8, M9 and V8 layers
against release 1.0's routed DEF. Synchronizer settling times on this
layout (``make sync-settle``) are at least 766.3 ps
(``u_eb1.u_rd_reset_sync``); the integration notes table them.

CI (``.ci/run`` on a fresh clone of 9b80b4d, with an empty home) passed
in 21 minutes 23 seconds. Not done in run 16: a fresh-clone ``make
signoff``. Release 1.0's
configuration was not judged again; its layout is the same build's, from
unchanged RTL and flow.
