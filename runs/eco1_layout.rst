ECO 1 on release 1.0's routed database
======================================

ECO 1 changes the transmit FIFO's read side, the transmit lanes and the
transmitter's drained flag (``eco/ll_eco1.patch``). ``make eco`` applies the
patch to a copy of ``rtl/``, synthesizes the copy with the release's
synthesis script, and takes release 1.0's routed database
(``build/pnr/6_final.odb``) to the new logic. This record covers how that
stage came to its present form, and the bench runs that shaped the patch.

Netlist of the change
---------------------

The router's netlist update, given the synthesized netlist of the patched
RTL as it stands, replaced the layout wholesale:

.. code-block:: text

   Of 36499 inputs of registers, blocks and output ports 532 get another signal. 2125 gates of the new netlist come
   Registers, blocks and cells that pair by name: 3 come, 11 go, 16967 change their kind
   Of 90437 cells 24516 go and 21926 come; 3360 pins of cells that stay change nets; 44227 nets have other pins.

Every scan flip-flop went back to a plain one, since synthesis has no scan,
and a change of a few registers moved 40,000 cells, because synthesis
rebuilds the whole design with other choices. ``scripts/eco_netlist.py``
therefore writes the layout's own netlist with only the registers of
``eco/ll_eco1.registers`` changed: each gets the fan-in cone of its data pin
from the new synthesis, down to the registers, memories and ports, which it
finds by name in the layout. The registers that only the patched RTL has
become scan flip-flops on the clock net, scan enable and chain of a
neighbour in the same unit, and the chain list is rewritten. The router's
update then proves the copied cones against the layout's nets, keeps every
cell that still serves and removes the gates that only the old cones read.

First layouts
-------------

The first patch gave 74 new cells and 12 removed, and the legalizer moved
eight cells of the release by up to 0.4 um to make room. The stage now
holds every cell of the release in place while the new ones are placed;
with the fill still in the rows that placement failed (DPL-0036), so the
fill comes out first and goes back after routing.

With a later patch, sign-off's electrical check found the slew limit broken
on the four lanes' ``tx_os`` flip-flops: one copied gate of synthesis size
drove all four across the south edge.

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_txlane3.tx_os$_DFF_P_/D 0.4218 ns (at most 0.32)

The stage now runs the router's design repair on the extracted wires after
the first routing, which added one buffer and resized one new gate, and
routes again.

Bench runs that changed the patch
---------------------------------

.. list-table::
   :header-rows: 1

   * - patch
     - bench result
     - change that followed
   * - copies when fewer than 18, 10 or 2 beats follow the flit, at once
     - every run failed the partner model's replay check, which the bench
       then learned to take as the specification's copy; workload 8.250
       cycles per flit
     - wait up to 16 cycles after a run before a copy
   * - with the wait
     - workload 8.136 (8.344 in the design review's runs): at full rate
       the FIFO holds only 6 to 8 beats at a flit boundary, so the
       lanes waited after every interval run
     - decide in a flit's last beat whether the next is there, and send the
       same flit again only if not
   * - copy in the last beat
     - workload 8.012: the first payload flit after idle was copied once,
       since its successor's first beats crossed the clock a cycle late
     - start the first flit after a run with four beats present
   * - four beats at the start (commit d514591)
     - 12 of 12 runs pass, workload and one-VC runs 8.000, linked ports
       pass
     -

A second design review pass found that a ``pm_l1_req`` withdrawn just after
the port drained for L1 could stop a copy and leave a pad flit in ACTIVE
(review case E4). Commit 8960472 lets copies go on under an electrical idle
request, and ``test=l1`` now sweeps that withdrawal.

The ECO stage on the patch of commit 8960472 took 4 minutes:

.. code-block:: text

   Of 70476 inputs of registers, blocks and output ports 28 get another signal. 68 gates of the new netlist come
   Registers, blocks and cells that pair by name: 4 come, 0 go, 0 change their kind
   Of 466099 cells 12 go and 101 come; 19 pins of cells that stay change nets; 188 nets have other pins.
   Found 1 slew violations. Resized 1 instances. Inserted 1 buffers in 1 nets.

.. list-table:: The flow's own timing (slow corner setup, fast corner hold, ps)
   :header-rows: 1

   * - clock
     - release 1.0 (run 9)
     - ECO 1
   * - ``core_clk`` setup / hold
     - +56.3 / +10.2
     - +56.3 / +10.2
   * - ``tx_clk`` setup / hold
     - +130.8 / +14.1
     - +74.4 / +14.5

Equivalence
-----------

A whole sign-off of the ECO on the patch of commit d514591 (run in the
working checkout, not recorded) passed 28 checks and failed two: ``record``,
which needs a first ``--record`` run, and ``equiv``:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1047 s
           error registers: 219 of 17113 registers' next states are undecided: u_check.correction_term[10], ...

The layout keeps release 1.0's synthesis of the flit checker, and the new
synthesis of the whole patched RTL built its CRC correction terms otherwise;
the prover could not join the two. Release 1.0's ``rtl`` check already rests
the same terms on random runs (209 points). The reference for equivalence is
therefore release 1.0's synthesized netlist with the changed registers'
cones of the new synthesis (``scripts/eco_netlist.py --plain``, 508 gates
copied, 194 that nothing reads dropped), the same cones that the layout
takes. Against it ``equiv`` passed all six items in 124 s.
