Longitude-LL port units
=======================

This document gives the signals between the units of ``ll_port``, so that
you can read or replace one unit without the others. Every name of the
form ``u_*`` is an instance of the top level. The functional rules are in
the Longitude-LL port specification.

Conventions
-----------

- Each unit has ``clk`` and ``reset``: ``reset`` is active high and
  synchronous to ``clk``, taken from the domain's synchronized reset.
  A unit that crosses two domains has one pair for each side
  (``wr_clk``, ``wr_reset``, ``rd_clk``, ``rd_reset``).
- "In cycle N" means the signal is valid while cycle N of the receive
  pipeline runs. Cycle 0 is the cycle in which deskew presents the last
  beat of a flit on ``beat_*``. Most signals come from registers; those
  marked (comb) are driven by logic in that cycle.
- A unit with a clock-gated datapath takes the free ``clk``, computes the
  gate's enable in a register on ``clk`` one cycle before a gated register
  needs an edge, and instantiates ``ll_clock_gate`` with ``scan_en`` as its
  test enable. Control (valid bits, pointers, state) stays on the free
  clock; the wide data registers use the gated clock.
- ``ll_pkg`` holds the field positions, type codes and the CRC and GF(2^8)
  functions that more than one unit uses.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_rst_rx0`` .. ``u_rst_rx3``, ``u_rst_tx``
     - ``ll_reset_sync``
     - ``rx_lclkN``, ``tx_clk``
   * - ``u_rst_core``
     - ``ll_sync`` on ``rst_core_n`` and the core reset sequencer in the top
     - ``core_clk``
   * - ``u_rx0`` .. ``u_rx3``
     - ``ll_lane_rx``
     - ``rx_lclkN``
   * - ``u_eb0`` .. ``u_eb3``
     - ``ll_elastic_buf``
     - ``rx_lclkN`` / ``core_clk``
   * - ``u_deskew``
     - ``ll_deskew``
     - ``core_clk``, gated datapath
   * - ``u_check``
     - ``ll_flit_check``
     - ``core_clk``, gated datapath
   * - ``u_route``
     - ``ll_route`` with ``u_table`` (``ll_sram_route``)
     - ``core_clk``
   * - ``u_ingress``
     - ``ll_ingress_buf`` with ``u_rf0`` .. ``u_rf3`` (``ll_rf_ingress``)
     - ``core_clk``, gated write datapath
   * - ``u_link``
     - ``ll_link_ctrl``
     - ``core_clk``
   * - ``u_arb``
     - ``ll_egress_arb``
     - ``core_clk``
   * - ``u_tx``
     - ``ll_tx`` with ``u_replay0`` .. ``u_replay3`` (``ll_sram_replay``)
     - ``core_clk``, gated datapath
   * - ``u_protect``
     - ``ll_tx_protect``
     - ``core_clk``, on the transmitter's gated clock group
   * - ``u_txfifo``
     - ``ll_tx_fifo``
     - ``core_clk`` / ``tx_clk``, gated write datapath
   * - ``u_txlane0`` .. ``u_txlane3``
     - ``ll_tx_lane``
     - ``tx_clk``

Lane receiver to elastic buffer
-------------------------------

``ll_lane_rx`` (``clk`` is ``rx_lclkN``): inputs ``rx_data[63:0]``,
``rx_valid``, ``rx_os``; outputs ``wr_valid``, ``wr_word[63:0]``,
``wr_marker``, registered.

``ll_elastic_buf #(DEPTH)``: write side ``wr_clk``, ``wr_reset``,
``wr_valid``, ``wr_word``, ``wr_marker``; read side ``rd_clk``,
``rd_reset``, ``rd_pop``, and outputs ``rd_word[63:0]``, ``rd_marker``,
``rd_nonempty`` (the head word is valid), ``rd_lane_ready`` (the lane side
is out of reset, as seen on ``rd_clk``), ``rd_overflow`` (one ``rd_clk``
pulse when a word was lost to a full buffer). Each side's reset level is
synchronized into the other side inside the unit. ``rd_pop`` is honoured
only while ``rd_nonempty`` is high.

Deskew to checker and ingress
-----------------------------

``ll_deskew``: inputs from the four buffers (``lane_word[4]``,
``lane_marker[4]``, ``lane_nonempty[4]``, ``lane_ready[4]``,
``lane_overflow[4]``), ``search`` (a one-cycle request to search again, from
the link control at the end of L1); outputs ``lane_pop[4]`` and the beat
stream ``beat_valid``, ``beat_first`` (beat 0 of a flit), ``beat_data[255:0]``,
registered. Beats of one flit follow on consecutive cycles or with bubbles.

``ll_flit_check`` takes ``beat_*``. ``ll_ingress_buf`` takes ``beat_*`` too,
and writes each beat into the slot taken at its ``beat_first``.

Checker outputs
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - cycle
     - meaning
   * - ``early_valid``
     - 5 (comb)
     - a flit's patched header is on ``early_hdr``
   * - ``early_hdr[159:0]``
     - 5 (comb)
     - flit bytes 0 to 19 with the corrections applied
   * - ``chk_valid``
     - 7
     - one pulse per flit, including cut flits
   * - ``chk_good``
     - 7
     - the verdict
   * - ``chk_hdr[159:0]``
     - 7
     - patched bytes 0 to 19
   * - ``chk_corr_valid[2:0]``
     - 7
     - interleave ``i`` corrects one byte
   * - ``chk_corr_pos[3][7:0]``
     - 7
     - flit byte index of that correction (0 to 249)
   * - ``chk_corr_value[3][7:0]``
     - 7
     - value to XOR into that byte

Cycle 7 decision
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``accept``
     - ``u_link`` (comb)
     - ``chk_good``, type payload or null, ``seq`` equals the expected
       number, link state ACTIVE (or ACK, which it then leaves)
   * - ``route_valid``
     - ``u_route``
     - the flit's route entry is valid
   * - ``route_port[3:0]``
     - ``u_route``
     - egress port
   * - ``route_vc[1:0]``
     - ``u_route``
     - output VC from ``VC_REMAP`` and ``mclass``
   * - ``route_config``
     - ``u_route``
     - the flit's DPID equals ``cfg_port_id``

``u_ingress`` commits the slot when ``accept``, type payload,
``route_valid`` and not ``route_config``. It frees the slot and counts it
for the link VC when ``accept`` and the flit is null, a configuration write
or unroutable. It frees the slot without a count otherwise.

``u_route`` writes a configuration in cycle 8 when ``accept`` and
``route_config``, and presents ``cfg_write``, ``cfg_addr[15:0]`` and
``cfg_data[31:0]`` to ``u_link`` in cycle 9 for its own registers.

Ingress buffer outputs
----------------------

``freed[4][7:0]`` (running counts for the link header), ``buffer_empty``
(no slot held by an accepted flit), and the ``ig_*`` ports. The crossbar
credit counters live here and take ``ig_credit``.

Egress arbiter and transmitter
------------------------------

``ll_egress_arb`` registers ``eg_req`` and ``eg_req_vc`` and takes these
registered flags from ``u_tx``: ``vc_credit_ok[3:0]`` (a grant of that VC
would be within the partner's credits), ``grant_ok`` (a replay slot is free,
no replay is pending or running, the FIFO has room for one more flit
counting granted beats, and fewer than two grants are outstanding). It
drives ``eg_gnt`` and, in the same cycle, ``grant_valid``,
``grant_vc[1:0]`` and ``grant_source[3:0]`` to ``u_tx``, which reserves the
flit's credit, replay slot and FIFO room from the next cycle. The arbiter
itself holds off for seven cycles after each grant.

``u_tx`` takes ``eg_valid``, ``eg_data``, ``eg_first``, ``eg_last``,
``eg_abort`` directly, and ``free_beats[5:0]`` from ``u_txfifo`` (free
beats as seen on ``core_clk``, never more than the truth).

Link control and transmitter
----------------------------

``u_link`` takes the ``chk_*`` outputs and ``accept`` context, ``freed``
and ``buffer_empty`` from ``u_ingress``, ``cfg_*`` from ``u_route`` and
``pm_l1_req``; it drives ``pm_l1_ack`` and ``search``. The signals between
``u_link`` and ``u_tx`` (the partner's counts, the counts to send, the link
state, replay requests, L1 control) are the two units' own.

Transmitter to FIFO
-------------------

``u_tx`` to ``u_protect``: ``tx_valid``, ``tx_first``, ``tx_last``,
``tx_data[255:0]``, ``tx_bad_crc`` (invert the CRC of this flit), on
consecutive cycles for the eight beats. ``u_protect`` to ``u_txfifo``:
``wr_valid``, ``wr_first``, ``wr_data[255:0]``, two cycles later.

``ll_tx_fifo``: write side ``wr_clk`` (``core_clk``), ``wr_reset``,
``wr_valid``, ``wr_first``, ``wr_data``, ``free_beats``; ``elecidle_req``
(from ``u_link``, a level on ``core_clk``); read side ``rd_clk``
(``tx_clk``), ``rd_reset``, and to each lane ``lane_word[4][63:0]``,
``lane_skp``, ``lane_idle``, registered. ``ll_tx_lane`` registers these
into ``txN_data``, ``txN_os`` and ``txN_elecidle``.
