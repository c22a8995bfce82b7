Causes behind the RTL patch of release 1.2 (speed grade ll_port_1200)
=====================================================================

The speed grade's RTL is release 1.1's RTL, the locked ``rtl/`` with ECO 1's
patch, and then ``grade/ll_1200.patch`` on top. ``make grade-rtl`` builds it
as a copy in the grade's build folder. The patch makes two changes, and each
answers a failure of release 1.1 at 0.8333 ns that Causes of the regression
failures of release 1.1 at both core periods lists for the speed grade. The
cycle behaviour at every port is otherwise release 1.1's. Every run below was
made on commit 24d26db with the patch uncommitted in the work tree.

The linked ports ran from copies made once by ``make eco-rtl`` and ``make
grade-rtl``. Each run was ``make link-bench RTL="<copy>" LINK_SEED=N
LINK_PERIOD=P LINK_BENCH=<folder>`` with the file list in the order that
``make eco-link-bench`` and ``make grade-link-bench`` give, three or four side
by side. Those two targets refresh the RTL's fingerprint through one shared
temporary file on every call, so calls side by side can fail on it or copy
the RTL again under a run that is compiling. A first attempt with ``make
eco-link-bench`` and four calls side by side met both. Some calls stopped on
``mv: cannot stat 'build/eco/rtl.sha.new'``, and seed 7 failed on "SKP run
after 1 flits, 3 needed" exactly as the unpatched ``rtl/`` fails it, so it
had compiled the copy before ECO 1's patch was applied. That attempt was
discarded.

.. list-table:: Changes of the patch
   :header-rows: 1

   * - file
     - change
     - reason
   * - ``ll_pkg.sv``
     - ``QUIET_CYCLES`` of 1,153, and ``REPLAY_TIMEOUT_RESET`` taken from it
       instead of 1,024
     - the quiet-limit case of ``test=init`` (design review S1)
   * - ``ll_link_ctrl.sv``
     - quiet counter widened from 10 to 11 bits and loaded with
       ``QUIET_CYCLES - 1``, so the quiet time lasts exactly 1,153 cycles
     - the same case
   * - ``ll_elastic_buf.sv``
     - on the writer's overflow toggle the reader clears its head register
       and discards every word stored before the lost word, markers included
     - linked ports seed 1 at 0.8333 ns (stale marker after an overflow)

Quiet time and replay timeout
-----------------------------

Release 1.1 counts a fixed 1,024 cycles of quiet time after a core reset,
which at 0.8333 ns ends 853 ns after ``xb_port_ready`` rises, inside the
909 ns that the partner and channel may take. The specification
(Initialization) gives 1,153 cycles at this period, and the replay timeout
starts at the same count (Replay timer). The grade's package holds the count
once, the link control counts it in 11 bits, and the reset value of
``REPLAY_TIMEOUT`` follows it.

Each case was run with ``build/grade/regression/verilator/bench
+verilator+seed+N +seed=N +test=init +period_ns=0.8333`` at seeds 1 to 50,
and the same with release 1.1's bench under ``build/eco/regression``. Both
bench builds came from ``make regression-benches`` on the matching RTL copy.

::

    release 1.1, test=init seed 1, 0.8333 ns
    [  2965.370 ns] ERROR port left RESET on a stale partner flit: it sent payload seq 0 ack 0 nak 0 vc 3 freed 0/0/0/0
                    dpid 80c mclass 0 882.4 ns after xb_port_ready rose, before the partner's answer to its first init
                    flit reached rxN_data

    grade, test=init seed 1, 0.8333 ns
    [     0.000 ns] quiet time and replay timeout after reset 1153 core cycles (960.8 ns)
    [  3279.236 ns] partner answered the port's first init flit after 905.9 ns, 36.5 ns before the quiet time ended;
                    port left RESET 975.4 ns after xb_port_ready rose
    [  4940.836 ns] lone flit acknowledged without a replay, the Ack at rxN_data 906.3 ns after the flit left txN_data
                    (timeout 960.8 ns)

.. list-table:: ``test=init`` at 0.8333 ns, seeds 1 to 50, Verilator build
   :header-rows: 1

   * - RTL
     - passed
     - port left RESET after ``xb_port_ready`` rose
     - partner's answer before the quiet time ended
     - lone flit's Ack after it left
   * - release 1.1
     - 0 of 50 (all on the stale partner flit)
     - 866.4 to 884.1 ns
     - not reached
     - not reached
   * - grade
     - 50 of 50
     - 975.4 to 988.1 ns
     - 36.5 to 44.1 ns
     - 898.3 to 907.0 ns, no replay

Stale marker after an overflow
------------------------------

Causes of the regression failures of release 1.1 at both core periods
(Stale marker after an overflow) traced this failure. When a lane's writer
loses a word, the buffer may already hold a marker that it stored a few words
earlier. In release 1.1 the overflow report drops only
the head word, so that marker later reaches the head and deskew, which keeps
markers while it searches, aligns the lane one set behind the others. The
grade removes the cause in the buffer. In the cycle in which the writer's
overflow toggle arrives, the reader clears its head register, takes the
synchronized write pointer, and then discards words up to that pointer at
one per core cycle instead of loading them. The toggle changes at least one
lane cycle after the last write before the loss. The pointer is taken again
one cycle after the toggle's edge, so a pointer bit that reaches its
synchronizer up to a lane cycle later than the toggle is still covered. The
Gray bus target of 500 ps keeps every bit well inside that. The writer, the
reader's early report of a full memory and deskew are unchanged.

A scratch copy of release 1.1 with only the grade's ``ll_elastic_buf.sv`` and
event printouts, run on the linked ports at seed 1 and 0.8333 ns, shows the
marker of the failing case discarded:

::

    port B lane 2
    13441.412  marker stored
    13444.411  word lost, overflow toggle changes
    13446.639  toggle seen: head cleared, stale word discarded
    13447.472  overflow report; the marker stored at 13441.412 discarded
    13449.972  no word from before the loss left (5.6 ns after it)
    [ 13717.151 ns] overflow in port B: probe received at once, 1.6 ns inside the bound

Without the change that probe left port B's ingress 860.0 ns after the
bound. The specification (Realignment) allows one lane cycle and
``EB_DEPTH + 5`` core cycles, 11.8 ns at 0.8333 ns, from the first lost word
until the buffer holds no older word. The same printouts on the grade's RTL
at seeds 1 to 30 counted 14,687 overflows. The longest took 9.0 ns, every
alignment had all four head markers from one set, and 8 markers stored
before a loss were discarded, none stored after it.

.. list-table:: Linked ports at 0.8333 ns
   :header-rows: 1

   * - RTL
     - seeds
     - passed
     - failing seeds
   * - release 1.1
     - 1 to 200
     - 193
     - 1, 56, 83, 92, 111, 125, 136
   * - release 1.1 with the grade's buffer alone (scratch)
     - the 7 above
     - 7
     - none
   * - grade
     - 1 to 200
     - 200
     - none

The seven failures of release 1.1 all fail a probe behind one lane held
back 10 words. In five the probe leaves ingress 859.2 to 930.1 ns after the
bound, as in seed 1. Seeds 111 and 136 lose one set (53.1 and 44.4 ns after
the bound), because a lane that overflows after the wrong alignment forces a
search. The traces of all seven show an alignment in which one or two head
markers were stored a set earlier than the others, by lanes that had lost a
word after storing them.

Release 1.1 at 0.9433 ns
------------------------

The linked ports ran on release 1.1's RTL at 0.9433 ns at seeds 1 to 200.
186 passed and 14 failed. None of them is the stale marker. Every failure is
the probe one word past the tolerance, with lanes held back 3 words, and its
first ERROR line is the one of the overflow probe: "overflow probe from port
A left port B's ingress at T, D after the bound, so port B was not aligned at
the first set after the overflow" (port B into port A for seed 191). At no
overflow in these runs did a buffer hold a marker in its memory, and every
alignment had all four head markers from one set. The scratch copy with the
grade's buffer fails the same 14 seeds with the same lines, so the grade's
change is not a candidate for them.

.. list-table:: Failures of release 1.1 at 0.9433 ns
   :header-rows: 1

   * - seed
     - lanes held back (words)
     - probe left ingress at
     - after the bound
   * - 31
     - port B 3/0/3/3
     - 23322.659 ns
     - 43.2 ns
   * - 42
     - port B 0/3/3/0
     - 23666.964 ns
     - 19.8 ns
   * - 63
     - port B 3/3/3/0
     - 23724.505 ns
     - 43.2 ns
   * - 126
     - port B 3/0/3/3
     - 23733.938 ns
     - 44.5 ns
   * - 128
     - port B 3/0/3/3
     - 24619.697 ns
     - 35.6 ns
   * - 131
     - port B 3/3/3/0
     - 24115.974 ns
     - 34.9 ns
   * - 160
     - port B 3/0/3/3
     - 24222.567 ns
     - 35.2 ns
   * - 162
     - port B 3/3/3/0
     - 23421.706 ns
     - 35.4 ns
   * - 169
     - port B 3/3/3/0
     - 24178.232 ns
     - 14.2 ns
   * - 184
     - port B 3/0/0/3
     - 24585.738 ns
     - 35.5 ns
   * - 191
     - port A 3/3/0/0
     - 25950.383 ns
     - 35.9 ns
   * - 192
     - port B 3/3/3/0
     - 23477.360 ns
     - 15.1 ns
   * - 194
     - port B 3/3/3/0
     - 24668.748 ns
     - 34.8 ns
   * - 195
     - port B 3/3/3/0
     - 24008.438 ns
     - 43.3 ns

The held lanes catch up by dropping 3 data words in the channel, so the
lanes that were not held keep a backlog of 3 words that the others never
deliver. At the first set after the skew's end the held lanes show their
markers first, deskew meets the mismatch and drops the backlog at one word
per core cycle, and the held lanes wait with their markers at the head. Their
buffers fill, and one loses a word about 2 ns after the alignment. The flit
in front of the probe is cut, port B sends a Nak, and the probe arrives by
replay a set later.

::

    release 1.1, linked ports seed 42, 0.9433 ns, port B (scratch copy with event printouts)
    [ 23319.689 ns] port B lanes held back 0/3/3/0 words for 238 ns
    23598.440  lane 2 marker stored; lanes 1, 3 and 0 by 23599.109
    23600.933  lane 2 marker at the head; lane 1 at 23601.876
    23602.819  mismatch, heads marked 0110: lanes 0 and 3 drop their backlog
    23604.706  lanes 0 and 3 marker at the head
    23605.649  aligned at the set in front of the probe
    23607.437  lane 2 word lost, 1.8 ns after the alignment
    23610.366  overflow report, deskew searches again
    23613.196  bad verdict for the cut flit, Nak
    23643.381  aligned at the next set
    23657.531  probe (seq 550) good, from the replay
    [ 23668.540 ns] ERROR overflow probe from port A left port B's ingress at 23666.964 ns, 19.8 ns after the bound

The specification (Lane receive and deskew) gives no guarantee of reception
while the skew exceeds the tolerance, names an overflow within a few cycles
of alignment as one of its effects, and says normal reception resumes at the
first set after the skew is back within the limit. Here the skew at the pins
is back within the limit, but the backlog keeps it beyond the limit inside
the port for the first set. This is an open item of release 1.1. Either the
port drops such a backlog before that set, or the specification and the
bench's judgement of the probe one word past the tolerance change. Seeds 1
to 30, which the regression of release 1.1 runs, all pass. The grade passed
all 200 seeds at 0.8333 ns, and release 1.1 at 0.8333 ns has no failure of
this kind in 200 seeds.

Short regression of the grade
-----------------------------

``make grade-regression REGRESSION_SEEDS=1-3 REGRESSION_LINK_SEEDS=1-2
REGRESSION_JOBS=8`` ran the twelve tests at seeds 1 to 3 on both bench builds
at 0.8333 ns without plusargs, and the linked ports at seeds 1 to 30, since
the grade's target sets those seeds whatever the command line gives. 102 of
102 runs passed. Its record was discarded, since the full regression writes
it from a commit.
``make grade-link-bench LINK_SEED=1`` passed. The four-state check of
``scripts/xcheck.py`` on the grade's RTL found every control output known
after reset (16 outputs, 256 cycles).

Not run
-------

- The full regression of the grade (twelve tests at seeds 1 to 50 on both
  builds), which the commit of this patch is to run.
- Synthesis, equivalence, clock-domain checks and layout of the grade's RTL.
  The patch adds 24 flip-flops in the four elastic buffers
  (``overflow_last``, ``stale_pending`` and the 4-bit ``stale_end`` in each)
  and one bit of ``u_link.quiet_count``. The registers whose next state
  changes are ``u_eb*.rd_addr``, ``rd_lap``, ``rd_gray``, ``rd_full_code``,
  ``rd_nonempty``, ``rd_word`` and ``rd_marker``, the new ones, and
  ``u_link.quiet_count``, ``quiet`` and ``replay_timeout``. The new registers
  take only synchronized signals, so the patch adds no crossing.
- ``test=init`` on the simulator build beyond seeds 1 to 3.
