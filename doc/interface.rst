Longitude-LL port interface
===========================

This document gives every port of ``ll_port`` and every configuration
register, with what you see on them and what happens where two requests
meet on one address or resource. The functional rules behind them are in
the Longitude-LL port specification.

Ports
-----

All outputs come from registers. ``ig_valid`` and ``eg_gnt`` pass one AND
gate with the ``xb_port_ready`` register, so that neither is offered in the
two cycles between ``xb_port_ready`` falling and the core reset. Input budgets count from the mean clock arrival
at the registers for the crossbar links, and from the clock pin for the
SerDes lanes, as the timing table below gives.

SerDes, south edge
~~~~~~~~~~~~~~~~~~

Lane ``N`` runs from 0 in the west to 3 in the east.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_lclkN``
     - in
     - 1
     -
     - recovered clock of lane N, 999.7 ps at the fastest
   * - ``rst_rxN_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``rxN_data``
     - in
     - 64
     - ``rx_lclkN``
     - lane word; symbol ``k`` on bits ``[8k+7:8k]``
   * - ``rxN_valid``
     - in
     - 1
     - ``rx_lclkN``
     - the word is present this cycle
   * - ``rxN_os``
     - in
     - 1
     - ``rx_lclkN``
     - the word belongs to a SKP ordered set
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 1000 ps
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``txN_data``
     - out
     - 64
     - ``tx_clk``
     - lane word, one every cycle outside electrical idle
   * - ``txN_os``
     - out
     - 1
     - ``tx_clk``
     - the word is a SKP ordered-set word
   * - ``txN_elecidle``
     - out
     - 1
     - ``tx_clk``
     - lane in electrical idle (L1 or transmit reset); data is 0

Crossbar, north edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 943.3 ps
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``xb_port_ready``
     - out
     - 1
     - the core is out of reset; low stops all crossbar traffic
   * - ``ig_valid``
     - out
     - 1
     - a beat is offered on ``ig_data``
   * - ``ig_ready``
     - in
     - 1
     - the crossbar takes the beat offered in this cycle
   * - ``ig_data``
     - out
     - 256
     - beat of the flit, corrected, bytes as received
   * - ``ig_first``, ``ig_last``
     - out
     - 1, 1
     - first and eighth beat of a flit
   * - ``ig_dest``
     - out
     - 4
     - egress port from the route table; steady for the whole flit
   * - ``ig_vc``
     - out
     - 2
     - output VC from ``VC_REMAP``; steady for the whole flit
   * - ``ig_credit``
     - in
     - 4
     - one pulse returns one flit credit of that VC
   * - ``eg_req``
     - in
     - 16
     - source ``s`` has a flit for this port; held until granted
   * - ``eg_req_vc``
     - in
     - 32
     - VC of source ``s``'s flit on bits ``[2s+1:2s]``
   * - ``eg_gnt``
     - out
     - 16
     - one-hot grant, one cycle long
   * - ``eg_valid``
     - in
     - 1
     - a beat of the granted flit is on ``eg_data``
   * - ``eg_data``
     - in
     - 256
     - beat of the granted flit
   * - ``eg_first``, ``eg_last``
     - in
     - 1, 1
     - first and eighth beat of the flit
   * - ``eg_abort``
     - in
     - 1
     - the granted flit's source was reset: its remaining beats never come
   * - ``pm_l1_req``
     - in
     - 1
     - request to enter L1; low requests L0
   * - ``pm_l1_ack``
     - out
     - 1
     - the transmit lanes are idle and every flit is acknowledged
   * - ``cfg_port_id``
     - in
     - 12
     - this port's ID, a strap that is steady while ``rst_core_n`` is high

Scan, west edge
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift; also the test enable of every clock gate. Held at 0 in
       functional use
   * - ``scan_in``
     - in
     - 16
     - chain inputs: 0 to 3 lanes, 4 ``tx_clk``, 5 to 15 ``core_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs, in the same order

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - counted from
   * - ``rxN_*``
     - ``rx_lclkN``
     - 0 to 450 ps
     -
     - the clock pin
   * - ``txN_*``
     - ``tx_clk``
     -
     - 0 to 450 ps
     - the clock pin
   * - ``ig_*``, ``eg_*``
     - ``core_clk``
     - 0 to 510 ps
     - 0 to 470 ps
     - the mean clock arrival at the registers
   * - ``xb_port_ready``
     - ``core_clk``
     -
     - 0 to 470 ps
     - the mean clock arrival at the registers

Crossbar handshakes
-------------------

A beat on ``ig_*`` moves in a cycle in which ``ig_valid`` and ``ig_ready``
are both high. ``ig_data``, ``ig_first``, ``ig_last``, ``ig_dest`` and
``ig_vc`` hold while ``ig_valid`` is high and ``ig_ready`` is low. The port
starts a flit only with a crossbar credit for its output VC.

A request on ``eg_req`` is held until ``eg_gnt`` grants it. After a grant
the crossbar streams the flit's eight beats on consecutive cycles with
``eg_valid`` high, the first between 2 and 6 cycles after the grant. It may
end the flit early with ``eg_abort`` in place of a beat. The abort takes the
place of every remaining beat: ``eg_*`` carries nothing else until the cycle
in which the aborted flit's eighth beat would have come, so the next flit's
first beat comes at the earliest in the cycle after that. The port fills the
aborted flit's remaining beats in those cycles. The port never stalls
``eg_*``.

While ``xb_port_ready`` is low the crossbar neither requests, streams beats
nor returns credits, and it discards and retries a flit that it was
streaming into the port.

Configuration registers
-----------------------

Registers are written in-band by configuration-write flits (see the
specification). They cannot be read back.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - ``0x0000`` to ``0x0FFF``
     - ``ROUTE[d]``
     - 7:0
     - invalid
     - route entry for DPID ``d``: bit 0 valid, bits 4:1 egress port, bits
       7:5 reserved
   * - ``0x1000``
     - ``VC_REMAP``
     - 31:0
     - ``0xE4E4E4E4``
     - output VC of message class ``c`` on bits ``[2c+1:2c]``
   * - ``0x1001``
     - ``REPLAY_TIMEOUT``
     - 15:0
     - 1024
     - replay timer limit in core cycles; 0 stops the timer

Writes to other addresses are ignored. A configuration write takes effect
for every flit received after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - route-table port
     - a lookup and a configuration read-modify-write
     - never in the same cycle: each flit reads at stage 6 (a flit to the
       port's own ID reads its configuration word again at stage 7) and a
       configuration write is written at stage 8, counted from the flit's own
       last beat, and flits are eight cycles apart. A flit sees every write
       of the flits before it, including a write to its own entry or to
       another entry of the same word by the flit just before it.
   * - ingress slots and free list
     - a slot taken at beat 0 and a slot freed in the same cycle
     - the freed slot is free in the next cycle; the slot taken comes from
       the slots free in this cycle, lowest index first
   * - replay store
     - a first transmission's write and a replay read
     - never together: no flit is granted while a replay is pending or
       running, and a replay waits until the granted flits are sent
   * - partner credit of one VC
     - a grant spends it and a received header returns one in the same cycle
     - both take effect; the grant is checked against the count before the
       return
   * - crossbar credit of one VC
     - ``ig_first`` spends one and ``ig_credit`` returns one in the same
       cycle
     - both take effect; the count is unchanged
   * - ``eg_gnt``
     - two sources request in the same cycle
     - one grant, to the first requesting source after the last one
       granted, counting upward and wrapping
   * - ``VC_REMAP``, ``REPLAY_TIMEOUT``
     - a configuration write and the next flit
     - the next flit sees the new value
   * - route entry
     - a configuration write to entry ``d`` and the next flit to ``d``
     - the next flit is routed by the new entry
