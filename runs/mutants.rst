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
     - survives: with ``scan_en`` low the mutated gate in ``u_tx`` is
       always open, and the extra edges on its data registers are never
       used, because their valid flags run on the free clock; with
       ``scan_en`` high the gate follows its enable, which also suffices.
       The interface document's rule that ``scan_en`` enables every clock
       gate shows only on the gated clock inside ``u_tx``, and sign-off's
       design check fails a bench that reaches inside the design. Sign-off
       does not set the mutant aside, because ``scan_en`` is an RTL port
       and the bench drives it high during power-on resets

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
   * - commit 30251a0 (control survivors, payloads in L1)
     - 73b1294
     - 28 of 30
     - 20 of 20

Control-logic survivors
-----------------------

The bench of commit 661ed4b left four control-logic mutants alive. The
bench of commit 30251a0 catches each of them with a test from the
specification:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test that catches it
   * - 91
     - lane 0's elastic-buffer write pointer not reset by a lane reset alone
     - ``test=l1``: lane 0 reset while the lane clocks are stopped in L1 and
       released as they restart, with the marker at the earliest time the
       realignment rule allows and a bad idle flit after it, which the port
       must Nak (four rounds)
   * - 92
     - the partner-valid flag stuck at 1
     - ``test=config``: a core reset while the partner's last Ack is small,
       then the port's first flit lost; the Nak must bring seq 0 back
   * - 97
     - bit 7 of a crossbar credit count stuck at 0 on increment
     - ``test=config``: the crossbar gives 128 credits per VC from a core
       reset on; the traffic then fails to drain
   * - 101
     - bit 1 of the last output VC served stuck at 0
     - every run's end-of-run fill: the flits held while ``ig_*`` is stopped
       must leave in round-robin order of output VC

Sign-off then set aside control mutants 90 and 99 by its own rule and drew
others. The check of 97 is a drain time-out, not a specific message. The
check of 91 catches the mutant only where the write pointer's jump falls
far enough from the read pointer, which depends on the traffic (one round
of four caught it with the committed seed). The round-robin check is not
judged when the crossbar lacks a credit for a held flit, which it reports.

The last bench also judges the first headers after L1 exit when payloads
arrive in L1; that check failed on RTL a23492c (``l1_exit_header.rst``).
The last two rows are from runs of sign-off's bench, coverage and mutants
checks alone; the whole sign-off gives the figure that stands.

ECO 1
-----

On the RTL of ECO 1 (the patch of commit 8960472) with the bench of commit
71bba20, sign-off's mutant check in CI caught 28 of 30 over all modules and
20 of 20 in control logic (two control mutants set aside by rule), and its
coverage reached 99.6% of lines and 99.3% of branches. The survivors are
again 18 (the route table clocked on the other edge) and 19 (the test enable
of the transmitter's clock gate inverted).
With the bench corrected by the regression of release 1.1 (commit 6bd1699),
the whole sign-off of run 11 caught the same 28 of 30 and 20 of 20, with
the same survivors, and coverage reached 99.8% of lines and 99.5% of
branches.
With the bench made right at both core periods (commit 81499d8), run 12
caught the same 28 of 30 and 20 of 20, with the same survivors and the same
coverage. Scratch mutants outside sign-off's draw, of the replay timer, the
transmit path, the elastic buffers and deskew, are in Causes of the
regression failures of release 1.1 at both core periods.

The bench now holds ``scan_en`` at 0 in every functional run, as the chip
does. With the test enable inverted, the transmitter's data clock gate is
then always open: its registers load in cycles where nothing reads them, so
no port shows the mutant, and only the idle clock power rises. The bench
cannot catch it. Sign-off sets aside a mutant that shows only when a clock
gate's test pin rises; this one holds the test pin high in function, so it
stays in the draw.

Release 1.2 (speed grade ll_port_1200)
--------------------------------------

On the grade's RTL (release 1.1's with ``grade/ll_1200.patch``) and the
locked bench at 0.8333 ns, the whole sign-off of run 13 caught 28 of 30
mutants over all modules and 18 of 20 in control logic (90 and 101 set
aside by rule), with coverage at 99.8% of lines and 99.5% of branches. The
survivors over all modules are 18 and 19, as on release 1.1. Two control
mutants that release 1.1's runs caught survive:

- 91 inverts ``reader_reset_seen`` in ``u_eb0``'s joint-reset term. Its
  check has always depended on where the write pointer's jump falls against
  the read pointer, which the traffic decides (above); at the faster core
  clock the seed-1 runs no longer put it where the check sees it (by the
  same reasoning; not traced).
- 97 holds ``u_eb1``'s overflow toggle at 1 after its first change, so the
  writer's later overflows are not reported through the toggle. Its only
  check was a drain time-out. Read from the RTL, and not traced: the
  reader's own report of a full memory still flags most overflows, and the
  grade's buffer changes what is left in the memory after one, so the
  seed-1 runs drain before the time-out.

The bench is locked for the grade, so neither gets a better test in this
release: both stay listed as weaknesses of the bench (a reset of both sides
of a buffer whose joint term is wrong, and a writer's overflow that only the
toggle reports), for the bench's next revision.

The linked ports' overflow probe behind lanes held one word past the skew
tolerance is judged at the first set after the skew ends at the pins. The
specification gives the first or the second set (Lane receive and deskew),
so the probe is stricter than the specification: release 1.1 fails it at
14 of 200 seeds at 0.9433 ns, each aligned at the second set (Linked ports
of release 1.1 at 0.9433 ns). The probe waits for the bench's next
revision.
