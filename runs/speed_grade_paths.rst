Worst paths at the speed grade's period
=======================================

The speed grade ``ll_port_1200`` lays out release 1.1's function again with
``core_clk`` at 0.8333 ns, a setup uncertainty of 25.0 ps and crossbar budgets
of 451 ps in and 416 ps out (architecture, Speed grade ll_port_1200). This
record times release 1.1's signed-off layout with those clocks and budgets,
and places release 1.1's RTL once at that period, to show where the speed
grade must find its time. It is a measurement for planning. The speed
grade's configuration and flow come with its own job.

How it was made
---------------

``make grade-record`` at commit 09aa595 ran three steps:

* ``scripts/grade_sdc.py`` derives the functional constraints at 0.8333 ns
  from the release's: the core period, its setup uncertainty, the two
  crossbar budgets and the elastic buffers' one-reader-period bound change,
  and nothing else. It stops if any of those lines is not found exactly once,
  which it does on the shift-mode constraints.
* ``flow/grade_paths.tcl`` times the netlist and slow-corner extraction of
  release 1.1's sign-off run (build/signoff/ll_port_eco1, run 11's layout,
  byte for byte run 10's) at SS with on-chip variation and propagated
  clocks, at 0.9433 ns with the release's constraints and at 0.8333 ns with
  the derived ones. It reports the 20 worst endpoints of each path group.
* ``make grade-trial`` synthesizes release 1.1's RTL (rtl/ with ECO 1's
  patch) with the derived constraints and takes it through scan and
  placement on the present floorplan, in build/grade_trial.

At 0.9433 ns this timing reads 45.7 ps on the worst path (``ig_ready`` to
``clockgate$_134``), where sign-off reads 52.4 ps on the same path. The clock
paths agree to the picosecond and the data arrival differs by 6.8 ps. The
cause was not traced, so the listing below is 6.7 ps pessimistic against
sign-off there. It was traced later (Layout of the speed grade,
Timing correlation): the port budgets take their reference register from
the clock arrivals when the constraints are read, and this timing read them
before the wires, so that the reference fell on a register 6.7 ps later.
``flow/grade_paths.tcl`` now reads the wires first; the listing below was
made before that change.

Each path is classed by the first of these rules that it meets: a port at
either end (port budget), a memory in the path (macro access), more than
30 ps of launch clock after capture clock net of reconvergence pessimism
(clock skew), a single wire over 30 ps or wires over a quarter of the data
path (wire or placement), and otherwise logic depth.

What the listing shows
----------------------

At 0.8333 ns only ``core_clk`` misses: 15 of its 20 worst endpoints are
negative, the worst by 9.0 ps. The lane clocks, ``tx_clk``, the crossings'
bounds and the reset recovery paths keep their release 1.1 slack, since
their clocks and bounds do not change. The architecture's estimate of
55 ps to find assumed that the release's worst path was an internal one,
but at 0.9433 ns the 20 worst ``core_clk`` endpoints are all ``ig_ready``
port paths, which lose only 47.7 ps when the period and the input budget
shrink together. The internal paths, 98 ps clear at 0.9433 ns, lose the
whole 106.7 ps.

.. list-table:: What each class of path needs
   :header-rows: 1

   * - class
     - paths at 0.8333 ns
     - what it would need
   * - logic depth
     - 18 of the 20 worst ``core_clk`` endpoints: the CRC remainder of the
       transmit protection (``u_protect.remainder``, ``wr_data``), the FEC
       correction terms of the flit check (``u_check.correction_term``,
       ``tree_tail``) and one Ack-to-timer path (``u_link.partner_ack`` to
       ``u_tx.timer``), 10 to 18 stages, 735 to 770 ps of cells and at most
       30 ps of wire
     - Threshold assignment on these cones. The worst path spends 316 ps
       in two RVT full adders (``FAx1``) and most of the rest in RVT XOR
       gates, and SLVT is at 3.6 to 4.2% of cells against a ceiling of 35%.
       Sizing during repair covers the rest. No RTL change is indicated.
   * - port budget
     - 2: ``ig_ready`` to the ingress clock gates (-2.0 and -0.5 ps), 231 ps
       of cells after the 451 ps budget
     - Threshold and sizing on the ``ig_ready`` cone, or the gates placed
       nearer the ``ig_ready`` pin on the north edge.
   * - wire or placement, macro access, clock skew
     - none among the 20 worst of any group
     - Nothing yet. The trial below is placed, not routed, so wire and skew
       are judged again at the speed grade's first global route.

Trial placement
---------------

The trial's synthesis grew cell area by 54.6 um2 (0.5%) over release 1.0's
synthesis, well inside the 290 um2 that design review S2 allows, and its
starting utilization is 52.1% in the frozen outline (the limit is 52% +/- 1
point). Placed and repaired at the slow corner with ideal clocks, every
clock group meets at 0.8333 ns, ``core_clk`` by 31.9 ps against 49.7 ps for
release 1.0 at 0.9433 ns at the same stage. Timing assignment at placement
raised SLVT only to 3.6% of cells. The clock trees and routing have not been
run. Release 1.0 placed at 49.7 ps and was signed off at 52.4 ps after the
tree, routing and repair, so this figure shows room, not closure.

.. begin generated

The part of this record from here to its end marker is generated by ``make grade-record`` (scripts/grade_paths.py) from build/grade_paths and build/grade_trial, and committed as written.

Core period 0.9433 ns (build/grade_paths/paths_0_9433.rpt)
----------------------------------------------------------

asynchronous, 10 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  =========  ================  =========  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start      end               check      cause
==  ========  ======  ========  ========  =======  =========  ================  =========  ===========
1   364.9     4       128       11        0        rst_rx3_n  u_rst_rx3.reset   max delay  port budget
2   365.0     4       128       11        0        rst_rx3_n  u_rst_rx3.stage1  max delay  port budget
3   392.8     3       108       6         0        rst_tx_n   u_rst_tx.reset    max delay  port budget
4   394.9     3       108       4         0        rst_tx_n   u_rst_tx.stage1   max delay  port budget
5   414.8     3       85        5         0        rst_rx2_n  u_rst_rx2.reset   max delay  port budget
6   415.0     3       85        5         0        rst_rx2_n  u_rst_rx2.stage1  max delay  port budget
7   415.8     3       80        7         0        rst_rx1_n  u_rst_rx1.reset   max delay  port budget
8   415.8     3       80        6         0        rst_rx1_n  u_rst_rx1.stage1  max delay  port budget
9   429.2     2       66        2         0        rst_rx0_n  u_rst_rx0.reset   max delay  port budget
10  429.3     2       66        1         0        rst_rx0_n  u_rst_rx0.stage1  max delay  port budget
==  ========  ======  ========  ========  =======  =========  ================  =========  ===========

core_clk, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ========  ========================  ============  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start     end                       check         cause
==  ========  ======  ========  ========  =======  ========  ========================  ============  ===========
1   45.7      11      231       5         0        ig_ready  clockgate$_134            clock gating  port budget
2   47.2      11      235       6         0        ig_ready  clockgate$_136            clock gating  port budget
3   52.1      10      225       5         0        ig_ready  clockgate$_135            clock gating  port budget
4   52.6      10      226       6         0        ig_ready  clockgate$_133            clock gating  port budget
5   58.2      8       244       15        0        ig_ready  u_ingress.u_rf3.u_macro   setup         port budget
6   67.3      12      259       6         0        ig_ready  u_ingress.queue_head[4]   setup         port budget
7   67.7      12      259       6         0        ig_ready  u_ingress.queue_head[5]   setup         port budget
8   68.1      12      259       6         0        ig_ready  u_ingress.queue_head[7]   setup         port budget
9   68.2      12      258       6         0        ig_ready  u_ingress.queue_head[6]   setup         port budget
10  72.8      8       244       18        0        ig_ready  u_ingress.u_rf0.u_macro   setup         port budget
11  77.7      12      260       6         0        ig_ready  u_ingress.queue_head[14]  setup         port budget
12  77.9      12      260       6         0        ig_ready  u_ingress.queue_head[15]  setup         port budget
13  78.4      12      260       6         0        ig_ready  u_ingress.queue_head[13]  setup         port budget
14  78.5      12      260       6         0        ig_ready  u_ingress.queue_head[12]  setup         port budget
15  78.8      11      253       6         0        ig_ready  u_ingress.queue_head[8]   setup         port budget
16  79.3      11      254       6         0        ig_ready  u_ingress.queue_head[2]   setup         port budget
17  79.5      11      254       6         0        ig_ready  u_ingress.queue_head[3]   setup         port budget
18  79.6      11      254       6         0        ig_ready  u_ingress.queue_head[1]   setup         port budget
19  80.1      11      252       6         0        ig_ready  u_ingress.queue_head[10]  setup         port budget
20  80.4      11      251       6         0        ig_ready  u_ingress.queue_head[11]  setup         port budget
==  ========  ======  ========  ========  =======  ========  ========================  ============  ===========

path delay, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start                end                                check      cause
==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========
1   192.3     7       260       28        0        core_reset           u_txfifo.u_wr_reset_sync.stage1    max delay  logic depth
2   216.9     7       235       29        0        core_reset           u_eb0.u_rd_reset_sync.stage1       max delay  logic depth
3   269.6     5       187       29        0        core_reset           u_eb1.u_rd_reset_sync.stage1       max delay  logic depth
4   277.6     3       204       2         0        u_rst_rx3.reset      u_eb3.u_wr_reset_sync.stage1       max delay  logic depth
5   302.1     6       166       18        0        core_reset           u_eb2.u_rd_reset_sync.stage1       max delay  logic depth
6   307.7     4       156       22        0        core_reset           u_eb3.u_rd_reset_sync.stage1       max delay  logic depth
7   310.5     2       165       2         0        u_rst_tx.reset       u_txfifo.u_rd_reset_sync.stage1    max delay  logic depth
8   316.8     2       164       1         0        u_rst_rx0.reset      u_eb0.u_wr_reset_sync.stage1       max delay  logic depth
9   325.6     3       154       1         0        u_rst_rx1.reset      u_eb1.u_wr_reset_sync.stage1       max delay  logic depth
10  345.6     2       139       1         0        u_eb0.rd_flushing    u_eb0.u_rd_flush_sync.stage1       max delay  logic depth
11  359.4     2       123       0         0        u_txfifo.rd_gray[5]  u_txfifo.u_rd_gray_sync.stage1[5]  max delay  logic depth
12  365.5     2       119       0         0        u_rst_rx2.reset      u_eb2.u_wr_reset_sync.stage1       max delay  logic depth
13  366.4     2       119       0         0        u_eb2.rd_flushing    u_eb2.u_rd_flush_sync.stage1       max delay  logic depth
14  368.8     2       115       0         0        u_txfifo.rd_gray[0]  u_txfifo.u_rd_gray_sync.stage1[0]  max delay  logic depth
15  369.6     2       114       0         0        u_txfifo.rd_gray[3]  u_txfifo.u_rd_gray_sync.stage1[3]  max delay  logic depth
16  370.1     2       114       0         0        u_txfifo.rd_gray[1]  u_txfifo.u_rd_gray_sync.stage1[1]  max delay  logic depth
17  373.2     2       114       1         0        u_eb0.rd_gray[2]     u_eb0.u_rd_gray_sync.stage1[2]     max delay  logic depth
18  377.1     2       107       0         0        u_txfifo.rd_gray[4]  u_txfifo.u_rd_gray_sync.stage1[4]  max delay  logic depth
19  377.8     2       107       0         0        u_txfifo.rd_gray[2]  u_txfifo.u_rd_gray_sync.stage1[2]  max delay  logic depth
20  378.3     2       108       0         0        u_eb1.rd_gray[2]     u_eb1.u_rd_gray_sync.stage1[2]     max delay  logic depth
==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========

rx_lclk0, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   251.2     6       345       1         0        rx0_data[38]  u_rx0.in_data[38]  setup  port budget
2   253.6     7       342       1         0        rx0_data[6]   u_rx0.in_data[6]   setup  port budget
3   255.1     6       341       1         0        rx0_data[1]   u_rx0.in_data[1]   setup  port budget
4   257.1     7       339       1         0        rx0_data[12]  u_rx0.in_data[12]  setup  port budget
5   257.2     6       339       1         0        rx0_data[31]  u_rx0.in_data[31]  setup  port budget
6   258.0     7       339       1         0        rx0_data[27]  u_rx0.in_data[27]  setup  port budget
7   259.1     6       337       1         0        rx0_data[2]   u_rx0.in_data[2]   setup  port budget
8   259.4     7       337       1         0        rx0_data[19]  u_rx0.in_data[19]  setup  port budget
9   259.9     6       337       1         0        rx0_data[40]  u_rx0.in_data[40]  setup  port budget
10  260.2     7       336       1         0        rx0_data[47]  u_rx0.in_data[47]  setup  port budget
11  260.3     7       336       1         0        rx0_data[7]   u_rx0.in_data[7]   setup  port budget
12  261.6     7       335       1         0        rx0_data[9]   u_rx0.in_data[9]   setup  port budget
13  262.1     6       335       1         0        rx0_data[8]   u_rx0.in_data[8]   setup  port budget
14  262.2     6       334       1         0        rx0_data[43]  u_rx0.in_data[43]  setup  port budget
15  262.3     7       334       1         0        rx0_data[53]  u_rx0.in_data[53]  setup  port budget
16  262.4     7       335       1         0        rx0_os        u_rx0.in_os        setup  port budget
17  263.9     7       333       1         0        rx0_data[15]  u_rx0.in_data[15]  setup  port budget
18  265.0     7       332       1         0        rx0_data[26]  u_rx0.in_data[26]  setup  port budget
19  265.1     7       331       1         0        rx0_data[24]  u_rx0.in_data[24]  setup  port budget
20  265.5     7       331       1         0        rx0_data[21]  u_rx0.in_data[21]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk1, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   244.7     6       347       2         0        rx1_data[32]  u_rx1.in_data[32]  setup  port budget
2   253.7     7       343       1         0        rx1_data[28]  u_rx1.in_data[28]  setup  port budget
3   253.9     7       344       1         0        rx1_data[6]   u_rx1.in_data[6]   setup  port budget
4   254.0     7       343       1         0        rx1_data[60]  u_rx1.in_data[60]  setup  port budget
5   256.8     5       337       4         0        rx1_data[38]  u_rx1.in_data[38]  setup  port budget
6   257.5     6       339       2         0        rx1_data[59]  u_rx1.in_data[59]  setup  port budget
7   261.6     7       335       1         0        rx1_data[36]  u_rx1.in_data[36]  setup  port budget
8   262.1     7       336       1         0        rx1_data[5]   u_rx1.in_data[5]   setup  port budget
9   262.3     7       335       1         0        rx1_data[8]   u_rx1.in_data[8]   setup  port budget
10  263.4     7       334       1         0        rx1_data[9]   u_rx1.in_data[9]   setup  port budget
11  263.9     5       332       1         0        rx1_data[57]  u_rx1.in_data[57]  setup  port budget
12  265.0     7       332       1         0        rx1_data[27]  u_rx1.in_data[27]  setup  port budget
13  265.7     7       332       1         0        rx1_data[30]  u_rx1.in_data[30]  setup  port budget
14  266.7     5       329       1         0        rx1_data[49]  u_rx1.in_data[49]  setup  port budget
15  267.0     5       329       1         0        rx1_data[26]  u_rx1.in_data[26]  setup  port budget
16  270.4     5       321       2         0        rx1_data[2]   u_rx1.in_data[2]   setup  port budget
17  271.8     5       323       3         0        rx1_data[37]  u_rx1.in_data[37]  setup  port budget
18  272.4     5       324       1         0        rx1_data[35]  u_rx1.in_data[35]  setup  port budget
19  272.4     5       323       1         0        rx1_data[0]   u_rx1.in_data[0]   setup  port budget
20  272.6     6       323       1         0        rx1_data[41]  u_rx1.in_data[41]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk2, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   208.1     7       403       1         0        rx2_data[18]  u_rx2.in_data[18]  setup  port budget
2   208.2     7       403       1         0        rx2_data[60]  u_rx2.in_data[60]  setup  port budget
3   212.5     8       399       1         0        rx2_data[9]   u_rx2.in_data[9]   setup  port budget
4   217.8     8       395       1         0        rx2_data[54]  u_rx2.in_data[54]  setup  port budget
5   218.0     8       394       1         0        rx2_data[36]  u_rx2.in_data[36]  setup  port budget
6   218.9     8       394       1         0        rx2_data[29]  u_rx2.in_data[29]  setup  port budget
7   220.9     8       391       1         0        rx2_data[8]   u_rx2.in_data[8]   setup  port budget
8   221.0     8       392       1         0        rx2_data[59]  u_rx2.in_data[59]  setup  port budget
9   221.1     7       391       1         0        rx2_data[46]  u_rx2.in_data[46]  setup  port budget
10  222.4     8       390       1         0        rx2_data[63]  u_rx2.in_data[63]  setup  port budget
11  222.6     9       390       1         0        rx2_data[62]  u_rx2.in_data[62]  setup  port budget
12  223.7     7       388       1         0        rx2_data[12]  u_rx2.in_data[12]  setup  port budget
13  224.0     7       387       1         0        rx2_data[24]  u_rx2.in_data[24]  setup  port budget
14  224.1     7       387       2         0        rx2_data[45]  u_rx2.in_data[45]  setup  port budget
15  224.1     9       389       1         0        rx2_data[51]  u_rx2.in_data[51]  setup  port budget
16  224.5     7       387       1         0        rx2_os        u_rx2.in_os        setup  port budget
17  225.1     7       386       1         0        rx2_data[44]  u_rx2.in_data[44]  setup  port budget
18  226.0     7       385       1         0        rx2_data[19]  u_rx2.in_data[19]  setup  port budget
19  226.2     7       384       1         0        rx2_data[56]  u_rx2.in_data[56]  setup  port budget
20  227.5     7       383       1         0        rx2_data[43]  u_rx2.in_data[43]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk3, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   160.5     6       459       11        0        rx3_data[52]  u_rx3.in_data[52]  setup  port budget
2   164.3     6       459       8         0        rx3_data[9]   u_rx3.in_data[9]   setup  port budget
3   165.1     6       455       12        0        rx3_data[6]   u_rx3.in_data[6]   setup  port budget
4   178.0     6       443       10        0        rx3_data[8]   u_rx3.in_data[8]   setup  port budget
5   179.4     6       443       8         0        rx3_data[30]  u_rx3.in_data[30]  setup  port budget
6   180.5     6       444       7         0        rx3_data[60]  u_rx3.in_data[60]  setup  port budget
7   183.7     6       435       12        0        rx3_data[45]  u_rx3.in_data[45]  setup  port budget
8   204.6     7       424       3         0        rx3_data[11]  u_rx3.in_data[11]  setup  port budget
9   206.0     7       422       3         0        rx3_data[36]  u_rx3.in_data[36]  setup  port budget
10  207.5     7       420       3         0        rx3_data[14]  u_rx3.in_data[14]  setup  port budget
11  207.6     6       413       11        0        rx3_data[44]  u_rx3.in_data[44]  setup  port budget
12  208.3     7       420       3         0        rx3_data[5]   u_rx3.in_data[5]   setup  port budget
13  210.8     7       418       3         0        rx3_data[23]  u_rx3.in_data[23]  setup  port budget
14  212.9     6       413       4         0        rx3_data[27]  u_rx3.in_data[27]  setup  port budget
15  214.5     7       413       3         0        rx3_data[15]  u_rx3.in_data[15]  setup  port budget
16  217.4     6       409       5         0        rx3_data[18]  u_rx3.in_data[18]  setup  port budget
17  218.3     7       410       3         0        rx3_data[31]  u_rx3.in_data[31]  setup  port budget
18  220.0     6       406       5         0        rx3_data[20]  u_rx3.in_data[20]  setup  port budget
19  220.6     6       405       5         0        rx3_data[26]  u_rx3.in_data[26]  setup  port budget
20  221.0     6       405       4         0        rx3_data[48]  u_rx3.in_data[48]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

tx_clk, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start                    end                      check  cause
==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========
1   90.0      18      804       42        6        u_txfifo.rd_position[0]  u_txfifo.rd_position[1]  setup  logic depth
2   98.0      18      804       42        1        u_txfifo.rd_position[0]  u_txfifo.rd_position[5]  setup  logic depth
3   100.6     18      802       42        0        u_txfifo.rd_position[0]  u_txfifo.rd_position[4]  setup  logic depth
4   112.3     18      786       42        6        u_txfifo.rd_position[0]  u_txfifo.rd_position[2]  setup  logic depth
5   112.5     18      790       42        0        u_txfifo.rd_position[0]  u_txfifo.rd_position[3]  setup  logic depth
6   125.4     18      778       42        -0       u_txfifo.rd_position[0]  u_txfifo.rd_position[0]  setup  logic depth
7   127.1     4       192       23        0        u_txlane0.tx_data[36]    tx0_data[36]             setup  port budget
8   127.3     19      772       41        7        u_txfifo.rd_position[0]  u_txfifo.beat_count[2]   setup  logic depth
9   128.1     19      771       41        6        u_txfifo.rd_position[0]  u_txfifo.beat_count[0]   setup  logic depth
10  128.3     19      771       41        6        u_txfifo.rd_position[0]  u_txfifo.beat_count[1]   setup  logic depth
11  130.7     3       182       29        0        u_txlane0.tx_data[58]    tx0_data[58]             setup  port budget
12  132.5     3       172       38        0        u_txlane0.tx_data[61]    tx0_data[61]             setup  port budget
13  134.0     3       199       9         0        u_txlane0.tx_data[16]    tx0_data[16]             setup  port budget
14  136.2     13      764       38        8        u_txfifo.rd_position[3]  u_txfifo.lane_word[143]  setup  logic depth
15  137.7     3       196       8         0        u_txlane1.tx_data[24]    tx1_data[24]             setup  port budget
16  139.7     3       199       4         0        u_txlane1.tx_data[28]    tx1_data[28]             setup  port budget
17  140.5     13      751       40        18       u_txfifo.rd_position[3]  u_txfifo.lane_word[198]  setup  logic depth
18  143.8     19      753       44        6        u_txfifo.rd_position[0]  u_txfifo.rd_gray[5]      setup  logic depth
19  144.8     3       191       7         0        u_txlane2.tx_data[56]    tx2_data[56]             setup  port budget
20  145.7     3       187       9         0        u_txlane2.tx_data[20]    tx2_data[20]             setup  port budget
==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========

Core period 0.8333 ns (build/grade_paths/paths_0_8333.rpt)
----------------------------------------------------------

asynchronous, 10 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  =========  ================  =========  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start      end               check      cause
==  ========  ======  ========  ========  =======  =========  ================  =========  ===========
1   364.9     4       128       11        0        rst_rx3_n  u_rst_rx3.reset   max delay  port budget
2   365.0     4       128       11        0        rst_rx3_n  u_rst_rx3.stage1  max delay  port budget
3   392.8     3       108       6         0        rst_tx_n   u_rst_tx.reset    max delay  port budget
4   394.9     3       108       4         0        rst_tx_n   u_rst_tx.stage1   max delay  port budget
5   414.8     3       85        5         0        rst_rx2_n  u_rst_rx2.reset   max delay  port budget
6   415.0     3       85        5         0        rst_rx2_n  u_rst_rx2.stage1  max delay  port budget
7   415.8     3       80        7         0        rst_rx1_n  u_rst_rx1.reset   max delay  port budget
8   415.8     3       80        6         0        rst_rx1_n  u_rst_rx1.stage1  max delay  port budget
9   429.2     2       66        2         0        rst_rx0_n  u_rst_rx0.reset   max delay  port budget
10  429.3     2       66        1         0        rst_rx0_n  u_rst_rx0.stage1  max delay  port budget
==  ========  ======  ========  ========  =======  =========  ================  =========  ===========

core_clk, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  =========================  ===========================  ============  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start                      end                          check         cause
==  ========  ======  ========  ========  =======  =========================  ===========================  ============  ===========
1   -9.0      10      767       12        14       u_protect.remainder[17]    u_protect.wr_data[238]       setup         logic depth
2   -7.3      14      758       12        26       u_check.corr_position[0]   u_check.correction_term[35]  setup         logic depth
3   -6.6      14      755       8         25       u_check.corr_position[5]   u_check.correction_term[24]  setup         logic depth
4   -5.5      13      766       19        12       u_protect.remainder[27]    u_protect.remainder[15]      setup         logic depth
5   -4.4      17      769       10        16       u_check.corr_position[9]   u_check.correction_term[57]  setup         logic depth
6   -3.8      12      756       30        10       u_protect.remainder[47]    u_protect.remainder[13]      setup         logic depth
7   -3.7      14      756       9         14       u_check.corr_position[9]   u_check.correction_term[7]   setup         logic depth
8   -2.8      14      765       16        14       u_tx.tx_data[5]            u_protect.remainder[11]      setup         logic depth
9   -2.6      12      752       21        14       u_protect.remainder[35]    u_protect.remainder[29]      setup         logic depth
10  -2.4      11      770       8         17       u_check.in_data[159]       u_check.tree_tail[16]        setup         logic depth
11  -2.0      11      231       5         0        ig_ready                   clockgate$_134               clock gating  port budget
12  -0.7      16      751       13        26       u_check.corr_position[3]   u_check.correction_term[38]  setup         logic depth
13  -0.5      11      235       6         0        ig_ready                   clockgate$_136               clock gating  port budget
14  -0.5      13      735       17        25       u_check.corr_position[3]   u_check.correction_term[6]   setup         logic depth
15  -0.2      13      756       7         27       u_check.corr_position[5]   u_check.correction_term[11]  setup         logic depth
16  0.0       14      758       7         25       u_check.corr_position[0]   u_check.correction_term[20]  setup         logic depth
17  0.3       18      737       25        29       u_link.partner_ack[0]      u_tx.timer[1]                setup         logic depth
18  0.7       15      744       22        16       u_check.corr_position[18]  u_check.correction_term[48]  setup         logic depth
19  1.0       15      741       13        26       u_check.corr_position[3]   u_check.correction_term[37]  setup         logic depth
20  1.3       15      738       17        26       u_check.corr_position[4]   u_check.correction_term[40]  setup         logic depth
==  ========  ======  ========  ========  =======  =========================  ===========================  ============  ===========

path delay, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start                end                                check      cause
==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========
1   192.3     7       260       28        0        core_reset           u_txfifo.u_wr_reset_sync.stage1    max delay  logic depth
2   216.9     7       235       29        0        core_reset           u_eb0.u_rd_reset_sync.stage1       max delay  logic depth
3   269.6     5       187       29        0        core_reset           u_eb1.u_rd_reset_sync.stage1       max delay  logic depth
4   277.6     3       204       2         0        u_rst_rx3.reset      u_eb3.u_wr_reset_sync.stage1       max delay  logic depth
5   302.1     6       166       18        0        core_reset           u_eb2.u_rd_reset_sync.stage1       max delay  logic depth
6   307.7     4       156       22        0        core_reset           u_eb3.u_rd_reset_sync.stage1       max delay  logic depth
7   310.5     2       165       2         0        u_rst_tx.reset       u_txfifo.u_rd_reset_sync.stage1    max delay  logic depth
8   316.8     2       164       1         0        u_rst_rx0.reset      u_eb0.u_wr_reset_sync.stage1       max delay  logic depth
9   325.6     3       154       1         0        u_rst_rx1.reset      u_eb1.u_wr_reset_sync.stage1       max delay  logic depth
10  345.6     2       139       1         0        u_eb0.rd_flushing    u_eb0.u_rd_flush_sync.stage1       max delay  logic depth
11  359.4     2       123       0         0        u_txfifo.rd_gray[5]  u_txfifo.u_rd_gray_sync.stage1[5]  max delay  logic depth
12  365.5     2       119       0         0        u_rst_rx2.reset      u_eb2.u_wr_reset_sync.stage1       max delay  logic depth
13  366.4     2       119       0         0        u_eb2.rd_flushing    u_eb2.u_rd_flush_sync.stage1       max delay  logic depth
14  368.8     2       115       0         0        u_txfifo.rd_gray[0]  u_txfifo.u_rd_gray_sync.stage1[0]  max delay  logic depth
15  369.6     2       114       0         0        u_txfifo.rd_gray[3]  u_txfifo.u_rd_gray_sync.stage1[3]  max delay  logic depth
16  370.1     2       114       0         0        u_txfifo.rd_gray[1]  u_txfifo.u_rd_gray_sync.stage1[1]  max delay  logic depth
17  373.2     2       114       1         0        u_eb0.rd_gray[2]     u_eb0.u_rd_gray_sync.stage1[2]     max delay  logic depth
18  377.1     2       107       0         0        u_txfifo.rd_gray[4]  u_txfifo.u_rd_gray_sync.stage1[4]  max delay  logic depth
19  377.8     2       107       0         0        u_txfifo.rd_gray[2]  u_txfifo.u_rd_gray_sync.stage1[2]  max delay  logic depth
20  378.3     2       108       0         0        u_eb1.rd_gray[2]     u_eb1.u_rd_gray_sync.stage1[2]     max delay  logic depth
==  ========  ======  ========  ========  =======  ===================  =================================  =========  ===========

rx_lclk0, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   251.2     6       345       1         0        rx0_data[38]  u_rx0.in_data[38]  setup  port budget
2   253.6     7       342       1         0        rx0_data[6]   u_rx0.in_data[6]   setup  port budget
3   255.1     6       341       1         0        rx0_data[1]   u_rx0.in_data[1]   setup  port budget
4   257.1     7       339       1         0        rx0_data[12]  u_rx0.in_data[12]  setup  port budget
5   257.2     6       339       1         0        rx0_data[31]  u_rx0.in_data[31]  setup  port budget
6   258.0     7       339       1         0        rx0_data[27]  u_rx0.in_data[27]  setup  port budget
7   259.1     6       337       1         0        rx0_data[2]   u_rx0.in_data[2]   setup  port budget
8   259.4     7       337       1         0        rx0_data[19]  u_rx0.in_data[19]  setup  port budget
9   259.9     6       337       1         0        rx0_data[40]  u_rx0.in_data[40]  setup  port budget
10  260.2     7       336       1         0        rx0_data[47]  u_rx0.in_data[47]  setup  port budget
11  260.3     7       336       1         0        rx0_data[7]   u_rx0.in_data[7]   setup  port budget
12  261.6     7       335       1         0        rx0_data[9]   u_rx0.in_data[9]   setup  port budget
13  262.1     6       335       1         0        rx0_data[8]   u_rx0.in_data[8]   setup  port budget
14  262.2     6       334       1         0        rx0_data[43]  u_rx0.in_data[43]  setup  port budget
15  262.3     7       334       1         0        rx0_data[53]  u_rx0.in_data[53]  setup  port budget
16  262.4     7       335       1         0        rx0_os        u_rx0.in_os        setup  port budget
17  263.9     7       333       1         0        rx0_data[15]  u_rx0.in_data[15]  setup  port budget
18  265.0     7       332       1         0        rx0_data[26]  u_rx0.in_data[26]  setup  port budget
19  265.1     7       331       1         0        rx0_data[24]  u_rx0.in_data[24]  setup  port budget
20  265.5     7       331       1         0        rx0_data[21]  u_rx0.in_data[21]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk1, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   244.7     6       347       2         0        rx1_data[32]  u_rx1.in_data[32]  setup  port budget
2   253.7     7       343       1         0        rx1_data[28]  u_rx1.in_data[28]  setup  port budget
3   253.9     7       344       1         0        rx1_data[6]   u_rx1.in_data[6]   setup  port budget
4   254.0     7       343       1         0        rx1_data[60]  u_rx1.in_data[60]  setup  port budget
5   256.8     5       337       4         0        rx1_data[38]  u_rx1.in_data[38]  setup  port budget
6   257.5     6       339       2         0        rx1_data[59]  u_rx1.in_data[59]  setup  port budget
7   261.6     7       335       1         0        rx1_data[36]  u_rx1.in_data[36]  setup  port budget
8   262.1     7       336       1         0        rx1_data[5]   u_rx1.in_data[5]   setup  port budget
9   262.3     7       335       1         0        rx1_data[8]   u_rx1.in_data[8]   setup  port budget
10  263.4     7       334       1         0        rx1_data[9]   u_rx1.in_data[9]   setup  port budget
11  263.9     5       332       1         0        rx1_data[57]  u_rx1.in_data[57]  setup  port budget
12  265.0     7       332       1         0        rx1_data[27]  u_rx1.in_data[27]  setup  port budget
13  265.7     7       332       1         0        rx1_data[30]  u_rx1.in_data[30]  setup  port budget
14  266.7     5       329       1         0        rx1_data[49]  u_rx1.in_data[49]  setup  port budget
15  267.0     5       329       1         0        rx1_data[26]  u_rx1.in_data[26]  setup  port budget
16  270.4     5       321       2         0        rx1_data[2]   u_rx1.in_data[2]   setup  port budget
17  271.8     5       323       3         0        rx1_data[37]  u_rx1.in_data[37]  setup  port budget
18  272.4     5       324       1         0        rx1_data[35]  u_rx1.in_data[35]  setup  port budget
19  272.4     5       323       1         0        rx1_data[0]   u_rx1.in_data[0]   setup  port budget
20  272.6     6       323       1         0        rx1_data[41]  u_rx1.in_data[41]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk2, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   208.1     7       403       1         0        rx2_data[18]  u_rx2.in_data[18]  setup  port budget
2   208.2     7       403       1         0        rx2_data[60]  u_rx2.in_data[60]  setup  port budget
3   212.5     8       399       1         0        rx2_data[9]   u_rx2.in_data[9]   setup  port budget
4   217.8     8       395       1         0        rx2_data[54]  u_rx2.in_data[54]  setup  port budget
5   218.0     8       394       1         0        rx2_data[36]  u_rx2.in_data[36]  setup  port budget
6   218.9     8       394       1         0        rx2_data[29]  u_rx2.in_data[29]  setup  port budget
7   220.9     8       391       1         0        rx2_data[8]   u_rx2.in_data[8]   setup  port budget
8   221.0     8       392       1         0        rx2_data[59]  u_rx2.in_data[59]  setup  port budget
9   221.1     7       391       1         0        rx2_data[46]  u_rx2.in_data[46]  setup  port budget
10  222.4     8       390       1         0        rx2_data[63]  u_rx2.in_data[63]  setup  port budget
11  222.6     9       390       1         0        rx2_data[62]  u_rx2.in_data[62]  setup  port budget
12  223.7     7       388       1         0        rx2_data[12]  u_rx2.in_data[12]  setup  port budget
13  224.0     7       387       1         0        rx2_data[24]  u_rx2.in_data[24]  setup  port budget
14  224.1     7       387       2         0        rx2_data[45]  u_rx2.in_data[45]  setup  port budget
15  224.1     9       389       1         0        rx2_data[51]  u_rx2.in_data[51]  setup  port budget
16  224.5     7       387       1         0        rx2_os        u_rx2.in_os        setup  port budget
17  225.1     7       386       1         0        rx2_data[44]  u_rx2.in_data[44]  setup  port budget
18  226.0     7       385       1         0        rx2_data[19]  u_rx2.in_data[19]  setup  port budget
19  226.2     7       384       1         0        rx2_data[56]  u_rx2.in_data[56]  setup  port budget
20  227.5     7       383       1         0        rx2_data[43]  u_rx2.in_data[43]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

rx_lclk3, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start         end                check  cause
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========
1   160.5     6       459       11        0        rx3_data[52]  u_rx3.in_data[52]  setup  port budget
2   164.3     6       459       8         0        rx3_data[9]   u_rx3.in_data[9]   setup  port budget
3   165.1     6       455       12        0        rx3_data[6]   u_rx3.in_data[6]   setup  port budget
4   178.0     6       443       10        0        rx3_data[8]   u_rx3.in_data[8]   setup  port budget
5   179.4     6       443       8         0        rx3_data[30]  u_rx3.in_data[30]  setup  port budget
6   180.5     6       444       7         0        rx3_data[60]  u_rx3.in_data[60]  setup  port budget
7   183.7     6       435       12        0        rx3_data[45]  u_rx3.in_data[45]  setup  port budget
8   204.6     7       424       3         0        rx3_data[11]  u_rx3.in_data[11]  setup  port budget
9   206.0     7       422       3         0        rx3_data[36]  u_rx3.in_data[36]  setup  port budget
10  207.5     7       420       3         0        rx3_data[14]  u_rx3.in_data[14]  setup  port budget
11  207.6     6       413       11        0        rx3_data[44]  u_rx3.in_data[44]  setup  port budget
12  208.3     7       420       3         0        rx3_data[5]   u_rx3.in_data[5]   setup  port budget
13  210.8     7       418       3         0        rx3_data[23]  u_rx3.in_data[23]  setup  port budget
14  212.9     6       413       4         0        rx3_data[27]  u_rx3.in_data[27]  setup  port budget
15  214.5     7       413       3         0        rx3_data[15]  u_rx3.in_data[15]  setup  port budget
16  217.4     6       409       5         0        rx3_data[18]  u_rx3.in_data[18]  setup  port budget
17  218.3     7       410       3         0        rx3_data[31]  u_rx3.in_data[31]  setup  port budget
18  220.0     6       406       5         0        rx3_data[20]  u_rx3.in_data[20]  setup  port budget
19  220.6     6       405       5         0        rx3_data[26]  u_rx3.in_data[26]  setup  port budget
20  221.0     6       405       4         0        rx3_data[48]  u_rx3.in_data[48]  setup  port budget
==  ========  ======  ========  ========  =======  ============  =================  =====  ===========

tx_clk, 20 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~

==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========
#   slack ps  stages  cells ps  wires ps  skew ps  start                    end                      check  cause
==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========
1   90.0      18      804       42        6        u_txfifo.rd_position[0]  u_txfifo.rd_position[1]  setup  logic depth
2   98.0      18      804       42        1        u_txfifo.rd_position[0]  u_txfifo.rd_position[5]  setup  logic depth
3   100.6     18      802       42        0        u_txfifo.rd_position[0]  u_txfifo.rd_position[4]  setup  logic depth
4   112.3     18      786       42        6        u_txfifo.rd_position[0]  u_txfifo.rd_position[2]  setup  logic depth
5   112.5     18      790       42        0        u_txfifo.rd_position[0]  u_txfifo.rd_position[3]  setup  logic depth
6   125.4     18      778       42        -0       u_txfifo.rd_position[0]  u_txfifo.rd_position[0]  setup  logic depth
7   127.1     4       192       23        0        u_txlane0.tx_data[36]    tx0_data[36]             setup  port budget
8   127.3     19      772       41        7        u_txfifo.rd_position[0]  u_txfifo.beat_count[2]   setup  logic depth
9   128.1     19      771       41        6        u_txfifo.rd_position[0]  u_txfifo.beat_count[0]   setup  logic depth
10  128.3     19      771       41        6        u_txfifo.rd_position[0]  u_txfifo.beat_count[1]   setup  logic depth
11  130.7     3       182       29        0        u_txlane0.tx_data[58]    tx0_data[58]             setup  port budget
12  132.5     3       172       38        0        u_txlane0.tx_data[61]    tx0_data[61]             setup  port budget
13  134.0     3       199       9         0        u_txlane0.tx_data[16]    tx0_data[16]             setup  port budget
14  136.2     13      764       38        8        u_txfifo.rd_position[3]  u_txfifo.lane_word[143]  setup  logic depth
15  137.7     3       196       8         0        u_txlane1.tx_data[24]    tx1_data[24]             setup  port budget
16  139.7     3       199       4         0        u_txlane1.tx_data[28]    tx1_data[28]             setup  port budget
17  140.5     13      751       40        18       u_txfifo.rd_position[3]  u_txfifo.lane_word[198]  setup  logic depth
18  143.8     19      753       44        6        u_txfifo.rd_position[0]  u_txfifo.rd_gray[5]      setup  logic depth
19  144.8     3       191       7         0        u_txlane2.tx_data[56]    tx2_data[56]             setup  port budget
20  145.7     3       187       9         0        u_txlane2.tx_data[20]    tx2_data[20]             setup  port budget
==  ========  ======  ========  ========  =======  =======================  =======================  =====  ===========

Summary by group
----------------

=========  ============  ========  ==============  =============================
period ns  group         worst ps  negative of 20  causes of the 20
=========  ============  ========  ==============  =============================
0.9433     asynchronous  364.9     0               port budget 10
0.9433     core_clk      45.7      0               port budget 20
0.9433     path delay    192.3     0               logic depth 20
0.9433     rx_lclk0      251.2     0               port budget 20
0.9433     rx_lclk1      244.7     0               port budget 20
0.9433     rx_lclk2      208.1     0               port budget 20
0.9433     rx_lclk3      160.5     0               port budget 20
0.9433     tx_clk        90.0      0               logic depth 12, port budget 8
0.8333     asynchronous  364.9     0               port budget 10
0.8333     core_clk      -9.0      15              logic depth 18, port budget 2
0.8333     path delay    192.3     0               logic depth 20
0.8333     rx_lclk0      251.2     0               port budget 20
0.8333     rx_lclk1      244.7     0               port budget 20
0.8333     rx_lclk2      208.1     0               port budget 20
0.8333     rx_lclk3      160.5     0               port budget 20
0.8333     tx_clk        90.0      0               logic depth 12, port budget 8
=========  ============  ========  ==============  =============================

Trial placement
---------------

========  ===========  ============  ==========  ===========
clock     setup WS ps  setup TNS ps  hold WS ps  hold TNS ps
========  ===========  ============  ==========  ===========
core_clk  31.9         0.0           10.1        0.0
rx_lclk0  351.5        0.0           10.0        0.0
rx_lclk1  381.6        0.0           10.1        0.0
rx_lclk2  380.5        0.0           10.6        0.0
rx_lclk3  377.7        0.0           10.9        0.0
tx_clk    147.4        0.0           15.2        0.0
========  ===========  ============  ==========  ===========

Placed: 79108 cells (LVT 24067, RVT 52211, SLVT 2830, 3.6% SLVT), 58.3% utilization.

Floorplan of the trial: cells 10936.8 um2, memories 5337.0 um2, starting utilization 52.1% of the core's 31221 um2.

Floorplan of the release: cells 10882.2 um2, memories 5337.0 um2, starting utilization 51.9% of the core's 31221 um2.

.. end generated
