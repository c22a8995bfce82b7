Causes of the regression failures of release 1.1 at both core periods
=====================================================================

The speed grade ``ll_port_1200`` will be judged by the testbench that judged
release 1.1, locked before its first layout, so the bench must be right at
both core periods that the specification allows: 0.9433 ns (releases 1.0
and 1.1) and 0.8333 ns (the speed grade). ``make regression`` now runs at
both periods (``REGRESSION_PERIODS``), each with its own record. Release
1.1's RTL and layout do not change here. A failure that is the port's at
0.8333 ns is a finding for the speed grade, which fixes it in its own RTL
patch, and stays in the bench as a listed miss.

The first regression at 0.8333 ns ran on the bench of commit 4929b9a
(Regression of release 1.1 at 0.8333 ns, first run; written by ``make
regression REGRESSION_PERIODS=0.8333 REGRESSION_LINK_SEEDS=1
REGRESSION_NAME=baseline`` and renamed, its uncommitted change being the
make include of the speed grade's targets). It failed 47 of 1,201 runs. At
0.9433 ns the same bench had passed 1,210 of 1,210 runs (Regression of
release 1.1 with the corrected bench).

.. list-table:: Failure groups at 0.8333 ns
   :header-rows: 1

   * - signature
     - runs
     - first departure
     - fault
   * - directed phase never met: core reset, boundary at 1 or 2 flits
     - 26: ``test=resets`` and ``test=reset_min``, both builds
     - the bench's aim, which fixed the word at which ``rst_core_n`` falls
     - bench
   * - directed phase never met: core reset, pad
     - 20: ``test=resets`` and ``test=reset_min``, both builds
     - the same aim, for the reset that starts the flush with pads
     - bench
   * - port B lane 1 found no 8 SKP words to drop in 4 us
     - 1: linked ports seed 1
     - the channel model's catch-up after a lane held beyond the tolerance
     - bench
   * - overflow probe from port A left port B's ingress 860.0 ns after the
       bound (found once the catch-up was mended)
     - linked ports seed 1
     - port B lane 2's elastic buffer, which keeps a marker stored before
       the overflow
     - port, at 0.8333 ns: a finding for the speed grade
   * - port left RESET on a stale partner flit (the new quiet-limit case)
     - ``test=init``, every seed, when not left out
     - the link control's quiet count of 1,024 cycles
     - port, at 0.8333 ns: the speed grade's first finding (design review
       S1)

Aimed core resets
-----------------

``test=resets`` and ``test=reset_min`` aim resets at phases of the transmit
lanes that the specification names in Transmit FIFO and lanes: the last
beat of the first or second flit after a SKP run, where the lanes send a
copy only if no flush is pending, and the pads that follow a flush. The
bench let ``rst_core_n`` fall at a fixed word of the unit on the pins and
counted on the flush reaching the transmit reader about ten words later.
That path is five ``core_clk`` edges and three ``tx_clk`` edges (Clocks and
resets). At 0.8333 ns the five core edges end about 0.5 ns sooner, mostly
before the same ``tx_clk`` edge, so the flush reached the reader one word
short of the boundary, and the reset meant to start the pads reached the
reader in the interval run, before a flit had started. The port did what
the specification says in both: ``xb_port_ready`` fell at the third edge,
the core reset two edges later, the copy was held back during the flush
and the pad was sent.

::

    test=resets seed 1, 0.8333 ns, first attempt (bench trace and a probe of the transmitter)
    64195.370  the monitor has seen word 5 of the first flit after a run
    64195.420  rst_core_n falls (the old aim: word 5 or 6 of that flit)
    64197.632  core edge 3: xb_port_ready falls
    64199.299  core edge 5: core_reset rises, 0.07 ns before the tx_clk edge at 64199.370
    64201.370  rd_flushing with the reader at beat 6 of flit 2      <- first departing cycle
    64202.370  beat 7: no copy, since the flush is already pending
    64204.370  judged word: word 6 of flit 2, no phase counted
    at 0.9433 ns the same aim gives core_reset at 67833.846 and rd_flushing at beat 7

The bench now predicts, from the core and transmit clock edges that it
sees at the pins, the word that a reset falling now first reaches, and lets
the reset fall when that word lies in the phase's range. Every phase and
check stays, with the limit of 12 attempts and the failure when a phase is
never met. Both tests met all 12 phases at seeds 1 to 50 at both periods on
both builds. A scratch bench whose aim cannot reach the boundary fails with
``directed phase never met: core reset, boundary at 1 or 2 flits`` at both
periods, and one whose lane monitor never classes a boundary fails on the
transmit reset's phase.

Catch-up of the linked ports
----------------------------

After holding a lane beyond the tolerance, the channel model of the linked
ports caught up by dropping as many SKP words at once, which needs one run
of nine or more. At 0.8333 ns the core refills the transmit FIFO faster
than the line empties it, so the runs stay short and none came within 4 us.
The model now drops SKP words one run at a time, always keeping each run's
last word, so every set and its marker stay.

Stale marker after an overflow (port, 0.8333 ns)
------------------------------------------------

With the catch-up mended, linked ports seed 1 at 0.8333 ns fails: lane 1
into port B is held back 10 words for 189 ns, an overflow probe round, and
the probe behind the first set after the overflow is lost. A debug copy of
the RTL that printed the elastic buffers' events shows port B lane 2 store a
marker and lose a word 3 ns later. The overflow report then drops only the
word at the head, so the marker already in the memory stays and later sits
at the head. At the end of the skew all four heads hold a marker, but lane
2's is the previous set's, and deskew aligns lane 2 one set behind the
others. The next set repeats it.

::

    linked ports seed 1, 0.8333 ns, port B lane 2 (debug copy of the RTL)
    13441.4  marker stored
    13444.4  word lost: the overflow drops the word at the head, the marker stays in the memory
    13581.4  marker stored;  13587.4  word lost, the same again
    13630.4  another word lost
    13630.8  all four heads hold a marker, lane 2's from the previous set: deskew aligns one set apart
    14577.427  the probe leaves port B's ingress, 860.0 ns after the bound

This departs from Realignment: after an overflow a buffer holds no word
from before it within one lane cycle and ``EB_DEPTH + 5`` core cycles of its
first lost word, and deskew is aligned at the first set after that. The
mechanism does not depend on the core period, but only this seed at 0.8333
ns has been seen to reach it; seeds 2 to 30 at 0.8333 ns and 1 to 30 at
0.9433 ns pass. The run stays in the regression as a listed miss, and the
speed grade's patch must discard what was stored before the lost word,
markers included, or the specification must change first.

Quiet time at the published limit (port, 0.8333 ns)
----------------------------------------------------

The specification now states the quiet time after a core reset and the
replay timeout's reset value as times with a count for each core period
(Initialization: 1,024 cycles at 0.9433 ns, 1,153 at 0.8333 ns, so that the
partner and the channel keep 909 ns), and the bench takes both from the
period. The new quiet-limit case in ``test=init`` sets the partner and its
channel to answer just inside 909 ns, resets the core twice so that init
flits with init_done 1 are in flight across the second reset, and fails the
run if the port leaves RESET before the answer to its own first init flit
has reached ``rxN_data``. It then sends a lone flit whose Ack returns at the
same limit, with the replay timeout at its reset value, and fails on any
replay of it. It passes release 1.1 at 0.9433 ns at seeds 1 to 20 (round
trip 898.6 to 906.0 ns, the answer 38.0 to 46.9 ns before the quiet time
ends) and fails it at 0.8333 ns at every seed:

::

    test=init seed 1, 0.8333 ns
    2056.790  core reset at minimum length with 18 init flits with init_done 1 in the channel
    2076.784    port quiet time until 3036.746 ns
    2938.416    grant 3 to source 10 vc 3
    2965.370    port out of RESET: payload seq 0 ack 0 nak 0 vc 3
    2965.370  ERROR port left RESET on a stale partner flit: it sent payload seq 0 ... 882.4 ns after
              xb_port_ready rose, before the partner's answer to its first init flit reached rxN_data

The link control's fixed count of 1,024 cycles ends 853 ns after
``xb_port_ready`` rises at 0.8333 ns, so the port takes an init flit sent
before the partner saw the reset and goes ACTIVE. With the stale check off
in a scratch build, the port replays the lone flit 856 to 865 ns after it
left, while its Ack reaches ``rxN_data`` 901 to 906 ns after. A scratch copy
of the RTL with an 11-bit quiet count of 1,153 and a reset timeout of 1,153
passes the case at seeds 1 to 20. A channel stretched to a round trip of
965 ns fails the case at 0.9433 ns as well.

Since every core reset in every test would meet the same short count, the
regression at 0.8333 ns passes ``+release_1_1_counts``, which judges the
quiet time and the reset timeout at release 1.1's 1,024 cycles and leaves
the quiet-limit case out; each run's log says so. Sign-off's runs never
pass it.

With the bench of commit 81499d8 (every change below), the regression
passed 1,210 of 1,210 runs at 0.9433 ns (Regression of release 1.1 at
0.9433 ns) and 1,209 of 1,210 at 0.8333 ns with ``+release_1_1_counts``
(Regression of release 1.1 at 0.8333 ns), where the one failure is linked
ports seed 1 on the stale marker above. The quiet-limit case, which that
regression leaves out, failed ``test=init`` at seeds 1 to 20 at 0.8333 ns
without the plusarg and passed them at 0.9433 ns, on the same commit.

Bench changes without a failure
-------------------------------

Two weaknesses that the regression of release 1.1 left were closed.

The replay-timer check allowed the port's own latency from a grant to the
replayed word at the pins, which the specification did not bound. The
specification now bounds the transmit path (Transmitter): a flit's first
word leaves at least 6 core and 4 ``tx_clk`` cycles after the flit enters
the path (8 and 4 after a SKP run), and a granted flit's first word no
later than 35 ``tx_clk`` cycles after ``eg_gnt``. The bench checks both on
every new flit, and times the earliest timer replay from the timer's last
restart plus the timeout plus that lower bound. Measured over the twelve
tests at seeds 1 to 20, grant to first word took 13.25 to 27.27 cycles at
0.9433 ns and 13.85 to 32.28 cycles at 0.8333 ns.

.. list-table:: Scratch mutants of the replay timer (fails at seeds 1 to 20)
   :header-rows: 1

   * - timer early by
     - ``test=replay`` 0.9433 ns
     - ``test=replay`` 0.8333 ns
     - ``test=skew`` 0.9433 ns
     - ``test=skew`` 0.8333 ns
   * - 8 cycles
     - 20
     - 20
     - 6
     - 0
   * - 16 cycles
     - 20
     - 20
     - 6
     - 0
   * - 24 and 32 cycles
     - 20
     - 20
     - 6
     - 1

The old check passed 8 and 16 cycles early. ``test=skew`` catches a timer
only where it has a timer replay. Three scratch mutants of the transmit
path (a flit started on one beat instead of two, two beats instead of four
after a SKP run, the write pointer seen 10 ``tx_clk`` cycles late) failed
39, 48 and 28 of 48 runs on the new latency check.

The linked ports now hold lanes within the tolerance of ``EB_DEPTH - 6`` (2
words) on one lane and on several at once (2/1 and 2/2/1), and require it
absorbed with no Nak and no replay. They probe 3 words, the first skew
beyond the tolerance, against the overflow bound, hold several lanes beyond
it by different amounts, and run squeezed probes: each lane gets 64 spare
words, the SKP run in front of the probe is cut to one word so that it
cannot empty a full buffer, and the latest lane is paused so that the
others overflow with the probe's marker just past the overflow bound.

.. list-table:: Scratch mutants of the elastic buffers and deskew (linked ports, fails at seeds 1 to 10)
   :header-rows: 1

   * - mutant
     - 0.9433 ns
     - 0.8333 ns
   * - deskew does not search again
     - 10
     - 10
   * - overflow reported 16 cycles late
     - 10
     - 10
   * - reported 14 cycles late
     - 10
     - 9
   * - reported 12 cycles late
     - 8
     - 0
   * - reported 10 cycles late, or only by the writer
     - 0
     - 0
   * - backlog kept after an overflow
     - 0
     - 0
   * - buffer one entry smaller (tolerance one word less)
     - 0
     - 1
   * - buffer two entries smaller
     - 10
     - 10

At 0.8333 ns seed 1 is not counted as a kill, since release 1.1 fails it.

Open
----

- Linked ports seed 1 at 0.8333 ns fails on release 1.1 (stale marker after
  an overflow), for the speed grade's patch.
- The quiet-limit case fails release 1.1 at 0.8333 ns, for the speed
  grade's patch (quiet count and reset timeout of at least 1,153 cycles).
- A kept backlog after an overflow is not seen at the ports: the stale words
  drain within about 8 core cycles either way, inside the bound's slack.
- A buffer one entry smaller still meets the specified tolerance of 2 words
  (the design absorbs about 3), so no check at the ports can catch it.
- An overflow reported 10 or fewer cycles late, or 12 at 0.8333 ns, passes.
- A replay held by an idle or init flit, a granted flit or a copy can hide
  an early timer in that replay; catching a timer 8 cycles early relies on
  one replay per run that nothing holds. Restarts from an Ack are timed from
  the partner's header at the pins, with about 13 core cycles of slack,
  since the specification does not bound the receive path from below.
- The upper transmit bound (35 ``tx_clk`` cycles) is about 8 ns above the
  largest measured time, so a transmit path up to about 8 ns slow passes.
- The stale-flit check allows only the minimum receive decision time, not
  the transmit path, and is armed only in the quiet-limit case.
- Mutants 18 and 19 still survive (Mutant testing of the RTL).
