Runs
====

The RTL was frozen at commit 54ec037, the RTL of runs 1 to 3. A later RTL
change needs a reason from a report, a review or a failing test, and its
record names it. Three changes followed: the quiet time after a core reset
in the link control (commit 1d48fe1, for review case M2), the RTL of runs 4
to 6, the elastic buffer's recovery after an overflow (commit a23492c, for
the bench run ``test=slip``), the RTL of runs 7 and 8, and the owed idle
flit built only after L1 exit (commit 73b1294, for the bench run
``test=l1``), the RTL of run 9.

``signoff.csv`` holds the main figures of the last recorded whole sign-off
run of each configuration; it is written by ``signoff run ... --record``
(release 1.0: run 9; ``ll_port_eco1``, release 1.1.2: run 16;
``ll_port_1200``, release 1.2.2: run 16) and compared by sign-off's
``record`` check. Later releases change release 1.0's RTL only by the
patches in ``eco/`` and ``grade/``. ECO 2 (``eco/ll_eco2.patch``) answers
the tests of ``runs/eco2.rst``, which fail on releases 1.1 and 1.2, and
ECO 3 (``eco/ll_eco3.patch``) those of ``runs/eco3.rst``, which fail on
releases 1.1.1 and 1.2.1.

``l1_return.rst`` (written by ``make l1-return``) derives the ``core_clk``
cycles from ``xb_port_ready`` rising to ``pm_l1_ack`` rising after a core
reset in L1 from the registers on that way and the crossing delays of the
signed-off layouts (run 16, written again after run 15's); it decided the
counts of the specification (L1 after a core reset).

Each row is a run that decided something. The record named in the last
column gives the paths or report lines, the diagnosis and the fix. Timing is
the flow's own report at the slow corner with scan flip-flops, clock gates,
5% OCV and the specification's uncertainty, unless the row says sign-off.
WNS and hold are the worst slack over all clocks in ps (``core_clk`` sets
both), TNS in ps, overflow in tracks over real capacity, DRC as the router's
markers, area as standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - bench bring-up
     - 53f7353 to 2424199
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
     - ``bench_bringup.rst``
   * - first synthesis
     - 54ec037
     - synthesis
     - 71,333 (depth 8), 75,117 (depth 12)
     - -233 (estimate)
     - -14,206 (estimate)
     -
     -
     -
     - 16,088 (depth 8)
     - ``first_synthesis.rst``
   * - trial layout, depth 12
     - 53f7353
     - GDS
     - 90,888
     - +0.5
     - 0
     - +11.9
     - 0
     - 0
     -
     - ``trial_layout.rst``
   * - run1, depth 8 with clock gating
     - 54ec037
     - GDS
     - 85,152
     - +24.9
     - 0
     - +10.1
     - 0
     - 0
     - 10,872 at the floorplan
     - ``run1.rst``
   * - run2, straps at 0.6 um
     - 54ec037
     - GDS, whole sign-off
     - 71,612 synthesized
     - +42.1 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 72 (M5.W.3)
     - 13,363
     - ``run2.rst``
   * - run3, scan stage ties clock gates to scan_en
     - 54ec037
     - GDS, whole sign-off (not recorded)
     - 71,612 synthesized
     - +37.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 36 (M5.W.3)
     -
     - ``run3_5.rst``
   * - run4, M8 mesh with wide straps
     - 1d48fe1
     - GDS, stopped at detailed route
     - 71,796 synthesized
     - +30.7
     - 0
     - +13.5
     - 117 (repair)
     - 89,880 (V8 cut spacing)
     -
     - ``run3_5.rst``
   * - run5, M8 mesh over own rails
     - 1d48fe1
     - GDS, whole sign-off, recorded
     - 71,796 synthesized
     - +33.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 13,352
     - ``run3_5.rst``
   * - run6, M8 mesh every six rows, required bump map
     - 1d48fe1
     - GDS, sign-off ir, drc, slack and clocks only
     - 71,796 synthesized
     - +37.6 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     -
     - ``ir_drop.rst``, ``constraints.rst``
   * - run7, elastic-buffer fix, from a fresh clone
     - a23492c
     - GDS, whole sign-off, recorded, SIGNOFF PASS
     - 71,444 synthesized
     - +33.4 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 13,282
     - ``lane_slip.rst``, ``mutants.rst``, ``release_1_0.rst``
   * - run8, run 7's layout rebuilt in a new checkout, hand-off models fixed
     - a23492c
     - GDS, whole sign-off and --release, SIGNOFF PASS; hand-off check
       passes; superseded by run 9
     - 71,444 synthesized
     - +33.4 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 13,282
     - ``handoff_models.rst``, ``release_1_0.rst``
   * - run9, owed idle flit after L1 exit, from a fresh clone
     - 73b1294
     - GDS, whole sign-off, recorded, and --release, SIGNOFF PASS;
       hand-off check passes
     - 71,426 synthesized
     - +53.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 13,330
     - ``l1_exit_header.rst``, ``mutants.rst``, ``release_1_0.rst``
   * - ECO 1 trials on release 1.0's routed database: netlist update from
       the whole new synthesis, then from the changed cones
     - patches of eco/ from d514591 back
     - ECO stage; the whole synthesis moved 40,000 cells and lost scan,
       the cones moved 8 cells of the release, then none
     - 74 to 132 added
     - +20.0 to +78.3 (tx_clk, flow)
     - 0
     - +10.2
     - 0
     - 0
     - 
     - ``eco1_layout.rst``
   * - ECO 1 trial sign-off, working checkout
     - d514591
     - whole sign-off: 28 passed, equiv undecided (219 registers), record
       missing; equivalence passed against the reference netlist
     - 71,747 synthesized
     - +53.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 13,343
     - ``eco1_layout.rst``
   * - run10, release 1.0 rebuilt and ECO 1 on it, from a fresh clone
     - 71bba20 (patch of 8960472)
     - ``ll_port`` SIGNOFF OPEN on its pending rows; ``ll_port_eco1``
       SIGNOFF PASS, recorded; own reports, linked ports, hand-off check
       and abstract pins pass
     - 71,786 reference netlist
     - +52.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 13,339
     - ``eco1_layout.rst``, ``eco1_tests_release_1_0.rst``,
       ``release_1_1.rst``
   * - regression of release 1.1: twelve bench tests at seeds 1 to 50 on
       two bench builds, linked ports at seeds 1 to 10
     - 32ffa43 (patch of 8960472)
     - RTL simulation: 1,185 of 1,210 runs passed, three failure groups,
       each a bench fault
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1.rst``, ``regression_1_1_causes.rst``
   * - the same with the corrected bench and the overflow phase
     - 6bd1699 (patch of 8960472)
     - RTL simulation: 1,210 of 1,210 runs passed
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1_fixed.rst``
   * - run11, release 1.0 rebuilt and ECO 1 on it, from a fresh clone, on
       the corrected bench
     - 6bd1699 (patch of 8960472)
     - ``ll_port`` SIGNOFF OPEN on its pending rows; ``ll_port_eco1``
       SIGNOFF PASS, record equal to run 10's; own reports and linked
       ports pass
     - 71,786 reference netlist
     - +52.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 13,339
     - ``release_1_1.rst``
   * - release 1.1's signed-off layout timed at the speed grade's clocks
       and budgets, 20 worst endpoints of each group at both periods
     - 09aa595 (patch of 8960472)
     - timing of run 11's routed netlist and slow extraction: ``core_clk``
       misses by 9.0 ps at 0.8333 ns (15 of its 20 worst endpoints)
     - 71,786 reference netlist
     - -9.0 at 0.8333 ns, +45.7 at 0.9433 ns
     - -52.2
     -
     -
     -
     -
     - ``speed_grade_paths.rst``
   * - trial synthesis and placement of release 1.1's RTL at 0.8333 ns on
       the present floorplan
     - 09aa595 (patch of 8960472)
     - placement: every clock met, 52.1% starting utilization, 3.6% SLVT
     - 79,108 placed
     - +31.9
     - 0
     - +10.0
     -
     -
     -
     - ``speed_grade_paths.rst``
   * - first regression of release 1.1 at 0.8333 ns, the speed grade's core
       period
     - 4929b9a (patch of 8960472)
     - RTL simulation: 1,154 of 1,201 runs passed; aimed core resets and
       the linked ports' catch-up failed at 0.8333 ns, both bench faults
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1_0_8333_first.rst``, ``regression_1_1_periods_causes.rst``
   * - regression of release 1.1 at both core periods with the bench to be
       locked for the speed grade
     - 81499d8 (patch of 8960472)
     - RTL simulation: 1,210 of 1,210 runs at 0.9433 ns; 1,209 of 1,210 at
       0.8333 ns, linked ports seed 1 failing on the port (stale marker
       after an overflow, for the speed grade)
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1_0_9433.rst``, ``regression_1_1_0_8333.rst``,
       ``regression_1_1_periods_causes.rst``
   * - run12, release 1.0 rebuilt and ECO 1 on it, from a fresh clone, on
       the bench to be locked for the speed grade
     - 81499d8 (patch of 8960472)
     - ``ll_port`` SIGNOFF OPEN on its pending rows; ``ll_port_eco1``
       SIGNOFF PASS, record equal to run 10's; own reports and linked
       ports pass
     - 71,786 reference netlist
     - +52.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 13,339
     - ``release_1_1.rst``
   * - linked ports and ``test=init`` on the speed grade's RTL patch, and
       release 1.1's linked ports at 0.9433 ns
     - 24d26db with the patch of 3c20d1a
     - RTL simulation: ``test=init`` 50 of 50 at 0.8333 ns (release 1.1: 0
       of 50); the grade's linked ports 200 of 200 at 0.8333 ns; release
       1.1's linked ports 186 of 200 at 0.9433 ns (probe one word past the
       skew tolerance, open)
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_2_causes.rst``
   * - regression of the speed grade's RTL at 0.8333 ns
     - 8278bae (patch of 3c20d1a)
     - RTL simulation: 1,230 of 1,230 runs
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_2_0_8333.rst``
   * - run13, the speed grade laid out in a working build, judged by
       sign-off before its ECO stage
     - 3c20d1a, flow of 8043cfb to f1cefb1
     - GDS; ``ll_port_1200`` SIGNOFF FAIL on ``rst_rx2_n`` without a port
       buffer (mended by the ECO stage) and no record row; own reports,
       hand-off views and their checks pass after the ECO stage
     - 87,072 routed
     - +39.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 13,472
     - ``grade_layout.rst``
   * - run14, releases 1.0 and 1.1 and the speed grade rebuilt from a fresh
       clone, the grade judged first with ``--record``
     - d9ac6c7
     - ``ll_port_1200`` SIGNOFF PASS (29 passed, record written); own
       reports and linked ports pass; stopped as ECO 1's sign-off began
       (releases 1.0 and 1.1 rebuilt byte for byte, not judged again);
       then ``--release`` at 10929fd: SIGNOFF PASS, 30 passed, record 18
       of 18
     - 72,523 synthesized, 87,072 routed
     - +39.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 13,472
     - ``release_1_2.rst``
   * - run15, releases 1.1.1 and 1.2.1 (ECO 2) laid out again and signed
       off in a working build from an empty build folder
     - d15fcd1
     - ``ll_port_eco1`` SIGNOFF PASS (29 passed, record written); own
       reports, linked ports, pointer bench and hand-off views pass; then
       ``--release`` at 1a6d714: SIGNOFF PASS, 30 passed, record 18 of 18
     - 71,681 synthesized, 85,707 placed
     - +76.0 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - 0
     - 13,302
     - ``release_1_1_1.rst``, ``eco2.rst``
   * - run15, the speed grade in the same build
     - d15fcd1
     - ``ll_port_1200`` SIGNOFF PASS (29 passed, record written); own
       reports, linked ports, pointer bench and hand-off views pass; then
       ``--release`` at 26fe2dc: SIGNOFF PASS, 30 passed, record 18 of 18
     - 71,909 synthesized, 84,394 placed
     - +35.7 ps (sign-off)
     - 0
     - +9.4 ps (sign-off)
     - not read
     - 0
     - 13,331
     - ``release_1_2_1.rst``, ``eco2.rst``
   * - seed regression of releases 1.1.1 and 1.2.1 (``make regression``,
       ``make grade-regression``) in run 15's working build
     - d73b6f8
     - RTL simulation: release 1.1.1 1,208 of 1,210 at 0.9433 ns and
       1,209 of 1,210 at 0.8333 ns, release 1.2.1 1,224 of 1,230 at
       0.8333 ns; the linked ports' L1 entry fails on ECO 2's one idle
       flit for each request (1 and 6 seeds), not mended
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1_1_0_9433.rst``, ``regression_1_1_1_0_8333.rst``,
       ``regression_1_2_1_0_8333.rst``, ``regression_1_1_1_causes.rst``
   * - run16, releases 1.1.2 and 1.2.2 (ECO 3) laid out again and signed
       off in run 15's working build, after two layouts of earlier
       versions of the patch that the model and the bench found wanting
     - 731017f
     - ``ll_port_1200`` and ``ll_port_eco1`` SIGNOFF PASS (29 passed each,
       record written); own reports, linked ports, pointer bench and
       hand-off views pass; ``--release`` with the final bench: SIGNOFF
       PASS, 30 passed, record 18 of 18 (``ll_port_1200`` at 94f77c3,
       ``ll_port_eco1`` at 9b80b4d)
     - release 1.1.2: 71,626 synthesized, 86,301 placed; release 1.2.2:
       72,057 and 86,660
     - +27.0 and +27.1 (sign-off)
     - 0
     - +10.7 and +10.2 (sign-off)
     - not read
     - 0
     - 13,345 and 13,403
     - ``release_1_1_2.rst``, ``release_1_2_2.rst``, ``eco3.rst``
   * - seed regression of releases 1.1.2 and 1.2.2 (``make regression``
       with the RTL and bench of the final patch, e7ac55f, copied before it
       was committed)
     - 731017f with the bench rounds of e7ac55f
     - RTL simulation: release 1.1.2 1,210 of 1,210 at 0.9433 ns and
       1,209 of 1,210 at 0.8333 ns (release 1.1's marker after an
       overflow, which only the grade's patch mends), release 1.2.2 1,230
       of 1,230 at 0.8333 ns
     -
     -
     -
     -
     -
     -
     -
     - ``regression_1_1_2_0_9433.rst``, ``regression_1_1_2_0_8333.rst``,
       ``regression_1_2_2_0_8333.rst``
