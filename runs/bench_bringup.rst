Bench bring-up on the first whole RTL
=====================================

The first build of the testbench against the whole RTL (commit 53f7353)
failed every run at the first flit the port sent::

  ERROR port flit FEC check bytes are wrong (init seq 0 ack 0 nak 0 ...)

The bytes the partner assembled from the lanes held the CRC of bytes 242 to
249 on lane 2 and 3 symbols. The transmit FIFO stored contiguous 64-bit
quarters of the beat in its lane slices, where the specification stripes
beat byte ``4k + L`` onto symbol ``k`` of lane ``L``. Each slice now takes
every fourth byte.

With the striping fixed, only the first flit after each SKP marker reached
the checker, because deskew marked beat 0 only at a marker. Deskew now
counts beats, so every eighth beat after a marker starts a flit.

The workload then passed, but the transmit direction gave 8.287 line cycles
per flit, with 205 SKP words sent in 640 flits because no whole flit was
ready. The refill loop of the 32-beat FIFO was longer than the FIFO covers
while the lanes waited for all eight beats of a flit. The lanes now start a
flit once two beats are present: the writer sends the eight beats on
consecutive core cycles and is faster than the lanes.

.. list-table::
   :header-rows: 1

   * - run
     - before (53f7353)
     - after (2424199)
   * - ``test=workload``
     - fail, FEC bytes on wrong lanes
     - pass, ``cycles_per_flit`` 8.000 (21 SKP words in 640 flits)
   * - ``test=one_vc``
     - fail
     - pass, 8.000

Later fixes from the same runs: ``ig_valid`` and ``eg_gnt`` masked with
``xb_port_ready`` (``test=resets``), a flit cut by a core reset finished
without stepping the FIFO (``test=config``), and ``init_done`` held through
a clear in ACK (``test=init`` at seeds 5, 7, 8 and 10). The abort run needed
the interface rule that ``eg_abort`` takes the place of every remaining beat.
