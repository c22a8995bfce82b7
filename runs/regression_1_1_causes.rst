Causes of the regression failures of release 1.1
================================================

The regression of release 1.1 (Regression of release 1.1, commit 32ffa43)
ran the twelve bench tests at seeds 1 to 50 on two bench builds and the
linked ports at seeds 1 to 10. Of 1,210 runs, 25 failed, in three
signatures. Each was traced to the first cycle at which a bench model left
the specification. The port followed the specification in all three, so
every fix is in the bench, and release 1.1's RTL and layout are unchanged.
The regression after the fixes is recorded in Regression of release 1.1
with the corrected bench.

Cycle numbers count ``core_clk`` periods from time 0 (the rising edge at
0.2 + n x 0.9433 ns ends cycle n). Lines marked PROBE come from a module
bound into a scratch build outside the repository, which printed the
transmitter's and deskew's signals. The other lines are the bench's own
trace (``+verbose=2``).

.. list-table:: Failure groups
   :header-rows: 1

   * - signature
     - runs
     - first departure
     - fault
   * - traffic did not drain after 3000 ns (Nak after the timer stopped)
     - 22: ``test=replay``, 12 Verilator seeds, 10 simulator seeds
     - the partner model, at the first copy in the window (18893.370 ns
       in ``test=replay`` Verilator seed 7)
     - bench
   * - flit reached ig_valid 16.6 ns after its last lane word, outside
       15.24 to 16.23 ns
     - 2: ``test=skew`` seed 41, ``test=slip`` seed 21, Verilator
     - the partner model, at the slip (8058.632 ns in ``test=skew`` seed
       41)
     - bench
   * - port replayed from seq 0 without a Nak or timeout
     - 1: ``test=skew`` seed 6, Verilator
     - the partner model, at 19189.247 ns (cycle 20342) in ``test=skew``
       seed 6
     - bench

Nak after the stopped timer
---------------------------

With the replay timer stopped (timeout 0), ``test=replay`` lets the partner
lose three port flits and then spoiled every port flit for a fixed 20 ns,
so that the partner would send a Nak and the port would replay. The
partner model took a copy on the transmit lanes as the flit already taken
and returned before its receiver, so the error draw never reached a copy.
An idle port sends copies, and at these seeds the 20 ns held only copies:
no flit was spoiled, no Nak went out, and the port, whose timer was
stopped, rightly waited ("A timeout of 0 stops the timer", Replay timer).
The specification has the far end take a copy as any flit (Transmit FIFO
and lanes: "A copy is the flit itself, header, CRC and FEC included, so
the far end takes it as it takes a replayed flit"; Verdict: "A bad flit is
dropped whatever its type").

::

    [ 16388.151 ns]   grant 565 to source 15 vc 0
    [ 16413.370 ns]   partner loses port flit seq 564  (565, 566 follow)
    [ 18885.370 ns]   port flit idle seq 0
    [ 18889.094 ns]   window opens: partner Naks 8, expected 564, port next 567
    [ 18893.370 ns]   port copy of the last flit on the tx lanes
    [ 18901.370 ns]   port copy of the last flit on the tx lanes
    [ 18909.094 ns]   window closes: partner Naks 8
    [ 18909.370 ns]   port flit idle seq 0
    [ 21912.116 ns] ERROR traffic did not drain after 3000 ns (Nak after the timer stopped)

(Verilator seed 7; the window's two lines come from a scratch copy of the
bench with two extra messages.) Release 1.0's transmitter sends no copies,
and it runs these seeds to the end. The partner now takes a copy into its
receiver with its own CRC and FEC verdict, where line errors strike it as
any flit, drawn only while an error rate is set so that tests without line
errors keep their stimulus, and the directed loss of a numbered flit loses
its copies with it. The phase spoils port flits until the partner has sent
a Nak, and fails if none comes within 1,000 ns (commit cbd2b01). Taking
copies brought out a second model fault at ``test=replay`` seed 34: the
model dropped a Nak that arrived while the port had nothing
unacknowledged, and then failed the port for replaying the flits that it
had sent before it took the Nak, which Sequence numbers, Ack and Nak
requires (the transmitter "replays every flit from base to next - 1"). Such
a Nak now stands for 100 ns; the slowest reaction to a Nak over 653
replays was 50.3 ns. That check accepts more, for the reason quoted.

With the corrected bench, scratch mutants of the transmitter (timer never
fires, fires at twice or half the timeout, a timeout of 0 does not stop
it, a Nak ignored while the timeout is 0) each fail ``test=replay`` at all
50 seeds. Nine of the twelve tests keep their stimulus line for line;
``test=fec``, ``test=resets`` and ``test=replay`` set error rates and draw
differently now.

Receive latency after a slip
----------------------------

The bench slips a lane by putting a word at the head of that lane's queue,
so the word reaches the pins ahead of a SKP set and a flit that the partner
model had already queued. The model left unjudged only the flits behind a
set queued after the slip. In ``test=skew`` at seed 41, flit 599 was
queued behind a set at 8047.636 ns, the slip came at 8057.889 ns, and the
set in front of flit 599 was the first one that the port saw after it.
Deskew found the markers apart there, dropped the slipped word and aligned
one core cycle later, as Lane receive and deskew gives it ("It searches
again, dropping words on each lane up to its next marker, after a
mismatch") and as Realignment gives it ("deskew is aligned again at the
first marker that all four lanes hold at once after the event"). Flit 599
was then read from a one-word backlog, and the model judged it against the
steady window.

::

    [  8047.636 ns]   partner flit payload seq 599 ... queued behind the set
    [  8058.632]      lane 1 pins: slipped word; lanes 2, 3: SKP set
    [  8059.632]      lane 1 pins: SKP set, one word late
    [  8066.358]      PROBE heads 1111 marked 1101: mismatch, lane 1's slipped word dropped
    [  8067.302]      PROBE marked 1111, searching 1: aligned at this set
    [  8067.630]      lane 1 pins: last word of seq 599
    [  8068.245]      PROBE beat 0 leaves deskew
    [  8074.848]      PROBE beat 7 leaves deskew (stage 0)
    [  8084.281]      PROBE ig_valid, ig_first: 10 cycles after stage 0
    [  8091.827 ns] ERROR flit seq 599 reached ig_valid 16.65 ns after its last lane word, outside 15.24 to 16.23 ns

The receive pipeline took exactly 10 cycles from stage 0 (Pipeline and
latency), and the extra 0.94 ns is the cycle spent on the drop.
``test=slip`` at seed 21 is the same case on lane 2 (flit 288, 16.63 ns).
The model now also leaves unjudged the flits behind a set that was queued
before the slip or lost set and had not yet left every lane (commit
df25c3b). The check accepts more flits, for the reason that Realignment
gives above. Over the 97 ``test=skew`` and ``test=slip`` runs that passed
before and after, the judged flits went from 77,098 to 76,938. A scratch
RTL mutant with one more core cycle between deskew and the flit checker
still fails at ``test=skew`` seeds 1 and 41, ``test=slip`` seeds 1 and 21
and ``test=workload`` seed 1 (16.26 to 17.14 ns). The earlier misses of
0.20 to 0.26 ns after a slip of lane 1 (Tests for ECO 1 on release 1.0,
Other seeds) were with another version of the patch and were not run
again.

Timer replay of seq 0 after a core reset
----------------------------------------

After the core reset with lane 0 held beyond the skew tolerance, the port
could not take the partner's headers, so its timer replayed from seq 0.
The partner model timed seq 0 from the first partner header that carried
ack 0 (19189.247 ns), not from seq 0's grant. A clear sets ``base`` to 0
(Link state: "Clearing the link state sets every one of these to 0"), and
the timer "restarts whenever ``base`` moves" (Replay timer), which an Ack
of 0 does not do. The port's timer started in cycle 20312, the first cycle
with seq 0 unacknowledged, and fired in cycle 21336, exactly 1,024 cycles
later.

::

    18079.488  cycle 19166  PROBE link_up 0 next_seq 0 base 0   (core reset)
    19147.303  cycle 20298  PROBE link_up 1                      (port ACTIVE)
    19156.736  cycle 20308  PROBE eg_gnt: grant of seq 0
    19160.510  cycle 20312  PROBE next_seq 1 base 0 timer 0      (seq 0 unacknowledged)
    19166.269               port flit idle (partner goes ACTIVE on it)
    19174.266               port copy of the last flit
    19182.264               port flit payload seq 0
    19189.247               partner header with ack 0 at the pins (model's start)
    20126.449  cycle 21336  PROBE timer 1024, expire, base 0
    20146.974               replayed seq 0, first word on the lanes
    20153.972               ERROR port replayed from seq 0 without a Nak or timeout

The model's bound was 19189.247 + 1,024 cycles = 20155.186 ns, and the
bound from the grant is 20122.675 ns. Release 1.0 passes the same seed
because its transmitter sent seq 0 straight after its last Init flit, so
the partner's first header carried ack 1 and the model fell back on the
grant. Release 1.1 sent an idle flit and its copy first, which the
Transmitter section allows after ``link_up``. Before the port's numbering
wraps, the model now times a granted seq 0 from its grant (commit
fdd1c75). The check accepts a replay of seq 0 earlier than before, for the
reasons above, and its bound on a late replay of seq 0 is tighter.

Scratch mutants of the transmitter with the timer firing K cycles early
were run with the corrected bench. K = 32 and 64 fail ``test=skew`` at
seeds 6 and 2 and ``test=replay`` at seeds 1 to 4. K = 24 fails
``test=replay`` at seeds 1 to 3 only, and K = 4, 8 and 16 pass. The
committed bench passed K = 16 as well. The check allows the port's own
latency from the grant to the replayed word at the pins (about 26 cycles
here), which the specification does not bound, so a timer that is up to
about 24 cycles early is not caught. A replay of seq 0 after a wrap, and of
null flits numbered at a clear, keep the old bound and were not exercised.

The check was tightened afterwards with a bound on the transmit path (Causes
of the regression failures of release 1.1 at both core periods): timers 8
to 32 cycles early then failed ``test=replay`` at seeds 1 to 20 at both
periods.

Elastic-buffer overflow in the linked ports
-------------------------------------------

The linked ports never overflowed an elastic buffer before. A phase after
the L1 rounds now holds one lane of each channel beyond the skew tolerance
(commit 77f0b0f). In a replay round, a lane is held 8 words behind for 400
ns in traffic and catches up by dropping SKP words, so that every lost
flit was lost inside the port. The round requires an overflow and a replay
by the far port, and the scoreboards require every flit delivered once. In
eight probe rounds on each side, a lane is held 4 to 10 words behind for
150 to 300 ns and catches up inside a flit. A probe flit queued behind the
first SKP set whose marker reaches every lane 16.3 ns or more after the
skew's end (one lane cycle and ``EB_DEPTH + 5`` core cycles after the last
skewed word reaches its buffer, three lane cycles after the pins) must be
received at once, judged at the ports like the other probes. The overflow
is a precondition read from the elastic buffers' ``rd_overflow``.

Release 1.1 passed at seeds 1 to 30, with 42 to 94 overflows and 15 to 30
replayed flits in the replay rounds at seeds 1 to 10, and every probe at
least 1.4 ns inside its bound. A scratch mutant whose deskew does not
search again after an overflow fails at all 30 seeds; the bench before the
phase passed it. A mutant whose elastic buffer keeps its backlog after an
overflow survives: the SKP run ahead of the next marker (8 or 9 words) is
long enough for the reader to empty the buffer anyway, and a set right
after an overflow comes only under numbered load, where the probe would
wait behind lost flits. A mutant that reports the overflow late also
survives. Sets that arrive inside the 16.3 ns bound, the replay times, the
boundary skew of 3 words and skew on several lanes at once are not judged.
