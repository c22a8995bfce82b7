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
two cycles between ``xb_port_ready`` falling and the core reset. Input
budgets count from the mean clock arrival at the registers for the crossbar
links, and from the clock pin for the SerDes lanes, as the timing table
below gives.

The port has no status output and no readable register. Link state,
alignment, overflows and errors are seen at the ports only through their
effects on the flits, headers and handshakes, as the specification
describes. For verification, the internal points in the last table of this
document can be probed.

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
     - beat of the flit in received byte order: bytes 0 to 249 corrected,
       the FEC check bytes 250 to 255 as received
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
     - the granted flit's source was reset: its remaining beats never come.
       Comes with ``eg_valid`` low, in place of a beat
   * - ``pm_l1_req``
     - in
     - 1
     - request to enter L1; low requests L0
   * - ``pm_l1_ack``
     - out
     - 1
     - the transmit lanes are idle. Every flit is acknowledged, or held for
       replay after a replay timeout in the L1 request (specification, L1)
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
     - chain outputs, in the same order. Tied to 0 in the RTL, because the
       chains are stitched in the layout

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
   * - ``ig_*``, ``eg_*``, ``pm_*``, ``cfg_port_id``
     - ``core_clk``
     - 0 to 510 ps
     - 0 to 470 ps
     - the mean clock arrival at the registers
   * - ``xb_port_ready``
     - ``core_clk``
     -
     - 0 to 470 ps
     - the mean clock arrival at the registers
   * - ``scan_in``, ``scan_out`` (``func``)
     - the chain's domain clock
     - 0 to 100 ps
     - 0 to 100 ps
     - the ideal clock edge
   * - ``scan_in``, ``scan_out`` (``shift``, 10 ns clocks)
     - the chain's domain clock
     - 0 to 2000 ps
     - 0 to 2000 ps
     - the ideal clock edge

``rst_*_n`` are asynchronous to every clock, and ``scan_en`` is static in
each mode. The chains are
0 to 3 on ``rx_lclk0`` to ``rx_lclk3``, 4 on ``tx_clk`` and 5 to 15 on
``core_clk``.

Crossbar handshakes
-------------------

A beat on ``ig_*`` moves in a cycle in which ``ig_valid`` and ``ig_ready``
are both high. ``ig_data``, ``ig_first``, ``ig_last``, ``ig_dest`` and
``ig_vc`` hold while ``ig_valid`` is high and ``ig_ready`` is low. The port
starts a flit only with a crossbar credit for its output VC. A credit
returned with ``ig_credit`` in cycle n can start a flit with ``ig_first`` in
cycle n+3 at the earliest. The time from a flit's arrival to ``ig_valid``
is given in the specification (Pipeline and latency).

A request on ``eg_req`` is held until ``eg_gnt`` grants it, and
``eg_req_vc`` of that source holds with it. A source may raise its next
request from the cycle after its grant. Grants are at least eight cycles
apart, so the port never takes that request for the one already granted. The grant comes with ``eg_gnt``
two cycles after ``eg_req`` rises at the earliest. The specification
(Egress arbiter) gives when it comes, and how it follows the link state and
``pm_l1_req``.

After a grant the crossbar streams the flit's eight beats on consecutive cycles with
``eg_valid`` high, the first between 2 and 6 cycles after the grant. It may
end the flit early with ``eg_abort`` in place of a beat, with ``eg_valid``
low in that cycle. The abort takes the
place of every remaining beat: ``eg_*`` carries nothing else until the cycle
in which the aborted flit's eighth beat would have come, so the next flit's
first beat comes at the earliest in the cycle after that. The port fills the
aborted flit's remaining beats in those cycles. The port never stalls
``eg_*``. The earliest and latest time from the grant, and from the first
beat, to the flit's first word on ``txN_data`` are given in the
specification (Transmitter).

While ``xb_port_ready`` is low the crossbar neither requests, streams beats
nor returns credits, and it discards and retries a flit that it was
streaming into the port.

``pm_l1_req`` is a level. The port raises ``pm_l1_ack`` once the transmit
lanes are in electrical idle, and lowers it after ``pm_l1_req`` falls and the
lanes have left electrical idle, or with a core reset. ``pm_l1_ack`` can
still rise in the second cycle after ``pm_l1_req`` falls, and then falls as
on any L1 exit.
Keep the lane clocks running until ``pm_l1_ack`` is high, and restart them
before you lower ``pm_l1_req``. The specification (L1) gives the rules in
each link state.

Credits
-------

Two sets of credits cross the ports. Both count whole flits, one counter for
each of four VCs.

Link credits
~~~~~~~~~~~~

The partner's credits for the port's ingress buffer are 15: one reserved
for each link VC and 11 shared. The port returns them in the header of
every flit it sends on ``txN_data``, as the running counts ``freed0`` to
``freed3`` (one for each link VC, modulo 256, since the port's link state was
last cleared). They are 0 in every header sent outside ACTIVE. The table
gives when a flit that the port receives is counted.

.. list-table:: Freed counts for received flits
   :header-rows: 1

   * - flit received (good unless stated)
     - counted in the freed count of its link VC
   * - accepted payload with a valid route entry
     - when the crossbar takes its last beat (``ig_valid``, ``ig_ready`` and
       ``ig_last`` high); in every header the port builds from two cycles
       later
   * - accepted null flit, configuration write, or payload with an invalid
       route entry
     - at stage 7 of the flit
   * - bad (CRC or FEC failure) or cut short by a marker
     - never. The partner replays it, and its accepted copy is counted
   * - payload or null flit ahead of the expected sequence number
     - never. The copy that the replay brings in order is counted
   * - duplicate (behind the expected number)
     - never, because the accepted original was counted
   * - idle or init
     - never, because it takes no credit

A flit corrected by FEC is good. A freed count that changes while
``pm_l1_req`` is high reaches the partner in the first header after L1 exit.

The port spends the partner's credits by the same rule in the other
direction (see the specification, Credits). It counts a flit of VC ``v`` from
the grant, and takes its freed counts from the headers of good flits it
receives. A flit granted as the link state was cleared holds its credit
until it is resent as a null flit and freed.

A testbench can check at the end of any run that every credit is back. Stop
all traffic, let the crossbar take every beat offered on ``ig_*``, and wait
until every flit is acknowledged and the port has sent a header after its
last freed slot. Then, for each VC ``v``:

- the ``freed`` count of VC ``v`` in the port's latest header equals, modulo
  256, the number of distinct numbered flits of VC ``v`` that the partner has
  sent since the port's link state was last cleared,
- the partner's latest ``freed`` count of VC ``v`` equals, modulo 256, the
  number of flits of VC ``v`` that the port has granted and numbered since
  that clear, null flits included,
- the port's own count of outstanding flits of VC ``v``
  (``u_tx.outstanding[v]``) is 0.

Crossbar credits
~~~~~~~~~~~~~~~~

The crossbar's credits for ``ig_*`` are counted in the port, one counter of
8 bits for each output VC. The counters are 0 when the core reset ends.
The crossbar returns its free space after ``xb_port_ready`` rises, as one
pulse on ``ig_credit[v]`` for each flit credit. Each flit that the port
starts spends one credit with its ``ig_first`` beat. The crossbar must never
have more than 255 credits of one VC outstanding at the port. The port
returns no crossbar credit, so at the end of a run the crossbar's own count
of free space is complete again when it has taken every beat.

Configuration registers
-----------------------

Registers are written in-band by configuration-write flits: good, accepted
payload flits whose DPID equals ``cfg_port_id``, with the address in body
bytes 12 and 13 and the data in bytes 16 to 19 (see the specification,
Configuration writes). Such a flit is never offered on ``ig_*``, and its
credit is returned at its stage 7. The registers cannot be read back, so you
check a write by the routing and timing of the flits after it.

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
     - route entry for DPID ``d`` from data bits 7:0 (bit 0 valid, bits 4:1
       egress port, bits 7:5 reserved); data bits 31:8 are ignored
   * - ``0x1000``
     - ``VC_REMAP``
     - 31:0
     - ``0xE4E4E4E4``
     - output VC of message class ``c`` on bits ``[2c+1:2c]``
   * - ``0x1001``
     - ``REPLAY_TIMEOUT``
     - 15:0
     - 1024 at a core period of 0.9433 ns, 1153 at 0.8333 ns (965.9 and
       960.8 ns)
     - replay timer limit in core cycles from data bits 15:0; 0 stops the
       timer

Writes to other addresses are ignored, and so is a configuration write
that arrives as a null flit. A configuration write takes effect for every
flit received after it and for none before it. A flit whose entry is
invalid, or whose entry lies in a word not written since the core reset, is
dropped and its credit returned.

Where requests meet
-------------------

Stages are counted from the cycle in which a flit's last beat leaves deskew,
as in the specification (Pipeline and latency). The last beats of two flits
are at least eight cycles apart.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - route-table port
     - a lookup and a configuration read-modify-write
     - never at one edge. A flit looks up at the edge that ends its stage 5;
       a flit addressed to the port reads its configuration word at the edge
       that ends stage 6 and writes it at the edge that ends stage 8
   * - route entry ``d``
     - a configuration write to ``d``, then a flit to DPID ``d`` eight
       cycles later
     - the flit is routed by the new entry
   * - route entry ``d``
     - a flit to DPID ``d``, then a configuration write to ``d`` eight cycles
       later
     - the flit is routed by the old entry
   * - route-table word
     - configuration writes to two entries of one word in consecutive flits
     - both entries hold their new values; the other 14 keep theirs (0 in a
       word not written since the core reset)
   * - ``VC_REMAP``
     - a configuration write and the next flit
     - the next flit is remapped by the new value
   * - ``REPLAY_TIMEOUT``
     - a configuration write while the replay timer runs
     - the new limit applies from the cycle after the write. A limit at or
       below the running count starts a replay at once; 0 stops the timer
   * - ingress slots and free list
     - a slot taken at beat 0 and a slot freed in the same cycle
     - the freed slot is free in the next cycle; the slot taken comes from
       the slots free in this cycle, lowest index first
   * - ingress slots
     - beat 0 of a flit while all 16 slots are held
     - the flit is not stored. A partner within its credits never sends an
       accepted flit into this case (see the specification, Credits)
   * - ``ig_*`` output
     - flits waiting in several output VCs
     - one flit at a time, whole, round robin over the VCs that have a flit
       and a crossbar credit, from the VC after the last one started,
       counting upward and wrapping, in arrival order within a VC
   * - crossbar credit of one VC
     - ``ig_first`` spends one and ``ig_credit`` returns one in the same
       cycle
     - both take effect; the count is unchanged
   * - partner credit of one VC
     - a grant spends it and a received header returns one in the same cycle
     - both take effect. The grant was decided on flags registered before
       the return, so it never uses a credit returned in the same cycle
   * - ``eg_gnt``
     - two sources request in the same cycle
     - one grant, to the first source after the last one granted, counting
       upward and wrapping, among those whose VC has a partner credit
   * - ``eg_gnt``
     - a request and a clear of the link state
     - a grant can still come in the first two cycles of ACK, never later
       (see the specification, Egress arbiter). That flit's payload is lost
       and it is resent as a null flit
   * - ``eg_gnt``
     - a request and ``pm_l1_req`` rising
     - a grant can still come up to three cycles after ``pm_l1_req`` is
       first high, never later until L1 is left
   * - ``eg_gnt``
     - a request and ``xb_port_ready`` low
     - never granted
   * - ``eg_*`` beats
     - a grant while the previous granted flit still streams
     - allowed; the crossbar starts the next flit no earlier than the cycle
       after the previous flit's eighth beat, or the place of that beat
       after an abort
   * - replay slots
     - a new flit and an unacknowledged flit with the same sequence number
       modulo 32
     - never: at most 32 numbered or granted flits are unacknowledged, and a
       grant waits for a free slot
   * - replay store
     - a first transmission's write and a replay read
     - never together: no flit is granted while a replay is pending or
       running, and a replay waits until the granted flits are sent
   * - transmit FIFO
     - a granted flit and an init, idle or replayed flit
     - the granted flit goes first. The transmitter starts another flit only
       with no grant outstanding, and a grant made as it is about to start
       one takes its place. Every flit is written whole, on consecutive
       cycles
   * - transmit FIFO
     - a grant and a full FIFO
     - a grant needs room for its whole flit, counting the beats already
       granted, so the port never stalls ``eg_*``

Internal points for verification
--------------------------------

These signals of ``ll_port`` mark events that the rules above and the
specification count from. They are not ports, and a netlist may rename them.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``u_deskew.beat_valid``, ``u_deskew.beat_first``
     - a beat leaves deskew; ``beat_first`` marks beat 0 of a flit
   * - ``u_check.flit_done``
     - the cycle in which the last beat of a whole flit leaves deskew
       (stage 0)
   * - ``u_deskew.searching``
     - deskew searches for the markers; its fall marks alignment
   * - ``u_eb0.rd_overflow`` .. ``u_eb3.rd_overflow``
     - one pulse for each run of words lost to a full elastic buffer
   * - ``u_link.link_state``
     - link state: 0 RESET, 1 ACK, 2 ACTIVE
   * - ``u_link.link_up``
     - the link state is ACTIVE
   * - ``u_link.quiet``
     - the quiet time after a core reset runs
   * - ``u_arb.request``
     - ``eg_req`` registered, the start of the one-cycle arbitration
   * - ``u_tx.grant_ok``, ``u_tx.vc_credit_ok``
     - the transmitter's registered flags that a grant needs
   * - ``u_tx.outstanding``
     - the port's count of partner credits in use for each VC
   * - ``u_ingress.credit``
     - the crossbar credits held for each output VC
