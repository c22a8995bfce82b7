Longitude-LL port integration notes
===================================

``ll_port`` is delivered as one flat hard macro, and the switch places
sixteen copies of it around the crossbar. These notes tell you what you
receive, how to place and connect each copy, and what the crossbar and the
SerDes must do at its ports. The ports themselves are tabled in the
Longitude-LL port interface.

Deliverables
------------

The Makefile builds every view from a clean checkout.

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
   * - Gray-bus report
     - arrival and spread of every Gray pointer bit at its first
       synchronizer
   * - idle-power report
     - standard-cell power in L1 with no traffic, against full load, at TT

The memories have typical-only timing views and no power model. Every
figure that rests on them, in the Liberty views and the reports, is an
estimate and carries the 10% derate.

Placing the block
-----------------

- Use R0, MX, MY or R180 only, so that the block's routing tracks line up
  with yours. With the crossbar at the die centre, you can place the copies
  in rows south of it in R0 and north of it in MX, so that the crossbar
  edge faces the crossbar and the lane pins face the SerDes.
- MY and R180 put lane 0 in the east. Use them only where the PHY's lane
  order is mirrored as well.
- The crossbar pins are on the block's north edge, the SerDes pins on its
  south edge in the PHY's lane order, and the scan pins on its west edge.
  The east edge has no pins.
- The block uses every layer from M1 to M9. Route nothing across it, and
  connect only to its pins.
- The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. Feed them
  from bump sites over the block (see IR drop below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - what to provide
   * - ``core_clk``
     - 943.3 ps
     - switch clock tree, shared with the crossbar
     - balance your tree so that the block's registers (its pin plus its
       own insertion, given in the Liberty view) are clocked with the
       crossbar's registers. The ``ig_*`` and ``eg_*`` budgets count from
       that mean arrival.
   * - ``rx_lclk0`` to ``rx_lclk3``
     - 999.7 ps at the fastest
     - SerDes, recovered
     - the clock that launches the lane's data
   * - ``tx_clk``
     - 1000 ps
     - SerDes transmit PLL
     - the clock that captures the transmit data
   * - every clock in ``shift``
     - 10 ns
     - tester
     - see Scan below

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_rxN_n``
     - 16 ``core_clk`` cycles, and 16 ``rx_lclkN`` cycles if it runs
     - lane N is flushed and deskew searches again
   * - ``rst_core_n``
     - 16 ``core_clk`` cycles
     - ``xb_port_ready`` falls, then the core is cleared and the link
       initializes again
   * - ``rst_tx_n``
     - 16 ``tx_clk`` cycles and 16 ``core_clk`` cycles
     - the transmit lanes go to electrical idle and the transmit FIFO is
       flushed

Each reset may be asserted alone, at any time.

Crossbar
--------

The crossbar must:

- hold each ``eg_req`` until ``eg_gnt`` grants it,
- stream a granted flit's eight beats on consecutive cycles with
  ``eg_valid``, the first 2 to 6 cycles after ``eg_gnt``, with
  ``eg_first`` on the first and ``eg_last`` on the eighth, and never pause
  inside a flit,
- assert ``eg_abort`` in place of the next beat when the flit's source was
  reset (an abort before the first beat cancels the grant),
- take ``ig_*`` beats in cycles with ``ig_valid`` and ``ig_ready`` both
  high,
- return one pulse on ``ig_credit`` for each flit slot that it frees in a
  VC, starting with its whole free space for each VC once
  ``xb_port_ready`` rises,
- while ``xb_port_ready`` is low, neither request, stream beats nor return
  credits, and discard and retry a flit that it was streaming into the
  port,
- meet the port budgets (inputs 510 ps, outputs 470 ps),
- keep ``cfg_port_id`` steady while ``rst_core_n`` is high.

``xb_port_ready`` comes from an ordinary ``core_clk`` flip-flop, so you
can time it like any other output of the block.

SerDes
------

The receive side must:

- deliver one 64-bit word per ``rx_lclkN`` cycle in which ``rxN_valid`` is
  high, symbol ``k`` on bits ``[8k+7:8k]``, within 450 ps of the clock at
  the pin,
- mark every word of a SKP ordered set with ``rxN_os``.

The far end must start a SKP ordered set on all four lanes at once, only
before beat 0 of a flit, and may add or remove SKP groups in it for clock
compensation.

The transmit side must take ``txN_data``, ``txN_os`` and ``txN_elecidle``
on ``tx_clk``. The block keeps them stable from 450 ps before each edge at
the pin until that edge. ``txN_os`` marks a SKP ordered-set word, which
carries a SKP group in its low half and a SKP_END group
(``0xE1 0x00 0x00 0x00``) in its high half. ``txN_elecidle`` high means
electrical idle with zero data, in L1 or during a transmit reset.

In L1 the SerDes may stop the lane clocks once ``pm_l1_ack`` is high.
``tx_clk`` must keep running.

The link partner
----------------

After a core reset the block ignores every flit it receives for 1,024 core
cycles (the quiet time in the specification's section on initialization),
so that no flit sent before the reset can reach the new handshake. The
round trip of the link must be shorter: from a flit leaving ``txN_data``,
through the channel and the partner's receive and transmit paths, to the
partner's answer arriving on ``rxN_data``, less than 1,024 core cycles less
the block's own paths. The testbench measured 13 to 14 core cycles from a
flit's last word on ``rxN_data`` to the link control, and at least 11 from
a grant to the first beat on ``txN_data``; allow 40 for the two. The link
comes up no earlier than 1,024 core cycles after the core reset ends, which
is when ``xb_port_ready`` rises.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - clock
   * - 0 to 3
     - lanes 0 to 3
     - ``rx_lclk0`` to ``rx_lclk3``
   * - 4
     - transmit
     - ``tx_clk``
   * - 5 to 15
     - core
     - ``core_clk``

In the ``shift`` mode ``scan_en`` is high and every clock runs at 10 ns
(100 MHz). That includes the lane clocks, so your test path must be able to
drive ``rx_lclk0`` to ``rx_lclk3`` as well as ``core_clk`` and ``tx_clk``.
No chain crosses a clock, so no lock-up latch is needed. ``scan_en`` is also
the test enable of every clock gate, and it must be held at 0 in functional
use. The longest chain is about 1,000 flip-flops (estimate), about 11 us
per load.

IR drop
-------

The drops of the levels of a hierarchy add. The block's static drop stays
within 3% of the supply on each rail, measured from bump sites on its M9
straps with its macros at their power estimates. Until you give the bump
map, the analysis assumes sites on a 72 um grid, alternating ``VDD`` and
``VSS``. Your own grid, from the supply to those sites, must then stay
within your total allowance less the block's 3%, carrying the current of
all sixteen copies.
