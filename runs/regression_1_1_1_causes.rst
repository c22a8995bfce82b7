Causes of the regression failures of releases 1.1.1 and 1.2.1
=============================================================

``make regression`` (release 1.1.1's RTL and bench at 0.9433 and 0.8333 ns)
and ``make grade-regression`` (release 1.2.1's at 0.8333 ns) ran at commit
d73b6f8 in the working build of run 15. The uncommitted changes that their
records name are the two Makefile changes committed with these records: the
regression's make file is now read after the releases' files, since its
rule names their design descriptions (``make regression`` had stopped on
"No rule to make target '/design.json'"), and ``make grade-regression``
writes its record under release 1.2.1's name.

.. list-table:: Results
   :header-rows: 1

   * - release, core period
     - record
     - passed
     - failures
   * - 1.1.1, 0.9433 ns
     - Regression of release 1.1.1 at 0.9433 ns
     - 1,208 of 1,210
     - linked ports seed 5 (L1 entry), ``test=replay`` seed 28 on the
       simulator build
   * - 1.1.1, 0.8333 ns, at release 1.1's counts
     - Regression of release 1.1.1 at 0.8333 ns
     - 1,209 of 1,210
     - linked ports seed 1 (a marker stored before an overflow)
   * - 1.2.1, 0.8333 ns
     - Regression of release 1.2.1 (speed grade ll_port_1200) at 0.8333 ns
     - 1,224 of 1,230
     - linked ports seeds 3, 5, 15, 19, 20 and 29 (L1 entry)

Every bench test passed at every seed on the Verilator build. The three
failure groups follow.

L1 entry of two linked ports (a fault of ECO 2)
-----------------------------------------------

Signature: ``ERROR port B pm_l1_ack not 1 after 4000 ns``, in the linked
ports' second L1 round, where port A raises ``pm_l1_req`` and port B raises
it 0 to 60 ns later, with traffic still flowing both ways. Release 1.1.1
fails at seed 5 of 10 at 0.9433 ns, release 1.2.1 at 6 of 30 seeds at
0.8333 ns.

The linked bench is the same file in releases 1.1 and 1.1.1 (ECO 2 does
not change it). Its earlier records passed every seed: Regression of
release 1.1 at 0.9433 ns (10 of 10) and Regression of release 1.2 at
0.8333 ns (30 of 30). Run again here with ``make link-bench`` on the RTL of
releases 1.1 and 1.2 (``build/eco2/before`` and ``build/grade/before``),
release 1.1 passed seed 5 at 0.9433 ns, and release 1.2 passed seeds 3, 5
and 15 at 0.8333 ns; release 1.2's seed 3 reached the second L1 round at
9,569.817 ns, as release 1.2.1's failing run did, so the stimulus is the
same up to the fault. ECO 2's RTL is therefore the cause.

Trace of release 1.1.1 at seed 5 and 0.9433 ns, from a copy of the linked
bench with a monitor of both ports' L1 registers added (a scratch copy, not
committed, since the bench is locked; it reproduced the failure at
14,056 ns instead of 13,921 ns):

.. list-table::
   :header-rows: 1

   * - time, ns
     - event
   * - 9,927.5
     - A raises ``pm_l1_req``; its link control is in DRAIN at 9,930.3
   * - 9,984.5
     - B raises ``pm_l1_req``
   * - 9,990.1
     - B's next sequence number passes 252: its last flit, granted as it
       raised the request, enters its transmit path
   * - 10,012.4
     - every flit of A is acknowledged (base and next sequence number 251)
   * - 10,026.5
     - A starts its one idle flit for the request (``l1_idle_sent`` set)
       and in the same cycle accepts B's flit 252 (expected sequence
       number 253 from the next cycle)
   * - 10,049.2
     - A reports itself drained and requests electrical idle; its owed
       Ack for flit 252 waits for the first header after L1 exit
   * - 10,055.8
     - A raises ``pm_l1_ack``
   * - 11,069.8, 12,046.1, 13,012.1, 13,983.7
     - B's replay timer replays flit 252 about every 1,024 core cycles; A takes
       each copy as a duplicate and owes the Ack again, but its lanes are
       in electrical idle
   * - 13,921 (14,056 in the copy)
     - B's base is still 252 and its next sequence 253, so B never drains;
       the bench stops after 4,000 ns

The port acts as the specification says (L1): one idle flit for each
request, and Acks owed after it go in the first header after L1 exit. The
consequence is that a partner that is itself entering L1, and whose last
numbered flit arrives after that idle flit, completes its own entry only
after this port has left L1; until then it grants nothing. Releases 1.1 and
1.2 sent an idle flit for every owed Ack except in the cycles just before
the lanes went idle, so the same race was open to them only in that
window, which no regression seed met.

Not mended here: mending it needs an RTL change, a choice in the
specification (for example a further idle flit once the partner has sent
no numbered flit for a set number of cycles, or L1 entry with flits still
unacknowledged, held in the replay store), new tests and new layouts of
both releases. The runs stay as listed misses in their records, and the
specification (L1) and the integration notes (L1) state the consequence.

A timer replay and a Nak replay of one flit (a fault of the bench model)
------------------------------------------------------------------------

Signature: ``ERROR port replayed from seq 401 without a Nak or timeout
(next 402, partner ack 401, 935.716 ns before the timer allows)``,
``test=replay`` seed 28 on the simulator build of release 1.1.1 at
0.9433 ns. The Verilator build passes seed 28, which draws other stimulus.

Trace (the same bench binary with ``+verbose=2``): the port sent flit 401
at 6,561.4 ns and the partner's Ack 401 reached the pins at 6,573.9 ns, so
the port's base became 401 about 14 core cycles later and its replay timer
ran out 1,024 core cycles after that. The partner's Nak count rose from 13
to 14 in its flit 256, at the pins at 7,554.6 ns. The port sent flit 401
again at 7,585.4 ns, and once more at 7,593.4 ns with the next Ack value.
The first is the timer's replay and the second the Nak's: the port replays
from base on a changed Nak count whether or not a replay has just started
(Sequence numbers, Ack and Nak; Replay timer). The bench's model gave the
Nak to the first replay, then judged the second against a timer restarted
at the first, and failed it. The port is right; the bench is locked, so the
model keeps this fault and the run stays a listed miss.

A marker stored before an overflow (release 1.1's elastic buffer at 0.8333 ns)
------------------------------------------------------------------------------

Signature: ``ERROR overflow probe from port A left port B's ingress at
14577.427 ns, 860.0 ns after the bound, so port B was not aligned at the
first set after the overflow``, linked ports seed 1 of release 1.1.1 at
0.8333 ns, judged at release 1.1's counts. Release 1.1 failed the same seed
at the same time (Regression of release 1.1 at 0.8333 ns), and Causes of
the regression failures of release 1.1 at both core periods (Stale marker
after an overflow) traces it: an elastic buffer keeps a marker stored
before its overflow, so deskew aligns one lane a set behind. ECO 2 does
not change that part of the buffer; the speed grade's patch mends it, and
release 1.2.1 passes seed 1. The mechanism does not depend on the core
period, so release 1.1.1 keeps it at 0.9433 ns too, where no seed of 1 to
10 reached it. The run stays a listed miss, as in release 1.1's record.
