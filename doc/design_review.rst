Longitude-LL port design review
===============================

Before any design work, the plan of the port was checked against the
requirements in independent passes. Each pass looked for one kind of fault:
ordinary operation, limits, errors and mode changes, and budgets. Every
pass worked concrete cases through the plan cycle by cycle, recomputed its
area, pin and timing budgets, and kept only the faults that it could show
with a failing case. The plan was then fixed, and the fixed plan went
through a second round in the same way, which found six more cases (S1 to
S6). The protocol models and the unit tests found six more (M1 to M6). The fixes are now part of the Longitude-LL port specification.

Each row gives the failing case, its severity, the fix (or the reason for
none), and the bench run or sign-off item that covers it. Bench runs are
named by their test (``test=fec`` and so on). ``make model`` runs the
Murphi models of the link protocol.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One symbol error in a header byte of beat 0 (DPID, VC, message
       class, type or Ack) is corrected by FEC and the CRC passes, but the
       lookup, slot choice, Ack and configuration decode have already used
       the raw byte. A good flit is misrouted, lands in another VC's slot,
       frees replay entries that the partner never received, or becomes a
       false configuration write.
     - serious
     - Every decision is taken from the header as corrected at stage 5.
       The route table is read at stage 6 and the slot committed at stage
       7. Acks, credits and configuration writes act only on a good
       verdict. The 10-cycle budget still holds.
     - ``test=fec``, with correctable errors in every header field
   * - R2
     - Four fixed slots for each incoming VC. With all traffic on one VC,
       four credits cannot cover the credit loop, so that VC runs far below
       the line rate.
     - serious
     - The 16 slots form one pool with a free list and are offered as
       reserved and shared credits (4 and 11 since S1).
     - ``test=one_vc``, ``test=workload``
   * - R3
     - A 16-beat transmit FIFO with whole-flit grants cannot cover its
       refill loop of 14 to 20 core cycles plus a flit, so the line idles
       between flits.
     - serious
     - 32 beats, against a minimum of 24 from the loop. The size estimate
       and the outline were redone.
     - ``test=workload``, transmit direction at the line rate
   * - R4
     - A reset of one side of a Gray-pointer FIFO. With ``rst_rx2_n``
       alone and both pointers at 9, the core sees 15 words in a 12-word
       buffer. A pointer reset to 0 changes several Gray bits at once. A
       core reset in L1 cannot clear a lane side whose clock is stopped.
     - serious
     - Both sides' reset levels are synchronized into both domains. The
       reader flushes by copying the synchronized write pointer. The core
       treats a lane as not ready until it sees the lane's clocked
       out-of-reset level. The transmit FIFO works the same way.
     - ``test=resets`` (each reset alone, in mid-traffic and in each cycle
       of a crossing, a lane reset with its clock stopped),
       ``test=reset_min``
   * - R5
     - After a lane reset or the end of L1 the lanes restart offset from
       each other. With alignment found only once, every later flit fails
       its CRC.
     - serious
     - The marker is the first word after every SKP ordered set, which the
       far end sends on all lanes at once. Deskew checks alignment at every
       marker and searches again after a mismatch, a flush, an overflow or
       the end of L1.
     - ``test=resets``, ``test=l1``, ``test=skew`` (at the tolerance and
       one word beyond)
   * - R6
     - Credits returned as increments on idle flits, which are never
       replayed, are lost for good when a CRC failure drops the flit. After
       a few losses a VC holds no credit while its slots are empty, and the
       link stalls.
     - serious
     - Acks and credits travel as running counts in every header, so the
       next good header repairs a loss and a replayed header does no harm.
     - ``test=replay`` (flits dropped in both directions), the Murphi
       message model
   * - R7
     - A core reset alone in mid-flit. After ``eg_gnt`` the crossbar keeps
       streaming beats into a port in reset, and ``ig_credit`` pulses sent
       during the reset are lost.
     - serious
     - ``xb_port_ready`` output. While it is low the crossbar neither
       requests, streams nor returns credits, and it retries a flit that
       was cut off. Counters restart at 0 and the crossbar returns its free
       space when the signal rises (see S6 for how it falls).
     - ``test=resets``
   * - R8
     - The route table has no reset value. The first flit after reset to
       an unwritten entry reads X in a four-state simulation and a random
       port in silicon.
     - serious
     - 256 written-since-reset flags, cleared by the core reset. An
       unwritten word reads as invalid and a read-modify-write merges into
       zeros.
     - ``test=resets`` (a flit in the first cycle after reset),
       ``test=config``, the four-state reset simulation
   * - R9
     - Lookups and configuration read-modify-writes share the route-table
       port with no stated order.
     - minor
     - Each flit owns fixed port cycles from its own last beat (read at
       stage 6, write at stage 8). The Longitude-LL port interface gives
       the outcome.
     - ``test=config`` (a write to an entry followed at once by a flit to
       it, and by a flit to another entry of the same word)
   * - R10
     - The crossing constraints used ``set_max_delay -datapath_only``,
       which OpenSTA does not accept, so they would not load. OpenSTA has
       no bus-skew check either.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path
       -hold`` on each crossing. The spread of each Gray bus is measured
       by the project's own report.
     - ``signoff run --early``, the Gray-bus report
   * - R11
     - 15 scan chains against 16 scan port pairs leave one input unread
       and one output constant.
     - minor
     - 16 chains, one for each lane, one for ``tx_clk`` and eleven for
       ``core_clk``.
     - the scan shift simulation
   * - R12
     - The workload must give both the throughput figure and the power
       activity. Lane clocks run at the core period would be faster than
       their signed-off period, which the power check refuses. At the
       signed-off periods a flit takes 8.48 core cycles, so a figure in
       core cycles could never reach 8.0.
     - serious
     - Every clock runs at its signed-off period. ``cycles_per_flit``
       counts line cycles per flit (limit 8.0, SKP cycles not counted).
       A separate bench assertion checks that each core stage accepts a
       beat in every cycle of a burst.
     - ``test=workload`` (figure and activity), ``test=skew`` (its clock-offset phases)
   * - S1
     - Every arriving flit takes an ingress slot at beat 0, before its type
       is known. With all 16 slots offered as credits, a credited flit can
       find no slot while an idle flit ahead of it is still being checked.
     - serious
     - 4 reserved and 11 shared credits, with the sixteenth slot held back.
       A flit that is not accepted frees its slot by stage 7, before the
       beat 0 of the flit after next can arrive.
     - ``test=one_vc``, ``test=workload`` (buffer full with the crossbar
       blocked), the Murphi message model
   * - S2
     - The receiver cannot tell whether a flit spent a reserved or a shared
       credit, so separate reserved and shared return counts drift apart
       from the sender's.
     - serious
     - Only per-VC freed counts are returned. The sender computes the
       shared use as the sum over the VCs of ``max(0, outstanding - 1)``.
     - ``test=one_vc``, ``test=workload``, the Murphi message model
   * - S3
     - A core reset alone restarts this port's sequence, Ack and freed
       counts while the partner keeps its own. Data is lost or the link
       hangs.
     - serious
     - A link initialization handshake (init flits with ``init_done``,
       states RESET, ACK and ACTIVE) clears the link state at both ends
       before payload flows.
     - ``test=init``, ``test=resets``, the Murphi message model
   * - S4
     - A source port is reset in mid-flit. This port's transmitter holds a
       truncated flit and has no way to end it.
     - serious
     - ``eg_abort``. The flit is completed with an inverted CRC, its replay
       slot is marked null, and it is replayed as a null flit.
     - ``test=abort``
   * - S5
     - After a transmit reset alone the FIFO restarts in mid-flit, and the
       far end frames every later flit wrongly.
     - serious
     - A first-beat flag is stored with each FIFO beat. After a flush the
       lanes skip to the next flagged beat, and SKP sets go out only before
       a flagged beat.
     - ``test=resets``, ``test=reset_min``
   * - S6
     - ``xb_port_ready``, cleared asynchronously by the core reset, falls
       at any time into the crossbar's synchronous logic.
     - serious
     - ``rst_core_n`` is synchronized on both edges. ``xb_port_ready``
       falls from an ordinary ``core_clk`` flip-flop, and the core logic is
       reset two cycles later.
     - ``test=resets``, ``test=reset_min``, and the constraints, which time
       ``xb_port_ready`` as a normal output
   * - M1
     - The Murphi message model: a port in ACK that takes an init flit with
       ``init_done`` 1 as ACTIVE while its ingress buffer still holds flits
       lets the partner overrun it with a fresh set of credits.
     - serious
     - A port in ACK goes ACTIVE on ``init_done`` 1 only with its ingress
       buffer empty.
     - ``test=init`` (partner reset while the crossbar holds the buffer),
       the message model
   * - M2
     - The message model: after a core reset, an init or payload flit sent
       before the reset, still in flight, reaches the handshake and moves
       the port to ACTIVE while the partner has not cleared its state.
       Flits are lost and credits leak.
     - serious
     - Fixed. After a core reset the port stays in RESET for a quiet time
       of 1,024 core cycles, sends init flits with init_done 0 and drops
       every flit it receives (specification, section Initialization).
       With the quiet time switched off, the in-flight case (then a run of
       its own, test=reset_in_flight) failed on seeds 1 to 7 with a grant
       beyond the partner's credits.
     - test=reset_min, second half (init flits with init_done 1, and
       payload flits, in flight across a core reset); the bench's
       quiet-time assertion in every run
   * - M3
     - The message model: a granted flit sent as a good numbered flit while
       the link is not ACTIVE moves a partner in ACK to ACTIVE with flits
       still held.
     - serious
     - A flit granted before a clear is sent with an inverted CRC and
       replayed as a null flit, so no good numbered flit leaves outside
       ACTIVE.
     - ``test=init``, ``test=resets``
   * - M4
     - The message model: ``init_done`` falling back to 0 within one ACK
       period, across a clear in ACK, makes a partner that has gone ACTIVE
       clear again.
     - serious
     - ``init_done`` holds in ACK from the first empty buffer on, and in
       ACTIVE.
     - ``test=init`` at seeds 5, 7, 8 and 10, and the bench check that
       ``init_done`` never returns to 0 in ACK
   * - M5
     - The transmitter model: the next granted flit starts on ``eg_*``
       inside the slot of a flit that was aborted early, while the
       transmitter still fills the aborted flit.
     - serious
     - ``eg_abort`` takes the place of every remaining beat, so the next
       flit starts after the aborted flit's slot (the Longitude-LL port
       interface, section Crossbar handshakes).
     - ``test=abort``, the transmitter model
   * - M6
     - A unit test of the link ends back to back: before L1, both ends stop
       sending idle flits once their own flits are acknowledged, so the
       last Ack never goes out and the partner waits in L1 entry.
     - minor
     - An idle flit still goes out while an Ack is owed. Once the lanes
       are in electrical idle it is built after L1 exit, with current
       counts (RTL commit 73b1294).
     - ``test=l1``

Found sound
-----------

These points were checked in the passes and held:

- the macro area (5,337 um2) and the 3:2 outline at 52% utilization,
- the memory organisations against the kit's macros,
- the macros' pin sides under R0 and MY,
- the pin counts on the north and south edges,
- the 943.3 ps stage budget for the CRC tree, the FEC decode, the CRC
  correction term, the one-cycle egress grant and the macro reads,
- the ten planned receive stages,
- the port budgets at the north edge, and at the SerDes with hold padding,
- the 10-bit sequence number against the 32-flit replay window.

The review took the elastic-buffer skew tolerance as about ``EB_DEPTH``
minus 4 lane words. The unit tests of the receive path measured
``EB_DEPTH - 6``, because a pop also takes about 3.5 cycles to reach the
writer. The specification states the measured figure, and ``test=skew``
checks it.

Idle power, static IR drop and the 350 ps cap on clock insertion were found
close to their limits and cannot be settled by arithmetic. They are
measured by the idle power report and by sign-off.

ECO 1
-----

ECO 1 changes the transmit path of the plan (specification, Transmit FIFO
and lanes, and L1), so it went through the same kind of review: one pass by
a reviewer who had no part in the change, who worked cases through the
patched RTL cycle by cycle and on the testbench, and a second pass on the
redesigned change (E4 to E6). The cases covered a transmit reset, a core reset and
both in each new state, L1 entry and exit, a flush from either side, full
rate, the ``tx_clk`` and ``core_clk`` crossing, and the far end.

.. list-table:: Findings on ECO 1
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At full rate the lanes see only 6 to 8 beats at a flit boundary.
       The first version waited after each SKP run at the interval until
       18 beats were present before it started, which cost about 10 SKP
       words in every 32 flits: ``test=workload`` gave 8.344 line cycles
       per flit, against 8.0.
     - serious
     - The lanes decide in the last beat of the first and second flit
       after a run whether the next flit is there, and send the same flit
       again only if it is not. The first flit after a run starts with
       four beats present, so that at full rate its successor is there in
       time. The workload gives 8.000.
     - ``test=workload`` and ``test=one_vc`` (``cycles_per_flit``)
   * - E2
     - The bench took every copy of a payload flit for a replay without a
       Nak, and windows of 10 and 20 ns for corrupting the port's flits
       could hold no flit end once a lone flit could wait. No run put a
       transmit or core reset into a copy or a pad.
     - serious
     - The partner model takes a copy into its receiver as the flit
       repeated, where line errors strike it as any flit, and a pad as a
       bad flit. Every window that spoils port flits lasts until a Nak has
       gone out (the one in ``test=replay`` only since the regression of
       release 1.1, which found it still fixed at 20 ns). Transmit, core and joint resets are aimed at a copy,
       a pad, the first flit after a run and a boundary at 1 or 2 flits,
       and a run fails if an aimed state is never met.
     - ``test=resets``, ``test=reset_min``, the lane monitor of every run
   * - E3
     - The integration notes allowed 40 core cycles for the block's own
       paths in the round trip of the quiet time, with at least 11 from a
       grant to the first beat on ``txN_data``. With the change that time
       reaches 27.2 core cycles (23.6 in release 1.0), and a far end of this
       design sends up to two copies after a flit.
     - minor
     - The integration notes (Quiet time after a core reset) allow 60 core
       cycles for the block's own paths and the copies, which leaves 964
       to the partner and the channel.
     - ``test=workload`` and the other runs' latency lines
   * - E4
     - ``pm_l1_req`` withdrawn 0 to 2 core cycles after the port is drained
       for L1: the electrical idle request reaches the lanes in the last
       beat of a flit at 1 or 2 flits since a run and stops the copy, and
       is gone at the boundary, so the lanes send a pad flit in ACTIVE with
       no flush. The far end Naks it.
     - moderate
     - Copies go on while electrical idle is requested; the lanes go idle
       at the next boundary with three flits sent (RTL patch of commit
       8960472).
     - ``test=l1``, withdrawn-request sweep
   * - E5
     - The specification said that a copy is accepted and the flit dropped;
       the flit comes first, so the flit is accepted and its copy dropped.
     - minor
     - The specification is corrected.
     - the partner model of every bench run
   * - E6
     - The specification's margin for the copied entries counted the writer
       a flit behind; it can be 5 beats past the read pointer when a copy
       is decided, which leaves 19 beats, about 18 ns, against the copy's 8
       cycles.
     - minor
     - The specification states the 19 beats, and that each further copy
       is decided under the same bound. An assertion in the transmit FIFO
       checks the writer's seen lead during a copy.
     - the RTL assertions in every bench run

Speed grade ll_port_1200
------------------------

The plan of the speed grade (``core_clk`` at 0.8333 ns, the lane and
transmit clocks unchanged, release 1.1's function and outline) was read
against the requirements, the specification, the integration notes and the
RTL for what breaks or misses a budget at the faster core clock. Most
cycle-counted rules hold, because a faster core only drains the elastic
buffers and refills the transmit FIFO sooner. The cases below are named S1
to S3 within this section.

.. list-table:: Findings for the speed grade
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The quiet time after a core reset and the replay timer's reset value
       are a fixed 1,024 core cycles. At 0.8333 ns that is 853 ns, below the
       909 ns that the integration notes give the partner and the channel,
       so a stale init flit with init_done 1 from a partner inside the
       published limit can bring the link up, and a lone flit is replayed
       before its Ack can return.
     - serious
     - The specification states both as times with a count for each core
       period (Initialization: 1,024 cycles at 0.9433 ns, 1,153 at 0.8333
       ns). The speed grade's RTL patch raises both counts.
     - the quiet-limit case of ``test=init`` at both periods; it fails
       release 1.1 at 0.8333 ns
   * - S2
     - The outline is frozen and the starting utilization must stay at 52%
       +/- 1 point, so the speed grade's synthesis may grow cell area by
       about 290 um2 (2.7%) at most.
     - moderate
     - Synthesis stays near release 1.1's area; the speed comes from
       threshold assignment and sizing during placement and repair.
     - the trial synthesis at 0.8333 ns (52.1% starting utilization), then
       the speed grade's own outline report
   * - S3
     - The crossbar budgets of 451 and 416 ps assume that the crossbar's own
       paths get about 59 and 54 ps faster over top-level wires that do not
       shrink.
     - minor
     - Stated in the integration notes as an assumption for the switch to
       confirm; the block is held to the scaled budgets.
     - the integration notes, Changes in release 1.2

Synchronizer resolution time falls by about 110 ps at 0.8333 ns. The
integration notes (Changes in release 1.2, Synchronizers at 1.2 GHz) give
the settling time of every synchronizer on both releases' layouts; an MTBF
needs metastability constants that the kit does not give, so none is
stated.

S1 and S2 were met by the speed grade: its RTL patch raises both counts to
1,153 cycles and the quiet-limit case passes at seeds 1 to 50 (record of
causes behind the RTL patch of release 1.2), and its synthesis started at
52.3% utilization (Layout of the speed grade ll_port_1200).
