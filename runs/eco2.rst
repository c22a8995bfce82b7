ECO 2: L1 entry, pm_l1_ack and pointers after an asynchronous reset
=====================================================================

ECO 2 mends three faults that release 1.1 (release 1.0's RTL with ECO 1's
patch) and release 1.2 (the speed grade, with the grade's patch on top)
share. The RTL and test changes are ``eco/ll_eco2.patch``, applied after
ECO 1's patch and under the grade's, to copies under the build folder
(``make eco2-rtl``, ``make grade-rtl``). Release 1.0's RTL, ECO 1's patch
and the locked bench are unchanged. The results are release 1.1.1
(``ll_port_eco1``, 1.06 GHz) and release 1.2.1 (``ll_port_1200``,
1.2 GHz), both laid out again from synthesis.

L1 entry under incoming payloads
--------------------------------

With a flit of the port in flight when ``pm_l1_req`` rose and the partner
sending payloads back to back, the port never entered L1. Every good
numbered flit received set ``header_owed`` again after the last idle
flit's header had cleared it, and ``idle_allowed`` let one more idle flit
out for each. Each idle flit kept the transmit FIFO busy, so ``tx_drained``
never rose and the link control stayed in ``POWER_DRAIN``. On release 1.1
(seed 1, 0.9433 ns)::

    BENCH FAIL L1 with 2 port flits, pm_l1_req 0 cycles after the first grant,
    partner payloads back to back: pm_l1_ack low 2073.7 core cycles after the
    Ack of the port's last flit reached rxN_data (bound 113.0); the port built
    152 idle flits after it ... one every 13.4 core cycles

The owed idle flit now goes once for each L1 request (``l1_idle_sent`` in
``ll_tx.sv``), counted from the cycle in which the scheduler commits an
idle flit with every numbered flit acknowledged. Acks owed after it go in
the first header after L1 exit, as the specification's L1 section now
states.

``pm_l1_ack`` in a transmit reset
---------------------------------

In ``POWER_IDLE`` the link control copies ``ack_level``, the synchronized
``elecidle_level`` of the transmit FIFO, to ``pm_l1_ack``. A transmit
reset cleared that level, although the reset holds every lane in
electrical idle, so ``pm_l1_ack`` fell about 3.5 ns after ``rst_tx_n``
fell::

    BENCH FAIL pm_l1_ack fell 3.573 ns after rst_tx_n fell, with pm_l1_req high

The level now reads high through a transmit reset (``ll_tx_fifo.sv``),
which is what the lanes do. This mends the same fault in ``POWER_WAKE``
too, where a transmit reset after ``pm_l1_req`` fell let ``pm_l1_ack``
fall while the lanes were still idle.

Pointers after an asynchronous reset
------------------------------------

Lane and transmit resets are asserted asynchronously. In the elastic
buffer's writer the reset enters ``wr_accept``, so the enable of
``wr_addr``, ``wr_lap``, ``wr_gray`` and ``wr_full_code`` can change inside
the setup and hold window of a write edge, and some of those flip-flops
step while others hold. A lane reset alone never cleared them, so the
split survived the reset, and the first write after it could step the Gray
bus by several bits and deliver words from before the reset. The transmit
FIFO's reader had the same fault on ``rd_position`` and ``rd_gray`` with
``rst_tx_n``, and its flush did not repair it: the reader steps its Gray
code from ``rd_position``, so a split position carried into the Gray bus.

Zero-delay simulation cannot show this, so the new unit bench
``tb/ll_pointer_reset_tb.sv`` lets each pointer flip-flop take its old or
its new value at random at the edge where the reset lands, 200 times a
run for each buffer. On release 1.1 (seed 1)::

    BENCH FAIL elastic buffer wr_gray stepped from 0000 to 1111      (+part=eb)
    BENCH FAIL transmit FIFO rd_gray stepped from 101101 to 100100   (+part=fifo)

Each Gray code changes one bit in a step, so a split step leaves it at
the old or the new position, whole. The writer now takes address, lap and
full code from its Gray code while the lane reset lasts, and the reader
steps its Gray code from its own value and takes its position from it
while the transmit reset lasts (which also ends a copy, as before).

Tests before and after
----------------------

The port bench's ``l1`` run now also carries the entries under incoming
payloads (request 0 to 12 cycles after a grant, partner payloads back to
back and every second flit, 32 entries) and the transmit resets in L1 (16
to 36 ``tx_clk`` cycles at swept phases). Each part is also a run of its
own (``+test=l1_traffic``, ``+test=l1_tx_reset``). Sign-off allows 12
bench runs, so the ``l1`` run carries both. ``make eco2-before`` and
``make grade-before`` run the new tests on the RTL of releases 1.1 and 1.2
and pass only if each of them fails there.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1 (0.9433 ns)
     - release 1.2 (0.8333 ns)
     - release 1.1.1
     - release 1.2.1
   * - ``l1_traffic``
     - FAIL
     - FAIL
     - PASS
     - PASS
   * - ``l1_tx_reset``
     - FAIL
     - FAIL
     - PASS
     - PASS
   * - pointer bench, elastic buffer
     - FAIL
     - FAIL
     - PASS
     - PASS
   * - pointer bench, transmit FIFO
     - FAIL
     - FAIL
     - PASS
     - PASS

The failing columns are ``make eco2-before`` and ``make grade-before`` at
commit d15fcd1 (seed 1). The passing ones are simulator runs of seeds 1 to
3 on the patched copies (seeds 4 to 8 of both L1 tests passed on both
releases as well), ``make eco2-pointer-bench`` and ``make
grade-pointer-bench`` (seeds 1 to 3), and sign-off's ``l1`` run at seed 1
in run 15 (Release 1.1.1, Release 1.2.1), which carries both L1 tests.

The L1 check counts an idle flit only when the Ack value in its header
proves that it was built after the port had the Ack of its last flit, so
an idle flit whose Ack value did not change is not counted. The pointer
bench runs on the RTL alone, since its deposits name registers that the
netlists rename; it runs in the simulator and in Verilator.

Sign-off of run 15 passed at both configurations with these tests in
their benches: ``ll_port_eco1`` (release 1.1.1) and ``ll_port_1200``
(release 1.2.1), 29 passed each. Mutants: 28 of 30 and 20 of 20 on release
1.1.1, 28 of 30 and 18 of 20 on release 1.2.1, the same survivors as
before ECO 2 (18 and 19; 91 and 97 on the grade). Sign-off's mutants run
the port bench only; whether the pointer bench catches mutant 91 (the
writer's joint reset taken without the reader's reset) was not run.
