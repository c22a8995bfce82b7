Mutants
=======

Run 5's sign-off caught 24 of 30 mutants over all modules, against 26. The
survivors were 0, 4, 6, 18, 19 and 27.

Survivor 27 and the credit check
--------------------------------

Mutant 27 holds bit 3 of ``slot_free_next`` in the ingress buffer at 0, so
the slot of a flit that is dropped after its verdict is never freed. Every
run passed its end-of-run credit check, because a dropped flit's slot is
freed without a count: a lost slot changes no freed count, and every credit
looked returned. Only a fill that needs the sixteenth slot shows it. A probe
saw slot 3 lost in one fill round of ``test=init`` while the next rounds
passed, since an idle flit that found no slot happened to leave one for the
last payload.

Every run now ends by turning the partner's faults off and spending the 4
reserved and 11 shared credits while the crossbar holds the port, with the
last payload sent directly behind an idle flit that still holds its slot.
The port must then hold all 15 credits with nothing unacknowledged, and
return every one after the drain. With mutant 27 on, all runs fail in that
fill ("port header freed2 ... outside ...").

The other survivors
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 0
     - ``u_arb.reset`` stuck at 0 in the replay flag's clear
     - caught: a core reset 14 to 38 cycles after a Nak, then an L1
       request in the quiet time; ``pm_l1_ack`` never rises
   * - 4
     - the elastic buffer's write-lap bit
     - caught: ``test=skew`` now runs a phase at the edge of the tolerance,
       ``EB_DEPTH - 6`` words and 0.9 lane cycle (the bench had used the
       ``EB_DEPTH`` 12 figure)
   * - 6
     - a SKP_END compare bit in the lane receiver
     - caught: 32 ordered-set words that end no set, one for each lane and
       bit of symbol 4, in ``test=fec``; the specification now says what a
       lane does with them
   * - 18
     - the route table's clock inverted
     - survives: the table sees every access half a cycle early, and the
       test of a configuration write and a lookup on one entry in
       consecutive flits, both orders (68 pairs), cannot reach adjacent
       accesses at 8-cycle spacing
   * - 19
     - a clock gate's test enable inverted
     - survives: the gated register is a power saving only, and sign-off
       does not set it aside, because ``scan_en`` is an RTL port and the
       bench drives it high during power-on resets

.. list-table:: Mutants, sign-off's draw
   :header-rows: 1

   * - bench
     - RTL
     - all modules
     - control logic
   * - run 5's (commit 2654543)
     - 1d48fe1
     - 24 of 30
     - 14 of 20
   * - commit e32d081 (credit fill, ``test=slip``)
     - a23492c
     - 26 of 30
     - 16 of 20
   * - commit 661ed4b (settled specification points)
     - a23492c
     - 28 of 30
     - 16 of 20

The control-logic survivors of the last bench are 91, 92, 97 and 101 (a
reset handshake term, the partner-valid flag, bit 7 of a credit count and
bit 1 of the last VC served). The last row is from a run of sign-off's
coverage and mutants checks alone on the committed RTL; the whole sign-off
of release 1.0 gives the figure that stands.
