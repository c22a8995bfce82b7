ECO 3: L1 entry with flits held for replay
==========================================

ECO 3 mends one fault that release 1.1.1 (``ll_port_eco1``) and release
1.2.1 (the speed grade ``ll_port_1200``) share. The RTL and test changes are
``eco/ll_eco3.patch``, applied after ECO 2's patch and under the grade's, to
copies under the build folder (``make eco2-rtl``, ``make grade-rtl``). The
results are release 1.1.2 and release 1.2.2, both laid out again from
synthesis in run 16.

The fault
---------

Two ports of this design on one link, both asked into L1, could leave one
of them in its L1 entry for as long as the other stayed in L1. ECO 2 lets a
port send one idle flit for each L1 request to carry an owed Ack, and puts
later Acks in the first header after L1 exit. The port that requests first
sends that idle flit and enters L1. If the other port's last flit, granted
as it raised its own request, arrives after that idle flit, the first port
accepts it in L1 and owes its Ack until its exit. The second port left
``POWER_DRAIN`` only on ``tx_drained``, which needed ``base == next_seq``,
so it waited for that Ack and resent the flit on every replay timeout into
lanes in electrical idle. It raised no ``pm_l1_ack`` and granted nothing.

The seed regression of run 15 met it in the linked ports' second L1 round
at seed 5 of release 1.1.1 (0.9433 ns) and at seeds 3, 5, 15, 19, 20 and
29 of release 1.2.1 (0.8333 ns)::

    [ 13921.421 ns] ERROR port B pm_l1_ack not 1 after 4000 ns

The rule
--------

A partner that entered L1 first can owe Acks until its exit, so a port now
waits for Acks no longer than its replay timer. While L1 is requested, the
transmitter counts as settled (``l1_settled`` in ``ll_tx.sv``) when every
numbered flit is acknowledged, once the timer has expired in the request
(``l1_timed_out``), before ACTIVE, or with the timer stopped
(``REPLAY_TIMEOUT`` 0). Once settled it sends no idle flit except ECO 2's
one idle flit, and ``tx_drained`` rises when the transmit path is empty,
with the unacknowledged flits held for replay. The expiry starts a replay
as before, and the port enters L1 only after that replay has been sent.
The timer stops at that first expiry and from ``tx_drained`` until the port
is back in normal operation (``timer_hold``), and no replay starts from
``tx_drained`` on (``l1_quiet``), so nothing leaves into idle lanes. After
exit the partner's first header acknowledges the held flits, or the timer,
counting from zero, replays them; a flit that the partner already has is
dropped there as a duplicate. ECO 2's rule for a partner that keeps sending
is kept, and ECO 2's comment in ``ll_tx.sv`` now says that such a partner
is owed the Acks.

The first version of the patch let the timer run on after its first
expiry and had no case for a stopped timer. The L1 model found that a
stopped timer left the wait without an end, and a bench probe with
``REPLAY_TIMEOUT`` at 20 cycles found the port replaying every 20 cycles
without entering L1, since each expiry started a new replay before the last
had drained. Both cases are in the patch and in the test.

The specification (L1) gives the bound: while the partner sends nothing,
``pm_l1_ack`` rises at most ``REPLAY_TIMEOUT`` + 45 core cycles + (8n + 58)
``tx_clk`` cycles after the later of the request and the partner's last
header, 1,139 core cycles at 0.9433 ns and 1,278 at 0.8333 ns for one flit
at the reset timeout.

Model
-----

``model/link_l1.m`` adds L1 to the link protocol, with L1 requested at
either end and both requests held until every requesting end is in L1
(models' README). Under the rule of releases 1.1.1 and 1.2.1 the verifier
reports that a requesting end cannot reach L1 (``make model-l1-before``).
Under ECO 3's rule it reports no error and proves both liveness properties
(6,737,920 states, about 110 s with four threads), and with the timer
stopped it proves that every requesting end reaches L1 (``make
model-l1-stopped``).

Tests before and after
----------------------

The port bench's ``l1`` run now also carries ``l1_partner_idle``, which is
a run of its own too. The partner stops after a flit whose header
acknowledges every port flit and holds its last word back, so that the
word lands 0 to 8 cycles after ``eg_gnt`` grants one flit, and
``pm_l1_req`` rises 0 to 2 cycles after the grant (27 rounds). The partner
accepts the flit in L1 and owes its Ack. Each round judges ``pm_l1_ack``
against the bound, the lanes idle before it, no grant in the request, one
new flit and at most one replay before L1, and after both ends have left L1
the flit delivered once. Further rounds: the flit lost by the partner (the
timer replays it after exit), ``REPLAY_TIMEOUT`` 0 (nine rounds, no replay
before L1, the Ack in the partner's first header after exit), and
``REPLAY_TIMEOUT`` 20 and 40 (four rounds each, one with the flit lost).
The bench partner's replay-timer check now follows the timer stopped in an
L1 request, and lets a timer replay start from a base that an Ack moved
within 40 ns, only after an L1 exit; that is looser than before, and the
specification does not say which base a pending timer replay takes.

``make eco3-before`` runs the test and the linked ports at the seeds that
failed on the RTL of releases 1.1.1 and 1.2.1 and passes only if each of
them fails there; ``make eco3-after`` runs the same on releases 1.1.2 and
1.2.2 and passes only if each passes. Both at commit e7ac55f (seed 1 for
the port test)::

    BENCH FAIL L1 after the partner's, partner idle 0 cycles after eg_gnt,
    pm_l1_req 0 after: pm_l1_ack low 1143.3 core cycles after the partner's
    last word (bound 1139.0); the port sent 1 new flits and 1 replays,
    tx_elecidle 0000                                   (release 1.1.1)
    [ 13921.421 ns] ERROR port B pm_l1_ack not 1 after 4000 ns
                                        (release 1.1.1, linked ports seed 5)

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1.1 (0.9433 ns)
     - release 1.2.1 (0.8333 ns)
     - release 1.1.2
     - release 1.2.2
   * - ``l1_partner_idle``
     - FAIL (1,143.3 cycles, bound 1,139.0)
     - FAIL (1,282.0 cycles, bound 1,277.2)
     - PASS
     - PASS
   * - linked ports, seed 5 at 0.9433 ns
     - FAIL
     -
     - PASS
     -
   * - linked ports, seeds 3, 5, 15, 19, 20 and 29 at 0.8333 ns
     -
     - FAIL, each
     -
     - PASS, each

Cycles from the later of ``pm_l1_req`` and the partner's last word to
``pm_l1_ack`` in ``make eco3-after`` (seed 1):

.. list-table::
   :header-rows: 1

   * - ``REPLAY_TIMEOUT``
     - release 1.1.2 (0.9433 ns)
     - bound
     - release 1.2.2 (0.8333 ns)
     - bound
   * - reset value (1,024 and 1,153)
     - 1,057.7 to 1,083.6
     - 1,139.0
     - 1,190.3 to 1,210.0
     - 1,277.2
   * - 0 (timer stopped)
     - 26.1 to 47.0
     - 115.0
     - 32.8 to 51.3
     - 124.2
   * - 20
     - 55.9 to 72.0
     - 135.0
     - 51.8 to 63.0
     - 144.2
   * - 40
     - 82.8 to 93.0
     - 155.0
     - 79.8 to 89.2
     - 164.2

The bench writers also ran seeds 1 to 4 of ``l1_partner_idle`` and ``l1``
at both periods on both bench builds, all passing on the mended RTL. The
seed regression with the final bench (``runs/regression_1_1_2_0_9433.rst``
and the two beside it) passed every ``l1`` run at seeds 1 to 50 on both
builds and every linked-ports seed but release 1.1.2's seed 1 at 0.8333 ns
(release 1.1's marker after an overflow, which the speed grade's patch
mends).

Not covered by a test: more than one flit held, a Nak received while the
timer is stopped in L1, flits held before ACTIVE, and a request withdrawn
while draining with a short timeout. The L1 model holds up to two flits
and takes Naks in L1, with the timer running or stopped, at its own size.

Sign-off
--------

Run 16 signed off both releases with these tests in their benches
(Release 1.1.2, Release 1.2.2). Mutants: 28 of 30 and 20 of 20 on release
1.1.2, 28 of 30 and 18 of 20 on release 1.2.2, the same survivors as before
(18 and 19; 91 and 97 on the grade).
