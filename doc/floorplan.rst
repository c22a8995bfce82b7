Longitude-LL port floorplan and clocking
========================================

The block is one flat level, ``ll_port``, laid out so that the data follows
short, straight paths. Lane data enters at the south edge, is aligned just
above the lane slices, is checked in the centre and leaves north to the
crossbar from the ingress register files in the north-west. Flits from the
crossbar enter in the north-east, pass the transmitter beside the replay
store on the east edge, and return south into the transmit FIFO slices
beside their lane pins.

The floorplan script takes the synthesized cell area and computes the
outline by the rule below. The first table shows the rule on the plan's
estimate. The second gives the outline that the flow computed from the
synthesis at ``EB_DEPTH`` 8 (run record "Run 1").

.. list-table:: Outline of the built layout
   :header-rows: 1

   * - item
     - figure
   * - cells at the floorplan
     - 10,871.5 um2
   * - macros
     - 5,337.0 um2
   * - core
     - 218.592 x 142.830 um (31,221.5 um2)
   * - die
     - 227.232 x 151.470 um (34,419.3 um2)
   * - starting utilization
     - 51.9%

Outline
-------

The die is a 3:2 rectangle with its long edges north and south, and the
core sits 4.32 um inside it on every side. The core is sized so that the
cells and macros fill 52% of it at the start of placement. The height is
rounded to whole rows (0.27 um) and the width to whole sites (0.054 um).

.. list-table:: Outline from the estimate
   :header-rows: 1

   * - item
     - figure
   * - cells
     - about 59,000, of which about 16,000 are flip-flops
   * - flip-flops at 0.37 um2 (a scan flip-flop)
     - 5,920 um2
   * - other cells at 0.1 um2
     - 4,300 um2
   * - macros (table below)
     - 5,337 um2
   * - cells and macros
     - 15,557 um2
   * - core area at 52%
     - about 29,900 um2
   * - die
     - about 222.8 x 148.5 um
   * - core
     - about 214.1 x 139.9 um

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 1
     - 16.72 x 84.00
     - 1,404.5
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - 2,809.0
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 1,123.6
   * - total
     - 9
     -
     - 5,337.1

Hold buffers on the macro inputs are not in the estimate and add about one
point of utilization (see the sizes and margins document).

Placement
---------

The sketch shows the core, north up, roughly to scale. RT is the route
table, RF the four ingress register files and RP the four replay macros.

::

          ig_* pins              core_clk xb_* pm_* cfg_*         eg_* pins
    +------------------------------------------------------------------------+
    |      |   |RF0|   |RF1|   |RF2|   |RF3|              |     |      |     |
    |  RT  |  route unit and              egress arbiter  |  RP |      |  RP |
    |      |  ingress control, ig_* register              |     |      |     |
    |      |                                              |-----|      |-----|
    |      |     flit checker         transmitter and     |  RP |      |  RP |
    |      |                          CRC/FEC generator   |     |      |     |
    |      |                deskew                        |     |      |     |
    +-----------------+-----------------+-----------------+------------------+
    |  lane 0 slice   |  lane 1 slice   |  lane 2 slice   |  lane 3 slice    |
    +-----------------+-----------------+-----------------+------------------+
       rx0_* tx0_*       rx1_* tx1_*  tx_clk  rx2_* tx2_*     rx3_* tx3_*

South strip
~~~~~~~~~~~

The bottom 45 um of the core is the lane strip, four slices of about 53 um
in the PHY's lane order, lane 0 in the west. Each slice holds its lane's
receiver, elastic buffer with both of its pointer synchronizers, its 64-bit
slice of the transmit FIFO with the first-beat flags, and its transmit lane.
The transmit FIFO's shared pointers and their two synchronizers sit at the
centre of the strip, between lanes 1 and 2, beside the ``tx_clk`` pin. From the
estimate the strip is filled to about 58%, a little above the block's
average, which its mostly local wiring allows.

Because every pointer and its synchronizers stay inside one slice, or at
the strip centre for the transmit FIFO, each Gray bus is a few tens of
micrometres long. That keeps it well inside the 500 ps arrival limit and the
100 ps spread limit.

Deskew sits above the strip at its centre, where the four 64-bit lane buses
meet.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - orientation
     - place
     - pins face
   * - route table (``u_table``)
     - MY
     - west edge, flush with it, directly above the south strip
     - east, toward the route unit
   * - ingress register files (``u_rf0`` to ``u_rf3``)
     - MY
     - north edge, flush with it, in a row under the ``ig_*`` pins, east of
       the route table's channel
     - east
   * - replay store (``u_replay0`` to ``u_replay3``)
     - R0
     - east edge, two columns of two above the south strip, 4 um apart in
       a column, the east column flush with the edge
     - west

The macros' pins all lie on one long side, the west side in R0. Only R0
and MY are used, which put the pins west or east, and each macro faces the
logic that drives it.

- The route table is read by the route unit at stage 6 with an address
  from the checker. Its pins face east, into the route unit, which sits
  between it and the flit checker.
- The register files' write logic (beats from deskew) and read logic
  (the ``ig_data`` register) lie south and east of them. Their pins face
  east, and each channel opens south onto that logic.
- The replay store is written and read only by the transmitter, which
  sits west of it. The west column's pins face the transmitter directly,
  and the east column's pins face the channel between the columns.

Logic
~~~~~

The flit checker, the largest unit, fills the centre between deskew and the
ingress buffer. The route unit and the ingress control sit between the
route table and the register files. The egress arbiter sits under the
``eg_*`` pins, and link control near the ``xb_*`` and ``pm_*`` pins at the
north centre. The transmitter and the CRC/FEC generator sit between the
replay store and the transmit FIFO slices, so the 256-bit beat goes south
once, into the strip.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - order
   * - north, western 44%
     - ``ig_*``
     - 270
     -
   * - north, central 12%
     - ``core_clk``, ``rst_core_n``, ``xb_port_ready``, ``pm_*``,
       ``cfg_port_id``
     - 17
     -
   * - north, eastern 44%
     - ``eg_*``
     - 324
     -
   * - south, over each lane slice
     - ``rx_lclkN``, ``rst_rxN_n``, ``rxN_*`` in the slice's west half,
       ``txN_*`` in its east half
     - 134 per lane
     - lane 0 west to lane 3 east
   * - south, within 2 um of the centre
     - ``tx_clk``, ``rst_tx_n``
     - 2
     -
   * - west
     - ``scan_*``
     - 33
     -
   * - east
     - none
     -
     -

North and south pins are on M5, west pins on M4. The densest group, the
324 ``eg_*`` pins in about 94 um, leaves one pin in every six M5 tracks
(0.29 um apart), so the pin edges have room to spare.

Halos and channels
------------------

Every macro input needs about 50 ps of hold delay at the fast corner,
because the macros' views give 50 ps of hold on every input (55 ps with the
10% derate for their typical-only views) and a register drives each input
directly. The smallest hold buffer gives about 10 ps there, so each input
takes about five of them, about 0.3 um2. A register file's 144 inputs then
need about 42 um2, or some 2 um of its 33.6 um pin edge at 60% density.

- Every macro has a 2 um halo in which no cell is placed.
- The pin side of every macro gets a 10 um channel for the pins' escape
  routing and the hold buffers. A soft blockage keeps the placer out of an
  open channel, so the buffers that repair adds after the clock tree find
  room beside the pins.
- Where a channel faces another macro (between the register files,
  between the route table and the first of them, and between the replay
  columns), its rows are removed and it carries routes only. Rows that
  short would get no well taps and could not reach the M9 straps. The hold
  buffers of those macros stand where the channel opens out.

The macros block M1 to M4 only. Signals cross them on M5 to M7, for
example the ``eg_*`` nets over the replay store and the east replay
column's nets over the west column.

Clocks
------

.. list-table:: Clock trees
   :header-rows: 1

   * - clock
     - enters
     - structure
     - sinks (estimate)
   * - ``core_clk``
     - north centre
     - trunk to the centroid of its sinks, then the tree, with coarse gates
       at the second level
     - about 11,500 and the macros
   * - ``rx_lclk0`` to ``rx_lclk3``
     - south, in the lane's pin group
     - a small local tree in the lane's slice
     - about 1,000 each
   * - ``tx_clk``
     - south, between lanes 1 and 2
     - a spine east and west along the strip
     - about 550

The targets are 300 ps insertion and 60 ps skew in every domain, against
limits of 350 ps and 80 ps. Clock buffers are LVT. Clock nets route on M5
to M7 with a double-spacing rule, apart from the last short hop to each
sink. The plan's double width cannot be drawn in this kit: its rules forbid
widths that are even multiples of the minimum on M4 to M7, and the router's
width table offers five times the minimum as the next width.

Core clock gating
~~~~~~~~~~~~~~~~~

The plan places five coarse clock gates at the second level of the
``core_clk`` tree. Four are built, one for each of these datapath groups:

- deskew,
- flit checker,
- transmitter with the CRC/FEC generator,
- transmit FIFO write.

The ingress buffer has no coarse gate, because it writes its register files
straight from deskew. Synthesis adds fine gates on the registers with an
enable.

A gate at the second level sees its clock about half an insertion delay
before the registers do. An enable computed in the same cycle would lose
that time and the gate's setup, so each enable comes straight from a
flip-flop placed beside its gate and is computed a cycle early. Control,
credits, the egress arbiter, link control and every synchronizer stay on
the free-running tree.

In L1 the lane clocks stop, ``core_clk`` and ``tx_clk`` keep running, and
the four gates stay closed. The idle power is then the free-running part of
the tree, the control logic and leakage. The target is 15% of the
full-load standard-cell power or less at TT, measured by the idle power
report.

Lane and transmit clocks
~~~~~~~~~~~~~~~~~~~~~~~~

The SerDes launches data on the clock that it gives the block, and its
inputs have a minimum delay of 0 from the clock pin. Every picosecond of
insertion in a lane tree must therefore be paid back as hold delay on the
lane's 66 inputs, so keep each lane tree as short as its sinks allow.

The transmit outputs are budgeted from ``tx_clk`` at the pin as well. The
insertion of the ``tx_clk`` tree, the clock-to-output and the wire to the
pin must fit in 520 ps (the 1000 ps period less the 450 ps output delay
and the 30 ps uncertainty).

Power grid
----------

Supply metal is on M8 (horizontal) and M9 (vertical) only, and signals
use M1 to M7.

- The cell rails run on M1 and M2 along the rows.
- M9 straps, 0.6 um wide, cross the rows with a strap of each net every
  4 um. A via stack joins each strap to every rail of its net that it
  crosses. The straps stay under 0.64 um because the stack takes the
  strap's width on M7, whose widest wire is 0.64 um.
- M8 straps, 0.24 um wide, run along the rows, each centred on a rail of
  its own net, with a strap of each net every six rows (1.62 um) and the
  two nets three rows apart. They join every M9 strap of their net and
  carry current sideways between the straps under the bumps and the
  others. A wider M8 strap would cover rails of the other net, whose stacks
  it would block along their whole length.
- A ring of M8 and M9 round the core ends the straps.
- Over each macro, via stacks from the M9 straps reach the macro's M4
  supply pins, and the M8 straps run on over the macro in line with those
  beside it. Stacks that an M8 strap of the other net would cross are left
  out. With a strap of each net every 4 um, even the narrowest macro
  (8.36 um) has two M9 straps of each net across it.
- The M9 straps are the block's supply pins, ``VDD`` and ``VSS``.

Each macro is moved east or west by whole steps of 0.144 um, which keep its
pins on the tracks, until the ends of the rails beside it and the ends of
its supply pins lie at least 0.1 um clear of any M9 strap. A strap over such
an end cuts the via stack there to part of its width, and the kit's rules
forbid most widths of the cut pieces (run 3 had 36 such markers on M5). The
power-grid stage stops on any stack piece on M5 to M7 whose width is an even
multiple of the layer's minimum width.

Static IR drop is analysed with the supply fed only at the chip's bumps
on the M9 straps, not along the whole strap. The block requires a flip-chip
array of 16 um bumps on a 36 um pitch over it, ``VDD`` and ``VSS``
alternating as on a checkerboard, so that each rail has a bump every 51 um
on the diagonals (the integration notes, section Power, give the
positions). Each bump feeds every strap of its rail under its pad. The
limit is 3% per rail (21 mV at the TT supply of 0.70 V). The macros have no
power model, so their power is taken as the estimate below, and sign-off
reads their timing views without the kit's placeholder power figures.

.. list-table:: Macro power estimates
   :header-rows: 1

   * - macro
     - each
     - total
   * - ``fakeram_256x128``
     - 2.5 mW
     - 2.5 mW
   * - ``fakeram_256x64``
     - 1.5 mW
     - 6.0 mW
   * - ``fakeregfile_128x64``
     - 1.0 mW
     - 4.0 mW

Threshold voltages
------------------

LVT is the default flavour, and flip-flops stay LVT. RVT is used off the
critical paths, where it saves leakage and idle power. SLVT is used only
where a path needs it, and at most 35% of the cells may be SLVT. The first
candidate is the CRC correction term at receive stage 5, the deepest logic
in the checker.

Scan chains
-----------

The 16 chains are split by clock domain, so no chain crosses a clock and no
lock-up latch is needed. Each chain is stitched by location within its
domain after the first global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops (run 2)
   * - 0 to 3
     - ``rx_lclk0`` to ``rx_lclk3``
     - 701 each
   * - 4
     - ``tx_clk``
     - 554
   * - 5 to 15
     - ``core_clk``
     - 1,234 each (13,574 in all)

The flip-flops of the reset synchronizers have an asynchronous reset and
stay out of scan. No chain ends on the first stage of a synchronizer. The
scan ports are on the west edge. At 100 MHz the longest chain shifts in
12.3 us. The chain lengths are those that the flow's stitching reported for
run 2 (``EB_DEPTH`` 8).
