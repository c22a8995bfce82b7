First synthesis and the elastic-buffer depth
============================================

The whole RTL was synthesized at the slow corner with registers kept and
clock gating of enabled register groups, at two depths of ``EB_DEPTH``
(commit 54ec037, the synthesis script of the tool layer with its clock-gating
line, 4 threads):

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - cells
     - registers
     - clock gates
     - area (um2)
     - worst slack, estimate (ps)
   * - 8
     - 71,333
     - 17,074
     - 234
     - 16,088
     - -233
   * - 12
     - 75,117
     - 18,150
     - 234
     - 16,657
     - -157
   * - 12, no inferred clock gates
     - 78,113
     -
     - 5
     - 16,922
     -

Each step of depth costs about 950 cells over the four lanes. The plan
estimated about 59,000 cells. Depth 8 comes nearest, so the port is built
at ``EB_DEPTH = 8``, which tolerates 2 lane words of skew. The size
estimate of the plan is corrected to the measured 71,333 cells. The unit
with most cells is the transmit FIFO (32 beats of 256 bits and a flag in
flip-flops), which the plan counted at 13,000 cells with its lanes and which
synthesized alone to 29,915 cells without clock gating.

The estimate's negative slack is before any repair, with ideal clocks and
fan-out wires; placement with repair closed it (see the run1 record).
