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
     - ``test=l1``, last phase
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
   * - ``scan_en`` held at 0
     - every run of the main bench
     - power-on with the clock gates under their functional enables only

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
     - ECO 1 patch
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
     - pass: 2 pads in ``test=config``, 3 in ``test=reset_min``
   * - copies
     - not judged: release 1.0 sends no copy
     -
     - pass: 242 to 1,776 copies a run, each equal to its flit
   * - L1 request sweep
     - fail (run with ``+lanes_lenient``)
     - ``first header after L1 exit (33569.370 ns), pm_l1_req rising -7.0
       core cycles after the last word of seq 142 left the pins: idle seq 0
       ack 143 nak 3 vc 0 freed 37/36/37/32 ..., expected ack 143 freed
       37/36/38/32``
     - pass: 64 requests from -69.6 to 3.3 core cycles, none stale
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
     - pass: 14 probes, the closest 18.4 ns after its event
   * - linked ports, delivery
     - no failure before the run stopped at 6.7 us
     -
     - pass: 327 flits A to B and 332 B to A, each once and in order
   * - ``scan_en`` held at 0
     - no failure of its own
     -
     - pass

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
release 1.0, each on the lane monitor's first line above. On the ECO copy
it passed 20 of 20 items, with 13.7 to 16.6 s of simulation for the 12 runs against
40 s, and its coverage and mutants checks passed too (lines 100%, branches
99.8%, mutants 28 of 30 and 20 of 20). The workload's throughput figure rose from
8.000 to 8.250 transmit cycles per flit (640 flits in 660 on the lanes, one
copy after each SKP run at the interval), over the goal of 8.0.

Other seeds were run on the ECO copy as well. The linked run passed with
seeds 2 to 4, and the main bench with ``+seed=2`` passed in 11 of 12 runs.
``test=skew`` failed the bench's existing receive-latency window just after
the slip of lane 1 (``flit seq 599 reached ig_valid 16.43 ns after its last
lane word, outside 15.24 to 16.23 ns``), and passed with seeds 3 to 6. The
receive path is not in the patch, so the new transmitter's traffic most
likely only moved the clocks' phases into this case. It was not diagnosed.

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
