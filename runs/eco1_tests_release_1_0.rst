ECO 1 tests on release 1.0
==========================

ECO 1 fixes two transmitter faults of release 1.0. The transmit lanes must
send at least three flits between two SKP runs in every state, with copies
and pad flits where no flit can go, and the transmitter must start no idle
flit once it has reported itself drained for L1 (specification, sections
Transmit FIFO and lanes, and L1). The tests below were written from those
sections and run on release 1.0's RTL, then on the ECO's RTL patch applied
to a copy of ``rtl/``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - where
     - what it holds
   * - pad flit against the model
     - every run's log, from the reference model
     - a pad flit fails the far end's FEC and CRC check
   * - lane monitor
     - every run of the main bench
     - three flits between SKP runs, counted from electrical idle only;
       pads only at 1 or 2 flits since the run and only around a core
       reset; a copy is the same eight words as the flit it repeats
   * - L1 request sweep
     - ``test=l1``, second to last phase
     - ``pm_l1_req`` rises at 64 times around the partner's last numbered
       flit; the first header after each L1 exit carries the current Ack
       and freed counts
   * - linked ports
     - ``make link-bench``
     - two ports lane to lane at +300 and -300 ppm, with idle periods,
       lane resets, slips, a lost set and L1; every flit delivered once and
       in order both ways, and a probe flit received at once after each
       event (280 ns after a lane reset's release, the next run after a
       slip or a lost set)
   * - L1 request withdrawn around the drain
     - ``test=l1``, last phase
     - ``pm_l1_req`` falls 0 to 8 core cycles after the last word of the
       newest flit that carries the Ack of a lone partner payload, at 12
       start phases (108 requests); no pad flit, and every round drains
   * - ``scan_en`` held at 0
     - every run of the main bench
     - power-on with the clock gates under their functional enables only
   * - resets aimed at the lane phases
     - ``test=resets`` (25 to 45 ns) and ``test=reset_min`` (minimum
       length), after their existing resets
     - a transmit reset, a core reset and both together, each aimed at a
       copy, a pad, the first flit after a SKP run and the boundary after
       the first or second flit; after each, link up again, every flit
       accepted once, every credit back, and the lane and pad rules kept

The main bench was built as sign-off builds it (Verilator 5.046, the same
options, seed 1). ``+lanes_lenient`` makes the lane monitor count its rule
breaks instead of stopping the run at the first, so that the checks behind
it can be seen. The linked run is the simulator's (``tools/``), and was also
built with Verilator for its time.

Results
-------

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0
     - first failing line on release 1.0
     - ECO 1 patch (d514591)
   * - pad flit against the model
     - pad rejected
     - ``pad flit: FEC uncorrectable, CRC 826b1e0ab9f61e74 against field
       e1e1000000000000, verdict bad`` (a figure of the model, not of the RTL)
     - same
   * - lane monitor, 12 runs
     - fail, all 12
     - ``[72.370 ns] ERROR port tx lanes at 72.370 ns: SKP run after 1
       flits, 3 needed since the run that ended at 64.370 ns (state core
       reset)`` (47.370 ns in ``test=reset_min``)
     - pass, all 12; 3 flits at the fewest
   * - pads
     - not judged: release 1.0 sends no pad
     -
     - pass: 13 pads in ``test=reset_min``, 11 in ``test=resets``, none
       elsewhere
   * - copies
     - not judged: release 1.0 sends no copy
     -
     - pass: 180 to 1,888 copies a run, each equal to its flit
   * - L1 request sweep
     - fail (run with ``+lanes_lenient``)
     - ``first header after L1 exit (33569.370 ns), pm_l1_req rising -7.0
       core cycles after the last word of seq 142 left the pins: idle seq 0
       ack 143 nak 3 vc 0 freed 37/36/37/32 ..., expected ack 143 freed
       37/36/38/32``
     - pass: 64 requests from -67.9 to 3.1 core cycles, none stale
   * - L1 request withdrawn around the drain
     - not reached: the run stops at the L1 request sweep, even with
       ``+lanes_lenient``
     -
     - fail at seeds 1 to 4: ``[41168.370 ns] ERROR port tx lanes at
       41168.370 ns: pad flit outside a flush of the transmit FIFO (state
       after L1 exit)`` (seed 1). The fixed patch passes at seeds 1 to 4
   * - linked ports, lane monitor
     - fail
     - ``[70.349 ns] ERROR port A tx lanes at 70.349 ns: SKP run after 1
       flits, 3 needed since the run that ended at 62.351 ns (state
       traffic)``
     - pass
   * - linked ports, realignment
     - fail (run with ``+lanes_lenient``)
     - ``[6675.934 ns] ERROR port B lane 1 reset: probe from port A reached
       port B's pins 288.3 ns after the event and left its ingress at
       6675.301 ns, 1938.7 ns after the bound, so port B was not aligned``
     - pass: 14 probes, the closest 21.2 ns after its event
   * - linked ports, delivery
     - no failure before the run stopped at 6.7 us
     -
     - pass: 328 flits A to B and 332 B to A, each once and in order
   * - ``scan_en`` held at 0
     - no failure of its own
     -
     - pass
   * - resets aimed at the lane phases
     - fail in both runs (run with ``+lanes_lenient``)
     - ``[67011.289 ns] ERROR directed phase never met: tx reset, copy``
       (``test=reset_min``; 101223.836 ns in ``test=resets``), since
       release 1.0 sends no copy
     - pass: all 12 phases met in both runs, at seeds 1 to 4

With ``+lanes_lenient`` the main bench counts 399 to 2,964 lane rule breaks
in each run of release 1.0, in every state that the bench names: core
reset, init, idle, traffic, after a transmit reset and after L1 exit. The
sweep catches the stale header only where the drain for L1 meets the Ack
decision. Of the 64 requests on release 1.0, only the one 7.0 core cycles
before the partner's flit left the pins gave a stale first header after
exit, with the Ack current and the freed count of VC 2 one short.

Holding ``scan_en`` at 0 made no run fail on release 1.0, with the
simulator's random initial values from seeds 1, 2 and 3. In the RTL every
register behind a clock gate is loaded before it is read, under a valid flag
that runs on the free clock. Mutant 19 of sign-off's draw (``u_tx``'s gate test enable
inverted) keeps that gate open whenever ``scan_en`` is 0, which no port
shows, so no functional test can catch it; only the clock power of an idle
port rises. Sign-off's mutants check on the ECO copy with this bench left it
a survivor, as before.

Sign-off's bench check (``--only lock,design,bench``) failed all 12 runs on
release 1.0, each on the lane monitor's first line above. On the first
ECO patch it passed 20 of 20 items, with 13.7 to 16.6 s of simulation for
the 12 runs, and its coverage and mutants checks passed too (lines 100%,
branches 99.8%, mutants 28 of 30 and 20 of 20). Its throughput figure was
8.250 transmit cycles per flit, over the goal of 8.0. On the current patch (``make eco-bench``, with
the aimed resets) it passed 20 of 20 items, and both ``test=workload`` and
``test=one_vc`` give 8.000 (19 SKP words in 640 flits). The linked run
(``make link-bench`` on the patched files) passed.

Resets aimed at the lane phases
-------------------------------

The bench aims each reset from the pins alone. The transmit FIFO's reader
chooses a word three ``tx_clk`` edges before the monitor sees it on the
pins, and a transmit reset stops the reader at the next edge, so the phase
that a transmit reset meets is the one three words past the last word seen.
A core reset reaches the reader two core cycles after ``xb_port_ready``
falls, then through the two-flop synchronizer and the flush flag, so its
phase is read from the word that the monitor sees at the sixth ``tx_clk``
edge after the core side's reset. A copy is counted only for a payload or
null flit, because an idle flit with unchanged counts goes out again word
for word as a new flit. A pad follows only a flush, so for a pad a core
reset of minimum length is first aimed at the first flit after the SKP run
at the interval. The reset under test then falls on one of the two pads
behind it with ``xb_port_ready`` high again. A core reset reaches the second
pad only when it falls while the first pad is still on the pins.

An aimed reset that meets another phase is repeated, up to 12 times. Every
reset of the run is counted by the phase it met, aimed or not, and the run
fails at once if a directed phase is never met. The aim was checked in a
scratch build with a probe bound into the FIFO, which printed the reader's
state at each reset. Over ``test=resets`` and ``test=reset_min`` at seeds 1
to 4, all 130 phases that the bench counted agreed with the reader's state.
The bench does not use the probe.

.. list-table:: Hits in the sign-off bench run, current patch, seed 1
   :header-rows: 1

   * - phase
     - transmit reset (resets / reset_min)
     - core reset
     - both together
     - attempts for the aimed core reset
   * - copy
     - 1 / 1
     - 1 / 2
     - 1 / 1
     - 1 / 2
   * - pad
     - 1 / 1
     - 1 / 1
     - 1 / 1
     - 1 / 1
   * - first flit after a run
     - 1 / 1
     - 5 / 4
     - 1 / 1
     - 1 / 1
   * - boundary at 1 or 2 flits
     - 1 / 2
     - 1 / 1
     - 2 / 1
     - 2 / 4

The aimed transmit and joint resets met their phase at the first attempt.
The extra core hits of the first flit come from the resets that start the
pads. With ``+directed_reset_off`` the bench holds every aimed reset back,
and the run fails as it should: ``[21308.404 ns] ERROR directed phase never
met: tx reset, copy`` (``test=reset_min``, seed 1). ``test=resets`` now ends
at 74 us of simulated time in 4.7 s, and ``test=reset_min`` at 58 us in
3.5 s. The slowest of the 48 runs at seeds 1 to 4 took 6.2 s, against the
40 s limit.

L1 request withdrawn around the drain
-------------------------------------

The patch of commit d514591 can send a pad flit in ACTIVE when ``pm_l1_req``
is withdrawn just after the port has drained for L1. The drained point can
come while the lanes send a copy, and a withdrawn request gives an electrical
idle request of one or a few core cycles. If the transmit side sees it in
the last beat of the first copy, the second copy is held off. If it is gone
at the boundary, the lanes have no flit, may not start a SKP run and send a
pad, which the far end Naks. The fixed patch lets the copies go on while
electrical idle is requested.

The bench aims the withdrawal from the pins alone. The partner sends one
payload, and the request rises 12 core cycles after its last word leaves.
The request falls 0 to 8 core cycles after the last word of the newest flit
on the pins that carries the payload's Ack. The count restarts at every
flit, because a copy of an idle flit can not be told from a new flit at the
pins. Each offset is repeated at 12 start phases 0.17 ns apart, so the core
clock meets ``tx_clk`` at different phases (108 requests a run). A round is
a hit when the lanes go to electrical idle after the request fell, without
``pm_l1_ack``, so the withdrawal came after the drained point and before
the lanes acted on it. The run fails if no round is a hit. The lane monitor
stops the run at the first pad, since no flush is open, and every round
must drain with every flit delivered.

.. list-table:: Withdrawn requests in ``test=l1``, seeds 1 to 4
   :header-rows: 1

   * - RTL
     - result
     - hits
     - lanes never idle
     - lanes already idle
     - pads with ``+lanes_lenient``
   * - patch of d514591
     - fail at every seed, first pad at 41168.370, 43492.370, 45642.370
       and 43402.370 ns
     - 41 to 44
     - 46 to 52
     - 15 to 18
     - 7, 4, 3 and 4
   * - fixed patch
     - pass at every seed
     - 30 to 33
     - 62 to 64
     - 13 to 15
     - 0

Every one of the 18 pads came in a round withdrawn 3 or 4 core cycles after
the flit, in which the lanes never went idle. Such a round looks the same at
the pins as one withdrawn before the drained point, so the hit count shows
only that the offsets reach both sides of the drained point, not that each
pad case was met. Release 1.0 stops earlier in ``test=l1`` at the stale
first header after L1 exit, even with ``+lanes_lenient``, so the withdrawn
requests were not run on it.

Sign-off's bench check (``make eco-bench``) on the patch of d514591 failed
one run of 12: ``fail run/test=l1: BENCH FAIL port tx lanes at 41168.370
ns: pad flit outside a flush of the transmit FIFO (state after L1 exit)``.
The other 11 passed, and the slowest run took 4.4 s. On the fixed patch
(``make eco-bench`` with ``ECO_PATCH`` set to it) the bench check passed 20 of
20 items, with 31 hits in ``test=l1``. There ``test=l1`` reached 64.6 us of
simulated time in 2.7 s, and the slowest run was ``test=resets`` with
14.0 s on a loaded machine, against the 40 s limit. The seeds 2 to 4 and the
lenient runs used the simulator build that sign-off's bench uses (Verilator
5.046, the same options), outside sign-off. Coverage and mutants were not
run again.

Other seeds
-----------

The main bench was run at seeds 1 to 4 on the current patch (``+seed=N``,
built as sign-off builds it), and all 48 runs passed. ``test=skew`` no
longer fails the receive-latency window. Its widest figures were 15.26 to
16.21 ns against the window of 15.24 to 16.23 ns at seeds 1 to 4, and the
same in the 15 runs from seed 5 to 20 that finished. The window follows
from the lane and core periods (three lane cycles, then 13 or 14 core
cycles), and the receive path is not in the patch. The earlier misses, 0.20
to 0.26 ns past the window, came just after the slip of lane 1 with the
first patch's traffic. The current patch's traffic did not reach that case
at these seeds, and its cause was not found.

``test=skew`` fails at seed 6 on the current patch, with the bench as it
was before the aimed resets as well:
``[20153.972 ns] ERROR port replayed from seq 0 without a Nak or timeout
(next 15, partner ack 15)``. It comes after the core reset with lane 0
held beyond the skew tolerance, while the port can not receive the
partner's Acks. The replay is one by the replay timer. The partner model
allows it from 20155.19 ns, 1,024 core cycles after the grant that it maps
to seq 0 (19189.247 ns), so the replay reached the pins 1.2 ns early by the
model. Release 1.0 passes this part at seed 6. Whether the model maps seq 0
to the right grant, or the port starts its timer early, was not found.

The regression of release 1.1 later found the causes of both, each in the
partner model (Causes of the regression failures of release 1.1). The
model timed seq 0 from the partner's first header with ack 0, not from its
grant, and the port's timer fired exactly 1,024 cycles after seq 0 was
sent; the latency misses came from flits behind a set that was queued
before a slip and reached the pins after it.

Linked run outside sign-off's bench
-----------------------------------

Sign-off builds ``design.json``'s bench once and requires the design in it
once, as ``dut``. An ``[[extra_bench]]`` entry with two instances of
``ll_port`` was accepted on a scratch copy of the configuration: coverage
and mutants built and ran it. The bench check did not run it at all (20 of
20 items, as without it), and sign-off counts an extra bench only for
coverage and mutants, never at a release. The linked run is therefore
``make link-bench``, on the simulator, where a failure fails the target.

Not checked
-----------

- The probes judge realignment at the ports only, by a probe flit's
  delivery time, not by deskew's own signals; a probe that reached the
  pins before 280 ns after a release is reported and not judged.
- The overflow bound of the Realignment section was not exercised by the
  linked run, whose lanes stay within the skew tolerance.
- The monitor cannot see the FIFO's fill, so it does not judge whether a
  copy was owed where a flit was sent, nor the reverse.
- A repeat whose header differs from its flit's is taken as a replay, not
  judged as a copy.
- Gate-level runs were not made.
- A transmit reset is judged only where the flit on the pins still holds
  the reader three words later. A reset that falls while the pins show the
  last words of a unit other than the first or second flit meets no counted
  phase.
- A copy of an idle or init flit can not be told from a new flit at the
  pins, so resets during such a copy are not counted.
- The core reset's phase rests on the synchronizer stages stated above. A
  change in them moves the count by a word without failing a test.
- Release 1.0 stops at the first directed phase (a copy), so the other
  phases were not counted on it.
- Coverage and mutants were not run again with the aimed resets or on the
  current patch.
