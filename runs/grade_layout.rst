Layout of the speed grade ll_port_1200
======================================

The speed grade is release 1.1's function (the locked RTL with ECO 1's patch
and ``grade/ll_1200.patch``) laid out again from synthesis with
``core_clk`` at 0.8333 ns, in release 1.1's outline, pins and grid. This
record follows the layout from synthesis to the routed database and the
ECO stage on it, and says what closed each class of path that the routed
release missed at this period (Worst paths at the speed grade's period).

How it was made
---------------

``make grade`` runs the flow of the releases in ``build/grade`` with the
grade's constraints (``constraints/ll_port_1200``), its layout settings
(``flow/ll_port_1200.tcl``, which changes none of the common ones) and
release 1.1's routed DEF as the source of every pin shape. Each stage saves
its database. The layout below (run 13) was built in a working build folder
at commits 3c20d1a (RTL patch) and 24d26db to 8043cfb (flow), at four
threads; the ECO stage ran at commit f1cefb1. Run 14 rebuilds it from a
fresh clone (runs table).

.. list-table:: The grade's layout by stage (run 13, the flow's own report at SS)
   :header-rows: 1

   * - stage
     - cells
     - ``core_clk`` setup
     - hold
     - SLVT share
     - note
   * - synthesis at 0.8333 ns
     - 72,532
     -
     -
     -
     - 10,985.3 um2 of cells and 5,337.0 um2 of memories in the core of
       31,221.5 um2: 52.3% starting utilization (release 1.1: 51.9%)
   * - placement
     - 79,531
     - +36.1 ps (ideal clocks)
     - +10.0 ps
     - 6.0%
     - 4.3% of the period, inside the 5% that the job allowed
   * - clock trees
     - 
     - +1.9 ps
     - +10.0 ps
     -
     - ``core_clk`` sinks from 268.4 to 312.2 ps, spread 43.8 ps
   * - global and detailed routing, repair
     - 87,071
     - +27.6 ps
     - +13.2 ps
     - 7.8%
     - no gcell edge over its real capacity (1,058 edges over the
       adjusted one, all with free tracks), 0 router violations; 60.7%
       utilization
   * - ECO stage
     - 87,072
     - +27.6 ps
     - +13.2 ps
     - 7.8%
     - one buffer at ``rst_rx2_n`` (below)

The placer kept the data flow of the architecture without fences: the
registers of the egress arbiter lie 7 um from the north edge (mean
y = 144.3 of 151.5 um), and those of the flit check, with the CRC and FEC
cones, lie between deskew (y = 34.8 um) and the ingress buffer
(y = 111.5 um) at y = 59.2 um (register positions in the routed DEF).

Constraints
-----------

``constraints/ll_port_1200/func.sdc`` and ``shift.sdc`` are the release's
with the core period (833.3 ps), its setup uncertainty (25.0 ps) and the
crossbar budgets (451 ps in, 416 ps out) set by name at the top. Each
exception of the release was carried over after checking that its reason
does not rest on the core period:

- the resets' 500 ps bound from pin to synchronizer, with no hold check:
  release is resynchronized in every domain, whatever its period;
- 500 ps into every synchronizer's first stage, with no hold check: it
  keeps each Gray bus inside one capture cycle, and 500 ps is below the
  shortest capture period, now ``core_clk``'s 833.3 ps;
- one reader period on an elastic buffer's word, now 833.3 ps: the word is
  read only after its write pointer has passed both reader stages, two
  reader cycles after it reached the first, so the bound follows the
  reader's clock, which is the core clock;
- one ``tx_clk`` period (1000 ps) on a transmit FIFO word, for the same
  reason with the transmit clock as reader, unchanged.

The project's own budgets in the configuration (``cfg_*``, ``pm_*``, and
the crossbar ports in shift) are scaled as the crossbar's, to 451 and
416 ps. The idle-power ratio was measured once, on the final layout (10.8%
against 10.3% for release 1.1): the grade has one threshold assignment,
made by repair during placement, the clock trees and routing, and no
separate threshold step.

Sign-off of that layout
-----------------------

``signoff run signoff/ll_port_1200.toml`` on the routed database before the
ECO stage (run 13) passed 28 items and failed two:

::

    FAIL  electrical   12 of 13 items passed, 1326 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_rx2_n
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ll_port_1200: run once with --record, and commit it
    figures: ... synth_cells=72523 ... cell_area_um2=13472 ... power_mw=60.074 period_ns=0.8333
             setup_slack_ns=0.039164 hold_slack_ns=0.009786 ...

Placement had buffered ``rst_rx2_n`` (a repair buffer after the port's own),
and the timing repair after the clock trees removed that buffer, so the port
met the two flip-flops of its reset synchronizer directly. The grade's ECO
stage (``flow/ll_port_1200_eco.tcl`` through ``flow/eco.tcl``) puts a buffer
back at every input port whose net reaches a cell other than a buffer; on
this layout that is ``rst_rx2_n`` alone. It takes the fill out, locks every
other cell, places the buffer, routes the two changed nets and fills again:
no router violation, and the flow's slack unchanged. A first attempt locked
the cells before taking the fill out, and the fill, locked too, left no row
for the buffer (DPL-0036). The record row comes from the recorded run of a
fresh clone (run 14).

Mutants 91 and 97 of the control logic survive on the grade's RTL, where
they were caught on release 1.1 (runs/mutants.rst).

The 20 worst ``core_clk`` paths
-------------------------------

At 0.8333 ns the routed release 1.1 missed by 9.0 ps, 18 of its 20 worst
endpoints on logic depth in the CRC remainder (``u_protect``) and the FEC
correction terms (``u_check``), 2 on the ``ig_ready`` cone. On the grade's
routed layout (run 13, sign-off's netlist and slow extraction, own timing
with the wires read first) the 20 worst are:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints of the 20
     - slack
     - what closed it
   * - CRC remainder and weighted sum, from the transmitter's beat to
       ``u_protect``
     - 9
     - +56.9 to +73.9 ps
     - synthesis at 0.8333 ns and repair with SLVT cells on the cone (7.8%
       SLVT in all); no RTL change
   * - FEC correction terms in ``u_check``
     - 0 (the worst lies beyond +74 ps)
     - 
     - the same; the check sits between deskew and the ingress buffer
   * - ``ig_ready`` to the ingress register files and a clock gate
     - 5
     - +39.1 to +67.9 ps
     - the port budget of 451 ps and the memories' setup; the ingress
       buffer's registers sit under the north edge
   * - ingress credit to the register files
     - 4
     - +56.6 to +72.7 ps
     - placement beside the register files
   * - ``eg_data`` to the transmitter, grant count to the outstanding count
     - 2
     - +56.5 and +61.5 ps
     - sizing in repair

Sign-off read +39.2 ps of setup slack on this layout (the ``ig_ready`` path
to ``u_ingress.u_rf1``), +9.8 ps of hold, and every clock met in both
modes.

Timing correlation
------------------

The project's own timing read 6.7 ps less slack than sign-off on release
1.1's worst path at 0.9433 ns. The clock paths agreed; the launch reference
of the input budget differed. Port budgets count from the register whose
clock arrives nearest the mean, and the constraints' helper picks it from the
clock arrivals when the constraints are read. ``flow/grade_paths.tcl`` read
them before the wires, so it took ``u_check.correction_term[27]`` (295.6 ps)
where sign-off, which reads the wires first, took
``u_ingress.ig_data[192]`` (288.9 ps). With the wires read first (commit
8043cfb) the same script reads +53.2 ps on release 1.1 against sign-off's
+52.4 ps, and +39.1 ps on the grade against sign-off's +39.2 ps.

The layout stages read the constraints when they load a database, before
any wires, and repair against that reference; their reports do the same.
The flow therefore closes to a reference chosen without wires, which on the
grade read +27.6 ps where sign-off reads +39.2 ps (11.6 ps pessimistic).
Sign-off's figure is the one that counts; the flow's margin was kept, since
changing the stages' reading order would change releases 1.0 and 1.1.
