Longitude-LL port integration notes
===================================

``ll_port`` is delivered as one flat hard macro, and the switch places
sixteen copies of it around the crossbar. Each copy takes four SerDes lanes
on its south edge and joins the crossbar on its north edge. These notes tell
you how to place, connect, time, power and test each copy without reading
the RTL. The ports themselves are tabled in the Longitude-LL port interface.

Figures below name the run that they come from. Release 1.1.2 is the
1.06 GHz hand-off and release 1.2.2 the speed grade ``ll_port_1200`` for a
switch whose core clock runs at 1.2 GHz. Both carry ECO 2 and ECO 3 and
were laid out again from synthesis in run 16 (next section). Releases 1.1.1
and 1.2.1 (ECO 2) were run 15, release 1.1 was run 10, ECO 1 on the routed
database of run 9 (release 1.0), and release 1.2 was run 14. Where a figure
below names an earlier run, it describes the function or the abstract,
which ECO 2 and ECO 3 leave as they were. What differs for the speed
grade is in Changes in release 1.2, and the rest of these notes holds for
both.

Changes in releases 1.1.2 and 1.2.2
-----------------------------------

ECO 3 changes L1 entry, and nothing that you place or connect. A port
whose flits are still unacknowledged when its replay timer expires during
an L1 request enters L1 with them held for replay, and the Ack or the
replay comes after exit (L1 below), so both ends of a link complete their
L1 entry whichever requests first. ``pm_l1_ack`` may therefore rise while
flits are unacknowledged.

Both releases were synthesized and laid out again (run 16), in release
1.0's outline, pins and grid, as for ECO 2 below. Take the new timing views
and constraints (Hand-off views).

Changes in releases 1.1.1 and 1.2.1
-----------------------------------

ECO 2 mends three faults of releases 1.1 and 1.2, and changes nothing that
you place or connect:

- L1 entry completes while the partner keeps sending payloads. After every
  numbered flit is acknowledged the port sends at most one idle flit for
  the L1 request, then drains and raises ``pm_l1_ack``. The Acks of flits
  received after that go in the first header after L1 exit. Before, a
  partner that kept sending held ``pm_l1_ack`` low for as long as it sent.
- ``pm_l1_ack`` stays high through a transmit reset in L1, since the reset
  holds the lanes in electrical idle. After ``pm_l1_req`` falls, it falls
  only once the lanes have left electrical idle, also when a transmit reset
  comes in between. Before, it fell about 3.5 ns after ``rst_tx_n`` fell.
- Each elastic buffer's write pointer and the transmit FIFO's read pointer
  stay whole when their asynchronous reset lands on a step, so every Gray
  bus still changes one bit in a step and no word from before a lane reset
  reaches deskew.

Both releases were synthesized and laid out again (run 15), in release
1.0's outline, pins and grid, which sign-off's frozen check holds against
release 1.0's routed layout and ``make lef-pins`` and ``make
grade-lef-pins`` against its abstract. The bump map is unchanged. Placement
and clock trees are new, so take the new timing views and constraints
(Hand-off views); those of releases 1.1 and 1.2 do not describe these
layouts.

Changes in release 1.2 (speed grade ``ll_port_1200``)
-----------------------------------------------------

The speed grade is release 1.1's function laid out again from synthesis
with ``core_clk`` at 833.3 ps. Place it with the same abstract: the outline
(227.232 x 151.470 um), every pin with its layer, shape and position, the
M8 and M9 grid and the bump map (Bump map) are release 1.1's, which
sign-off's frozen check holds against release 1.1's routed layout and
``make grade-lef-pins`` against release 1.0's abstract. Placement and clock
trees are new, so the clock arrivals and the views differ
(Hand-off views).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - ``core_clk`` period, setup uncertainty
     - 943.3 ps, 28.3 ps
     - 833.3 ps, 25.0 ps
   * - ``rx_lclk0`` to ``rx_lclk3``, ``tx_clk``
     - 999.7 ps, 1000 ps
     - unchanged
   * - crossbar and port control inputs (``ig_ready``, ``ig_credit``,
       ``eg_*``, ``pm_l1_req``, ``cfg_port_id``)
     - 510 ps
     - 451 ps
   * - crossbar and port control outputs (``ig_*``, ``eg_gnt``,
       ``xb_port_ready``, ``pm_l1_ack``)
     - 470 ps
     - 416 ps
   * - quiet time after a core reset, replay timer's reset value
     - 1,024 cycles (965.9 ns)
     - 1,153 cycles (960.8 ns)
   * - SerDes and scan budgets, hold uncertainty
     - as release 1.0
     - unchanged

The crossbar budgets keep the crossbar's share of its cycle (54.1% and
49.8%), rounded to the tighter picosecond, in both modes. They assume that
the crossbar's own paths get about 59 ps (inputs) and 54 ps (outputs)
faster with its clock, over top-level wires of the same length as at
1.06 GHz (design review, Speed grade ll_port_1200, S3). Confirm that for
your floorplan; the block itself is held to the scaled budgets.

The quiet time keeps 909 ns for the partner and the channel at the faster
clock (Quiet time after a core reset): 1,153 cycles, of which 60 are the
block's own allowance. The replay timer's reset value follows it, so a
lone flit's Ack has the same round trip. Software that writes
``REPLAY_TIMEOUT`` should scale its value with the core period in the same
way.

One function changes beside the counts. When a lane's elastic buffer loses
a word (an overflow), it now discards every word that it stored before the
lost one, ordered-set markers included, so that deskew never aligns that
lane on a marker of the previous set (specification, Realignment). Release
1.1 kept such a marker and could align one set apart; the linked ports at
0.8333 ns found it (seed 1), and release 1.2 passes them at seeds 1 to 200.

Synchronizers at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

Each synchronizer's first flip-flop may go metastable on a crossing, and
has until its second flip-flop's setup to settle. The table gives that time
for the worst bit of each synchronizer (``u_ebN`` and ``u_rst_rxN`` are
the worst of the four lanes): the slack of the path from the first
flip-flop to the second at SS with 5% on-chip variation, after the setup
uncertainty, from the routed layouts' netlists and slow extraction (``make
sync-settle`` on run 16's signed-off layouts: release 1.1.2 at 943.3 ps,
release 1.2.2 at 833.3 ps). The synchronizers clocked by ``core_clk`` lose
the 110 ps of the shorter cycle, and the least settling time at 1.2 GHz is
676.9 ps (``u_ebN.u_wr_reset_sync``). Those clocked by the lane and
transmit clocks keep release 1.1.2's times within the placement's spread.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock of its flip-flops
     - release 1.1.2, settling time
     - release 1.2.2, settling time
   * - ``u_ebN.u_overflow_sync``
     - ``core_clk``
     - 794.9 ps
     - 681.1 ps
   * - ``u_ebN.u_wr_gray_sync``
     - ``core_clk``
     - 825.8 ps
     - 679.7 ps
   * - ``u_ebN.u_wr_reset_sync``
     - ``core_clk``
     - 784.2 ps
     - 676.9 ps
   * - ``u_rst_core``
     - ``core_clk``
     - 828.7 ps
     - 721.4 ps
   * - ``u_txfifo.u_elecidle_ack_sync``
     - ``core_clk``
     - 830.1 ps
     - 720.9 ps
   * - ``u_txfifo.u_rd_flush_sync``
     - ``core_clk``
     - 829.4 ps
     - 711.6 ps
   * - ``u_txfifo.u_rd_gray_sync``
     - ``core_clk``
     - 820.4 ps
     - 710.0 ps
   * - ``u_txfifo.u_rd_reset_sync``
     - ``core_clk``
     - 830.1 ps
     - 705.1 ps
   * - ``u_ebN.u_rd_flush_sync``
     - ``rx_lclkN``
     - 838.1 ps
     - 817.3 ps
   * - ``u_ebN.u_rd_gray_sync``
     - ``rx_lclkN``
     - 840.3 ps
     - 849.0 ps
   * - ``u_ebN.u_rd_reset_sync``
     - ``rx_lclkN``
     - 766.3 ps
     - 771.1 ps
   * - ``u_rst_rxN``
     - ``rx_lclkN``
     - 856.4 ps
     - 865.8 ps
   * - ``u_rst_tx``
     - ``tx_clk``
     - 822.5 ps
     - 834.1 ps
   * - ``u_txfifo.u_elecidle_sync``
     - ``tx_clk``
     - 881.0 ps
     - 813.2 ps
   * - ``u_txfifo.u_wr_gray_sync``
     - ``tx_clk``
     - 821.8 ps
     - 877.5 ps
   * - ``u_txfifo.u_wr_reset_sync``
     - ``tx_clk``
     - 882.9 ps
     - 868.3 ps

A mean time between failures needs the metastability constants of the
flip-flops (the resolution time constant and the window), which the kit's
libraries do not give, so none is stated here. The settling times above
are what such a figure would start from.

Changes in release 1.1
----------------------

ECO 1 changes the function of the transmit lanes and of L1 entry, and
nothing that you place, connect or time against:

- The transmit lanes send at least three flits between two runs of SKP
  ordered-set words, in every state, so that the far end's markers are far
  enough apart for its realignment bounds. To keep that rule a flit may go
  out twice in a row (a copy, which the far end drops as a duplicate), and
  after a core reset the lanes may send pad flits (eight words of SKP and
  SKP_END symbols with ``txN_os`` low), which the far end drops as bad
  flits (see SerDes).
- An idle flit owed for an Ack is no longer started in the cycles just
  before the lanes go to electrical idle for L1, so the first header after
  L1 exit always carries current counts.

The abstract is release 1.0's. Its outline and every pin, with its layer and
shape, are unchanged, and ``make lef-pins`` checks that. The ECO added 102
cells, removed 12, and moved none of the others. The clock trees are those
of run 9, with four more flip-flops on a leaf of the ``tx_clk`` tree.

Deliverables
------------

The block is handed over as these views.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full layout, with the macros' layouts merged in
   * - LEF abstract
     - outline, pins, supply pins and obstructions
   * - Liberty
     - a timing model for each sign-off corner, SS (0.63 V, 100 C) for
       setup and FF for hold
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - the routed block's parasitics for each corner, for flat timing
   * - Longitude-LL port Gray-bus report
     - arrival and spread of every Gray pointer bit at its first
       synchronizer, at the slow corner
   * - Longitude-LL port idle-power report
     - standard-cell power in L1 with no traffic, against full load, at TT,
       by clock domain and by unit

The memories have typical-only timing views and no power model. Every
figure that rests on them, in the Liberty views and the reports, is an
estimate, and their timing carries a 10% derate.

Placing the block
-----------------

The die of run 9 is 227.232 x 151.470 um, with its long edges north and
south. The core sits 4.32 um inside it on every side.

Place the block in R0 or MX. Both keep the layers' preferred directions and
the lane order from west to east, so that the lane pins line up with the
PHY. R0 puts the crossbar pins north, for a copy south of the crossbar. MX
puts them south, for a copy north of it. MY and R180 reverse the lane order
(lane 0 in the east), so use them only where the PHY's lane order is
mirrored as well. Never rotate the block by 90 degrees, because its pins and
straps would then lie across the preferred direction of their layers.

Pins
~~~~

Every signal pin lies on the die edge, 0.024 um wide and 0.084 um deep. The
pins on the north and south edges are on M5, those on the west edge on M4.
The east edge has no pins. The table gives each group's span along its edge
in run 9, from the die's south-west corner in R0. The pin placer ordered
the pins within each group by wire length, so the bits of a bus are not in
index order. Take each pin's exact position from the LEF abstract.

.. list-table::
   :header-rows: 1

   * - edge and layer
     - pins
     - span (um)
   * - north, M5
     - ``ig_*`` (270 pins)
     - x = 14.9 to 100.4
   * - north, M5
     - ``cfg_port_id``
     - x = 100.5 to 101.6
   * - north, M5
     - ``core_clk``, ``xb_port_ready``, ``rst_core_n``, ``pm_l1_req``,
       ``pm_l1_ack``, in that order
     - x = 103.7 to 126.7
   * - north, M5
     - ``eg_*`` (324 pins)
     - x = 126.8 to 222.7
   * - south, M5
     - lane 0 receive: ``rx_lclk0``, ``rst_rx0_n``, ``rx0_*``
     - x = 16.7 to 31.6
   * - south, M5
     - lane 0 transmit: ``tx0_*``
     - x = 51.7 to 57.9
   * - south, M5
     - lane 1 receive: ``rx_lclk1``, ``rst_rx1_n``, ``rx1_*``
     - x = 60.0 to 66.4
   * - south, M5
     - lane 1 transmit: ``tx1_*``
     - x = 96.6 to 110.6
   * - south, M5
     - ``rst_tx_n``, ``tx_clk``
     - x = 111.9 and 115.6
   * - south, M5
     - lane 2 receive: ``rx_lclk2``, ``rst_rx2_n``, ``rx2_*``
     - x = 116.7 to 123.1
   * - south, M5
     - lane 2 transmit: ``tx2_*``
     - x = 140.9 to 167.2
   * - south, M5
     - lane 3 receive: ``rx_lclk3``, ``rst_rx3_n``, ``rx3_*``
     - x = 169.4 to 175.8
   * - south, M5
     - lane 3 transmit: ``tx3_*``
     - x = 195.7 to 206.5
   * - west, M4
     - ``scan_in[0]`` to ``[3]`` and ``[10]`` to ``[15]``
     - y = 148.8 to 150.6
   * - west, M4
     - ``scan_en``, ``scan_out``
     - y = 54.3 to 97.8
   * - west, M4
     - ``scan_in[4]`` to ``[9]``
     - y = 0.8 to 1.3

The south edge follows the PHY's lane order, lane 0 in the west and lane 3
in the east, one quarter of the core's width for each lane. Within a lane,
the receive pins lie in the west half of its quarter and the transmit pins
in the east half. The lane clock pins are at x = 20.6, 66.4, 123.1 and
175.8 um.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M1 to M7 and its supply on M8 and M9 over
its whole area, with an M8 and M9 ring in the margin outside its core. Treat
the whole outline as blocked on M1 to M9, and connect only to the pins. Your
supply reaches the block only from above, through V9 onto its M9 straps
(see Power). The layer above M9 is yours over the block, apart from the
bump sites that feed the block.

Clocks
------

All six clocks are asynchronous to each other. ``core_clk`` comes from the
switch's clock tree and is shared with the crossbar, so the crossbar links
are synchronous. No phase relation between the lane clocks, ``tx_clk`` and
``core_clk`` is needed or assumed.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - may stop
   * - ``core_clk``
     - 943.3 ps (1.06 GHz)
     - switch clock tree, shared with the crossbar
     - no
   * - ``rx_lclk0`` to ``rx_lclk3``
     - 999.7 ps at the fastest (1.0 GHz + 300 ppm)
     - SerDes, recovered
     - in L1, once ``pm_l1_ack`` is high. At power-up each must run for
       16 of its cycles while ``rst_core_n`` and its ``rst_rxN_n`` are both
       low (see Resets).
   * - ``tx_clk``
     - 1000 ps
     - SerDes transmit PLL
     - no, not even in L1
   * - every clock in ``shift``
     - 10 ns (100 MHz)
     - tester
     - see Scan

The crossbar's ``ig_*`` and ``eg_*`` budgets count from the mean arrival of
``core_clk`` at the block's registers. Balance your tree so that the
crossbar's registers are clocked at that time. The hand-off SDC of each
corner gives this mean, and the early and late arrival of the register
nearest it, counted from ``core_clk`` at the block's pin with no driver on
it (see Constraints). Sign-off times the block with a driver on the pin, so
its figures for run 9 are later:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the registers
     - all ``core_clk`` flip-flops, late
   * - SS
     - 266.4 ps
     - 276.9 to 317.5 ps
   * - TT
     - 199.9 ps
     -
   * - FF
     - 163.1 ps
     - 161.1 to 188.4 ps

The mean is from sign-off's clock check of run 9, which also gives a port
skew of 18.1 ps at the registers of the ``core_clk`` ports and a clock skew
of 36.0 ps. The layouts of run 16 have trees of their own: release 1.1.2's
mean is 263.7 ps at SS, 197.1 ps at TT and 160.4 ps at FF, with a port
skew of 43.1 ps and a clock skew of 56.7 ps, and release 1.2.2's is
250.9 ps, 186.0 ps and 150.4 ps, with a port skew of 18.4 ps and a clock
skew of 37.1 ps. Take the figures of your release from its hand-off SDC. The last column is from the clock report of run 9
(``make clock-report``), with the 5% on-chip variation of the constraints on
the late side.

Port budgets
------------

Each budget is the delay outside the block, as the constraints of each mode
set it. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - counted from
   * - ``rxN_*`` inputs
     - ``rx_lclkN``
     - 450 ps
     - 450 ps
     - the lane clock at the block's pin
   * - ``txN_*`` outputs
     - ``tx_clk``
     - 450 ps
     - 450 ps
     - ``tx_clk`` at the block's pin
   * - ``ig_ready``, ``ig_credit``, ``eg_*`` inputs, ``pm_l1_req``,
       ``cfg_port_id``
     - ``core_clk``
     - 510 ps
     - 510 ps
     - the mean ``core_clk`` arrival at the block's registers
   * - ``ig_*`` outputs, ``eg_gnt``, ``xb_port_ready``, ``pm_l1_ack``
     - ``core_clk``
     - 470 ps
     - 470 ps
     - the mean ``core_clk`` arrival at the block's registers
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain ``i``
     - 100 ps
     - 2 ns
     - that clock at the block's pin

The SerDes launches and captures on the clock that it gives the block, so
its budgets count from the clock pin. The crossbar shares the core clock
tree, so its budgets count from the clock at the registers. The scan ports
carry nothing in ``func``, so they get a token 100 ps there.

The resets are asynchronous. Each one is bounded to 500 ps inside the block,
from its pin to its synchronizer, and has no budget outside it.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, and its changes
are not timed.

Resets
------

Each clock domain has its own active-low reset: ``rst_rx0_n`` to
``rst_rx3_n``, ``rst_core_n`` and ``rst_tx_n``. Each may be asserted alone,
at any time, and released at any time once it has been low for its minimum
length. The block synchronizes every reset itself.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_rxN_n``
     - 16 ``core_clk`` cycles, and 16 ``rx_lclkN`` cycles if that clock
       runs
     - lane N's receiver, which ignores its inputs. The core flushes lane
       N's elastic buffer and treats the lane as not ready until it sees the
       lane out of reset. Deskew then searches again on all lanes, and flits
       in flight are lost and replayed by the partner.
   * - ``rst_core_n``
     - 16 ``core_clk`` cycles
     - ingress buffer, credits, link state (the link initializes again),
       replay store, the core sides of every FIFO. Every elastic buffer and
       the transmit FIFO are flushed.
   * - ``rst_tx_n``
     - 16 ``tx_clk`` cycles and 16 ``core_clk`` cycles
     - the transmit lanes, which drive ``txN_elecidle`` high and zero data.
       The transmit FIFO is flushed, and flits lost are replayed on a Nak or
       by the replay timer.

At power-up every lane clock must run for at least 16 of its cycles while
``rst_core_n`` and that lane's ``rst_rxN_n`` are both low. Each elastic
buffer's write pointer is set only in such a joint reset with its lane clock
running. Without it the pointer keeps its power-up value, so the first write
can step the Gray pointer by several bits, or leave the buffer full until
the next joint reset. A lane whose clock starts later must get its lane
reset and the core reset together, 16 cycles of each clock, once the clock
runs. After power-up a lane reset may be applied while its lane clock is
stopped. The core reset alone clears the configuration registers and the
route table (every entry then reads as invalid).

Core reset and ``xb_port_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` passes a two-flop synchronizer at assertion and at release.

- At assertion, ``xb_port_ready`` falls from a ``core_clk`` flip-flop two to
  three cycles after ``rst_core_n`` falls. The core logic is reset two
  cycles later. ``ig_valid`` and ``eg_gnt`` are low from the cycle in which
  ``xb_port_ready`` falls.
- While ``xb_port_ready`` is low, the crossbar must neither request, stream
  beats nor return credits, and it must discard and retry a flit that it was
  streaming into the port.
- At release, the core leaves reset and ``xb_port_ready`` rises at the same
  ``core_clk`` edge. The port's crossbar credits start at 0, and the
  crossbar returns its whole free space for each VC as pulses on
  ``ig_credit`` once it sees ``xb_port_ready`` high.
- ``pm_l1_ack`` falls with the core reset. A core reset in L1 with
  ``pm_l1_req`` held high is followed by a new L1 entry (L1 below).

``cfg_port_id`` must be steady while ``rst_core_n`` is high.

Quiet time after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a quiet time after ``xb_port_ready`` rises, the port sends init flits
and drops every flit that it receives. The quiet time is a count of
``core_clk`` cycles for each core period, 965.9 ns at 0.9433 ns and 960.8 ns
at 0.8333 ns (specification, Initialization). A flit that the partner sent
before the reset can then reach only the quiet time, never the new
handshake. The link therefore comes up no earlier than the quiet time after
a core reset ends.

The round trip of the link must therefore fit in the quiet time. From a flit
leaving ``txN_data``, through the channel and the partner's receive and
transmit paths, to the partner's answer arriving on ``rxN_data``, it must
take less than 909 ns at every core period. The testbench
measured 13 to 14.2 core cycles from a flit's last word on ``rxN_data`` to
the link control, and up to 27.3 from a grant to the first word on
``txN_data`` with release 1.1 at 0.9433 ns (32.3 at 0.8333 ns, 23.6 with
release 1.0). Those maxima, and the specification's bound for that time of
35 ``tx_clk`` cycles, include a FIFO backlog of granted flits, which the
quiet time never has. A far end of this
design may also send a flit twice more after it, about 17 core cycles. Allow
60 core cycles for these. Of release 1.1's 1,024 cycles at 0.9433 ns they
leave the partner and the channel 964 cycles (909.3 ns), and of the speed
grade's 1,153 cycles at 0.8333 ns they leave 1,093 (910.8 ns). The partner
and the channel do not get faster with the core clock, so a faster grade
keeps the 909 ns and raises its count. The replay timer's reset value is the
same count, because a lone flit's Ack takes the same round trip.

Crossbar
--------

The crossbar must:

- hold each ``eg_req`` until ``eg_gnt`` grants it, however long that takes,
- stream a granted flit's eight beats on consecutive cycles with
  ``eg_valid``, the first 2 to 6 cycles after ``eg_gnt``, with ``eg_first``
  on the first and ``eg_last`` on the eighth, and never pause inside a flit,
- assert ``eg_abort`` in place of the next beat when the flit's source was
  reset (an abort before the first beat cancels the grant),
- take ``ig_*`` beats in cycles with ``ig_valid`` and ``ig_ready`` both
  high,
- return one pulse on ``ig_credit`` for each flit slot that it frees in a
  VC,
- keep the rules of the core reset above,
- meet the port budgets.

SerDes
------

The receive side must deliver one 64-bit word per ``rx_lclkN`` cycle in
which ``rxN_valid`` is high, symbol ``k`` on bits ``[8k+7:8k]``, and mark
every word of a SKP ordered set with ``rxN_os``. The far end must start a
SKP ordered set on all four lanes at once, only before beat 0 of a flit,
and may add or remove SKP groups in it for clock compensation.

The transmit side must take ``txN_data``, ``txN_os`` and ``txN_elecidle``
on ``tx_clk``. ``txN_os`` marks a SKP ordered-set word, which carries a SKP
group in its low half and a SKP_END group (``0xE1 0x00 0x00 0x00``) in its
high half. ``txN_elecidle`` high means electrical idle with zero data, in L1
or during a transmit reset. Between two runs of SKP words the block sends
at least three flits. It may send a flit twice in a row, and after a core
reset it may send pad flits, whose words carry the SKP word's symbols with
``txN_os`` low. A far end of this design drops both, and so must any other
far end.

L1
--

The chip's power management enters and leaves L1 through ``pm_l1_req`` and
``pm_l1_ack``, both on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - you
     - the block
   * - 1
     - raise ``pm_l1_req``
     - stops granting on ``eg_gnt``, sends the flits already granted and
       waits until the partner has acknowledged every numbered flit, or
       until one replay timeout has passed and its replay has been sent,
       and until the transmit FIFO is empty
   * - 2
     -
     - drives ``txN_elecidle`` high on all four lanes, then raises
       ``pm_l1_ack``
   * - 3
     - may stop ``rx_lclk0`` to ``rx_lclk3``
     - runs on ``core_clk`` and ``tx_clk``, which must keep running
   * - 4
     - restart the lane clocks, then lower ``pm_l1_req``
     - leaves electrical idle with a SKP ordered set on all lanes, lowers
       ``pm_l1_ack``, searches for the lane marker again and grants again

You may lower ``pm_l1_req`` before ``pm_l1_ack`` has risen. The block then
returns to normal operation without entering L1. The testbench restarts the
lane clocks 30 ns before it lowers ``pm_l1_req``, and that order is the one
verified.

Two blocks on one link enter L1 each on its own request, in either order.
When the later end's last flits reach the earlier end after that end's idle
flit for its request, the earlier end acknowledges them only after its L1
exit. The later end then enters L1 after one replay timeout with those flits
held for replay, so ``pm_l1_ack`` can take up to ``REPLAY_TIMEOUT`` + 45
core cycles + 66 ``tx_clk`` cycles for one flit (1,139 core cycles at
0.9433 ns, 1,278 at 0.8333 ns, with ``REPLAY_TIMEOUT`` at its reset value;
specification, L1). After both ends have left L1, the earlier end's first
header acknowledges the held flits, or the later end replays them.

A core reset in L1 lowers ``pm_l1_ack`` and takes the block out of L1. If
``pm_l1_req`` stays high, the lanes leave electrical idle and send SKP words
from within the reset or just after it, and the block enters L1 again:
``pm_l1_ack`` rises 14 to 16 ``core_clk`` cycles after ``xb_port_ready``
rises at 0.9433 ns, and 15 to 18 at 0.8333 ns, with the lanes in electrical
idle again before it (specification, L1 after a core reset).

While ``pm_l1_req`` or ``pm_l1_ack`` is high, the crossbar must keep
``core_clk`` running and keep its ``eg_req`` lines held, since no grant comes
until L1 ends. It must go on taking ``ig_*`` beats and returning
``ig_credit``, because the port still delivers the flits that it received
before L1. ``xb_port_ready`` stays high throughout, unless the core is
reset.

Scan
----

The block has 16 scan chains, split by clock domain, so no chain crosses a
clock and no lock-up latch is needed. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The reset synchronizers' flip-flops have an asynchronous
reset and stay out of the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each (run 10)
   * - 0 to 3
     - ``rx_lclk0`` to ``rx_lclk3``
     - 702
   * - 4
     - ``tx_clk``
     - 558 (554 in release 1.0; ECO 1 added four)
   * - 5 to 15
     - ``core_clk``
     - 1,236 or 1,237

To shift, hold ``scan_en`` at 1 and run every clock at 10 ns (100 MHz).
That includes the lane clocks, so your test path must drive ``rx_lclk0`` to
``rx_lclk3`` as well as ``core_clk`` and ``tx_clk``. ``scan_en`` is also the
test enable of every clock gate, so the gates stay open while the chains
shift. The longest chains, 1,237 flip-flops, take 12.37 us to load at
100 MHz. ``scan_in`` may change from the edge of the chain's clock at the
pin until 2 ns after it, and ``scan_out`` settles at the latest 2 ns before
the next edge. In functional use ``scan_en`` must be held at 0.

The scan shift simulation of run 9 (``make scan-shift``) shifted a pattern
through all 16 chains of the routed netlist.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Both are pins on
M9: vertical straps, 0.6 um wide, from y = 1.42 to 150.05 um, ``VDD`` at
x = 7.32 + 4k um and ``VSS`` at x = 5.32 + 4k um in R0, with the vertical
sides of the ring at both ends. M8 straps join them across the block.

Bump map
~~~~~~~~

The block requires the chip's flip-chip bump array over it to feed both
rails evenly. Give each copy 24 bumps of 16 um on a 36 um pitch, ``VDD`` and
``VSS`` alternating as on a checkerboard, so that each rail has a bump every
51 um on the diagonals. The centres, in the block's own coordinates (R0,
origin at the die's south-west corner), are:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 23.6
     - 59.6
     - 95.6
     - 131.6
     - 167.6
     - 203.6
   * - 129.7
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 93.7
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 57.7
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 21.7
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``

Each bump must join every M9 strap of its rail under its pad, four straps
of each rail. The sites and their rails hold in the block's own coordinates
in every orientation, so a copy placed in MX needs the chip's rails
exchanged at the sites against an R0 copy in the same place. Place the
copies so that the chip's array falls on these sites.

Sign-off feeds the static IR-drop analysis at exactly these bumps (the
sign-off configuration's power sources, written by ``make bump-map``). A
sparser array gives more drop. With 16 um bumps on a 50 um checkerboard
(each rail every 71 um on the diagonals, 15 bumps over the block), the
routed layout of run 6 dropped 1.85% on ``VDD`` and 1.57% on ``VSS``,
against 1.28% and 0.80% with the required array, in sign-off runs of the
IR-drop check alone. Runs 7 and 9 have the same grid and bump map, and this
comparison was not repeated on them.

Current
~~~~~~~

Sign-off's power of run 9 gives 58.18 mW at TT (0.70 V) over the testbench's
workload run, both directions at line rate; run 10 (release 1.1) gives
57.26 mW and run 16 57.41 mW (release 1.1.2) and 59.65 mW (release
1.2.2), within 3% of it, so the table keeps run 9's split. The memories' part is their
power estimate, so the totals are estimates.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - current in ``VDD`` and out of ``VSS``
   * - standard cells
     - 45.59 mW
     - 65.1 mA
   * - memories (estimate)
     - 12.58 mW
     - 18.0 mA
   * - one block
     - 58.18 mW
     - 83.1 mA
   * - sixteen blocks
     - 931 mW
     - 1.33 A

In L1 the standard cells of run 9 draw 5.7 mW (8.2 mA), about a tenth of
their full-load power (see the Longitude-LL port idle-power report).

IR drop
~~~~~~~

The drops of the levels of a hierarchy add. The block's own static drop is
limited to 3% of the supply on each rail (21 mV at 0.70 V), measured from
the bump sites on its M9 straps, with its memories at their power
estimates. Your grid, from the supply to those bump sites, may therefore
drop your total allowance less 3% on each rail, carrying the current of all
sixteen copies.

Run 9 measured 1.16% (8.1 mV) on ``VDD`` and 0.79% (5.6 mV) on ``VSS``
with the required bump array, run 10 (release 1.1) 1.15% (8.07 mV) and
0.79% (5.53 mV), and run 16 1.11% (7.76 mV) and 0.79% (5.51 mV) on release
1.1.2 and 1.18% (8.25 mV) and 0.84% (5.90 mV) on release 1.2.2. The worst ``VDD`` node is in the south-west
corner of the lane strip, west of the first column of bumps.

Hand-off views
--------------

``make handoff`` writes the views of one routed block into a folder of its
own. It starts from the finished database of a run and never runs a layout
stage, so you can write the views of an older run by pointing ``BUILD`` at
that run's build folder and ``HANDOFF`` at an empty folder. The figures in
this section come from run 9.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``ll_port.gds``
     - the full layout, with the cells and memories merged in, for the
       chip's GDS
   * - ``ll_port.lef``
     - the abstract for placement and routing: outline, signal pins, the
       ``VDD`` and ``VSS`` straps on M9, and M1 to M8 obstructed over the
       whole block
   * - ``ll_port.def``
     - the routed layout, for checks that need the block's own shapes
   * - ``ll_port.v``
     - the routed netlist without fill and tap cells, for flat timing and
       simulation
   * - ``ll_port_physical.v``
     - the routed netlist with every cell, for LVS
   * - ``ll_port_CORNER.spef``
     - the extracted wires, for flat timing
   * - ``ll_port_MODE_CORNER.lib``
     - the timing model of one mode at one corner
   * - ``ll_port_MODE_CORNER.sdc``
     - the constraints of one mode at one corner

``MODE`` is ``func`` or ``shift``, and ``CORNER`` is ``slow``, ``typical``
or ``fast``, which read the kit's SS, TT and FF cell libraries. Sign-off
times setup at SS and hold at SS and FF, so the typical views are for
reference only.

You can time the block in two ways. For a hierarchical run, read the
Liberty model of the mode and corner, and the matching SDC for the block's
own constraints. For flat timing, read ``ll_port.v`` with the SPEF and SDC
of the same corner. Both ways give the same port slacks (see the check
below).

Timing models
~~~~~~~~~~~~~

The layout tool writes each model in a session that loads one corner
alone, so that no model mixes corners. It times each input of a gate on its
own there, as sign-off's timer does, so that the model takes the same arcs
through the block's complex gates as flat timing. Every arc counts from the block's
clock pin, with the block's clock tree inside the arc. The models leave
out the port drivers, because your tool times the drivers that it places
at the pins.

Constraints
~~~~~~~~~~~

Each hand-off SDC stands alone. It needs no script of the flow, and its
port budgets are plain numbers. The clocks are propagated, the data inputs
are driven by a ``BUFx2_ASAP7_75t_L`` cell, and every output carries
3 fF. The clock ports have no driver, since your clock tree drives them.

The crossbar budgets (510 ps in, 470 ps out) count from the arrival of
``core_clk`` at the block's registers. Each SDC names the register nearest
the mean arrival at its corner and turns the budgets into delays from the
clock pin. An input delay is the budget plus the register's late arrival
for ``-max``, and its early arrival for ``-min``. An output delay is the
budget less the late arrival for ``-max``, and the early arrival negated
for ``-min``.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
     - reference register
     - early / late
     - input delay max / min
     - output delay max / min
   * - slow
     - 249.3 ps
     - ``u_ingress.queue_tail[0]``
     - 228.8 / 269.9 ps
     - 779.9 / 228.8 ps
     - 200.1 / -228.8 ps
   * - typical
     - 187.4 ps
     - ``u_txfifo.g_slice[2].entry[25][62]``
     - 173.0 / 201.8 ps
     - 711.8 / 173.0 ps
     - 268.2 / -173.0 ps
   * - fast
     - 153.0 ps
     - ``u_route.written[151]``
     - 141.3 / 164.7 ps
     - 674.7 / 141.3 ps
     - 305.3 / -141.3 ps

Both modes of a corner have the same arrivals, because the clock gates pass
the clock in both. These arrivals count from ``core_clk`` at the block's pin
with no driver on it. Sign-off drives its clock pins with a
``BUFx2_ASAP7_75t_L`` cell, so its mean arrivals (see Clocks) are 17.3 ps
later at the slow corner, 12.5 ps at the typical and 9.9 ps at the fast
corner.

In ``shift``, ``scan_en`` holds the test enable of all 234 clock gates at
1 (222 on ``core_clk`` and three on each lane clock). Sign-off passes the
clock through an open gate, but a plain OpenSTA reading does not: with the
test enable constant, it disables the gate's unconditional ``CLK`` to
``GCLK`` arc, which alone carries the rising edge, so the registers behind
the gates would have no clock. Each shift SDC therefore gives every gate
output a generated clock, named after its master (for example
``core_clk_gated_u_tx_u_gate_u_icg``), with the master's arrival at that
output as source latency, measured at that corner. A register behind a
gate then gets the same clock arrival as sign-off gives it through the gate
(on run 7, 208.5 / 243.3 ps at ``u_tx.in_data[131]`` at the slow corner
either way).
The exceptions on each clock (``core_clk*``, ``rx_lclkN*``) cover its gated
clocks by name.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` compares the views with the routed block. The pin
check finds every pin shape of the layout in the abstract, on the same
layer, edge and rectangle. The timing check reads each model in a wrapper
and compares every port's worst setup and hold slack through it with flat
timing of ``ll_port.v`` and its SPEF, both in OpenROAD with the same SDC.
A port passes when the two slacks agree within 5 ps, or when neither side
times it. The clock ports are left to the arcs, and ``scan_en`` is held
constant. The check ends with one line that gives the verdict of all
views, the number of failing results and the cause of each listed one.
The table gives the check's results on run 9.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - largest difference
     - result
   * - pins
     - 1,184 pins
     - none
     - pass
   * - ``func`` slow
     - 2,336 slacks
     - 0.99 ps (``ig_data[143]`` setup)
     - pass
   * - ``func`` typical
     - 2,336 slacks
     - 0.42 ps (``scan_out[1]`` setup)
     - pass
   * - ``func`` fast
     - 2,336 slacks
     - 0.43 ps (``scan_out[4]`` setup)
     - pass
   * - ``shift`` slow
     - 2,336 slacks
     - 0.99 ps (``ig_data[143]`` setup)
     - pass
   * - ``shift`` typical
     - 2,336 slacks
     - 0.43 ps (``scan_out[1]`` setup)
     - pass
   * - ``shift`` fast
     - 2,336 slacks
     - 0.43 ps (``scan_out[4]`` setup)
     - pass

The six resets are listed with both figures and not judged (see below).
``make handoff-check-bad`` and ``make handoff-sdc-bad`` show the pin check
and the SDC generator failing on broken inputs.

Known limits
~~~~~~~~~~~~

- The 500 ps bound on each reset, from its pin to its synchronizer, ignores
  clock latency. A model folds the clock tree into its arcs, so it cannot
  carry that bound. Time the resets flat, or hold them to the bound in your
  own constraints.
- The kit has one set of RC rules, so the three SPEF files hold the same
  wires. Only the cell libraries differ between corners.
- The memories have a typical view only, which every corner reads with a
  10% derate. Their arcs, and every model arc through them, are estimates.
