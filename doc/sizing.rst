Longitude-LL port sizes and margins
===================================

The port moves one 256-byte flit every 8 ns in each direction. Its buffer
sizes follow from that rate, from the core period and from the loops that
run between the two ends of the link. This document derives them from the
rules of the Longitude-LL port specification, so that you can check a
change against its margin. Library figures are for the slow corner (SS,
0.63 V, 100 C) with LVT cells. Figures that rest on the macros'
typical-only views carry their 10% derate and are estimates.

Line rate
---------

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - line, one flit in 8 lane or transmit cycles
     - 8.0 ns (8 x 1000 ps), 7.998 ns at the fastest lane clock
   * - core, one beat per cycle and one flit in 8 cycles
     - 7.546 ns (8 x 943.3 ps)
   * - core load at the line rate
     - 94.3%
   * - core cycles per flit at the line rate
     - 8.48

The core has 6% more capacity than the line, so every core stage may take a
bubble now and then and the elastic buffers run near empty. The workload
run (``test=workload``) measures ``cycles_per_flit``, the mean number of
line cycles per flit in the slower direction, against the limit of 8.0.

Stage budget
------------

.. list-table:: One ``core_clk`` stage, in ps
   :header-rows: 1

   * - item
     - at the targets
     - at the limits
   * - period
     - 943.3
     - 943.3
   * - setup uncertainty, 3%
     - -28.3
     - -28.3
   * - clock skew
     - -60
     - -80
   * - OCV on the clock branches below their common point (5% of about
       200 ps, or 230 ps at the limit, on each side)
     - -20
     - -23
   * - left for the data path
     - 835
     - 812
   * - the same after the 5% late derate on the data path
     - 795
     - 773
   * - flip-flop clock-to-output (52) and setup (19)
     - -71
     - -71
   * - logic and wire
     - about 724
     - about 702

An XOR2 with a light load takes about 33 ps, and a level with a normal
fanout and its wire about 50 ps, so a stage holds about 14 loaded levels.
A macro output comes 218 ps after the clock in the macros' views (240 ps
with the derate), and a macro input needs 50 ps of setup (55 ps).

The egress grant is one stage by specification. It selects the VC credit
flag of each request (2 levels), runs the round-robin priority over 16
sources (about 8 levels) and registers the one-hot grant with the pointer
update (2 levels). At about 12 levels it fits.

Receive latency
---------------

The specification allows 10 core cycles from the last beat leaving deskew
to ``ig_valid`` with ``ig_first``. The depths below are estimates for the
deepest path in each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - deepest path
     - estimate
   * - 1
     - CRC subtrees
     - XOR of up to 64 beat bits into each CRC bit, with each beat bit
       fanning out to about 32 trees
     - 6 XOR levels and 2 buffer levels
   * - 2
     - CRC combine, syndromes closed
     - four subtree results and the 64-bit running CRC into each bit
     - about 7 levels
   * - 3
     - log lookups
     - 256-entry log table of each syndrome, built in logic
     - about 8 levels
   * - 4
     - error positions and values
     - log difference modulo 255 and the position range check
     - about 10 levels
   * - 5
     - header patch, route-table address, CRC correction term
     - correction table by position (250 x 64 bits for each error bit)
       and its XOR with the error value. The patched DPID reaches the route
       table through its hold buffers (about 100 ps at SS) and setup (55 ps)
     - about 14 levels, the deepest stage
   * - 6
     - route-table read, verdict
     - 240 ps macro output and the 16-to-1 entry select. CRC reduce and
       64-bit compare in parallel
     - about 500 ps
   * - 7
     - acceptance, VC remap, slot commit, VC head select
     - sequence compare, free-list priority, queue update
     - about 10 levels
   * - 8
     - register-file read of beat 0, route-table write
     - 240 ps macro output into the output stage
     - about 400 ps
   * - 9
     - corrections patched into the output register
     - three position compares for each byte, and an XOR
     - about 6 levels
   * - 10
     - ``ig_valid`` with beat 0
     - output register to the pin, within the 470 ps output budget
     -

Transmit FIFO
-------------

The transmit FIFO lies between a writer that fills it a whole flit at a
time, granted only when the flit fits, and the lanes, which drain one beat
in every ``tx_clk`` cycle. When the lanes free room, the next flit's first
beat reaches them only after this loop:

.. list-table:: Refill loop
   :header-rows: 1

   * - step
     - clock
     - shortest
     - longest
   * - read pointer through its synchronizer
     - core
     - 2
     - 3
   * - free-beat count registered
     - core
     - 1
     - 1
   * - grant flag registered in the transmitter
     - core
     - 1
     - 1
   * - grant
     - core
     - 1
     - 1
   * - crossbar, grant to first beat
     - core
     - 2
     - 6
   * - link header
     - core
     - 1
     - 1
   * - CRC and FEC
     - core
     - 2
     - 2
   * - FIFO write
     - core
     - 1
     - 1
   * - write pointer through its synchronizer
     - tx
     - 2
     - 3
   * - lanes' read decision
     - tx
     - 1
     - 1
   * - total
     -
     - 13.4 ns (14 core cycles)
     - 19.1 ns (20 core cycles)

During the loop the lanes keep sending what the FIFO holds, and the grant
waited for room for a whole flit. The FIFO must therefore hold the loop
plus one flit, 13.4 + 8 = 21.4 beats for the shortest loop and 19.1 + 8 =
27.1 beats for the longest. In whole flits that is 24 beats at the least,
which covers a crossbar that sends its first beat within about 3 cycles of
the grant, and 32 beats for the longest loop. 32 are planned, which also
gives plain 6-bit Gray pointers.

Note that the lanes start a flit only when all eight of its beats are in
the FIFO. That adds the seven cycles of the other beats (6.6 ns) to the
loop, so 32 beats hold the line rate while the crossbar's first beat comes
within about 4 cycles of the grant. A crossbar that always took the full 6
cycles would leave the line at about 8.2 to 8.4 cycles per flit, depending
on the synchronizers' phases. ``test=workload`` measures it.

Credits
-------

The ingress buffer's 16 slots are offered as one reserved credit for each
VC and 11 shared credits. The sixteenth slot is kept for the flit that is
still being checked, because every flit takes a slot at its beat 0 and a
flit that is not accepted frees it by stage 7, before the beat 0 of the
flit after next.

One VC alone can therefore have 12 flits in flight (its reserved credit
and the 11 shared). At the line rate of one flit per 8.48 core cycles that
covers a credit loop of 12 x 8.48 = 102 core cycles. With all four VCs
active, the 15 credits cover 127 cycles.

The loop runs from the grant that spends a credit to the grant that can use
it again, through the far end's crossbar and back in a header:

.. list-table:: Credit loop
   :header-rows: 1

   * - part
     - core cycles
   * - grant to beat 0 in the transmit FIFO (crossbar, header, CRC and
       FEC, write)
     - 6 to 10
   * - the other seven beats, because the lanes start only on a whole flit
     - 7
   * - write pointer into ``tx_clk`` and the two lane registers
     - 4 to 5
   * - the flit on the line
     - 8.5
   * - far end, lane receiver, elastic buffer and deskew
     - 7 to 8
   * - far end, stages 1 to 10, then eight beats to its crossbar, which
       frees the slot
     - 18
   * - far end, wait for its next header
     - 0 to 8.5
   * - far end, header, CRC and FEC, write, the other seven beats, lane
       registers
     - 15 to 16
   * - the returning flit on the line
     - 8.5
   * - lane receiver, elastic buffer and deskew
     - 7 to 8
   * - stages 1 to 8, verdict and the partner's freed count
     - 8
   * - credit flag and the next grant
     - 2
   * - total inside the two ports
     - about 91 to 108
   * - both SerDes and the channel, there and back
     - 2S

The 12 credits of one VC cover about what the two ports take by themselves.
One VC alone reaches the line rate only while both SerDes crossings and the
channel add almost nothing. With S core cycles each way the loop is about
100 + 2S cycles, and one VC alone carries a flit every (100 + 2S) / 12 core
cycles, or every 8.48 at best. A far end whose transmit FIFO is kept full
by other traffic holds the returning header about 10 cycles longer.
``test=one_vc`` measures the figure over the bench's own channel.

Replay store and sequence numbers
---------------------------------

The replay store holds 32 flits, which cover 32 x 8.48 = 271 core cycles at
the line rate. The Ack loop is the credit loop ending at the far end's
acceptance (stage 7) instead of its crossbar's last beat, about 80 to 97
cycles inside the two ports. That leaves about 175 cycles (165 ns) for both
SerDes crossings and the channel before the window closes.

.. list-table:: Counter widths
   :header-rows: 1

   * - counter
     - width
     - needed
     - margin
   * - ``seq``, ``ack``
     - 10 bits
     - 6 bits (twice the 32-flit window)
     - a received number is within 32 of the expected one, and "ahead"
       spans 1 to 511
   * - ``freed0`` to ``freed3``
     - 8 bits
     - 5 bits (twice the 15 credits)
     - wide
   * - ``nak_count``
     - 4 bits
     - 1 bit, with the replay timer behind it
     - a Nak is missed only when a multiple of 16 pass between two good
       headers, and the replay timer then recovers
   * - ``REPLAY_TIMEOUT``
     - 1,024 cycles after reset (966 ns)
     - above the Ack loop
     - the timer fires only once Acks have stopped, never under load

Elastic buffers
---------------

Deskew holds the early lanes until the last lane's marker is at its head.
A word takes about 3.5 lane cycles to reach the reader's head register (the
two-flop write-pointer synchronizer, up to a cycle of phase and the head
load), and a pop takes about 3.5 cycles to free its entry at the writer.
An early lane keeps writing during both, and the head register holds one
word more, so the skew that the port tolerates is ``EB_DEPTH - 6`` lane
words. The unit tests of the receive path measured 2 to 3 words at depth 8,
6 to 7 at depth 12 and 10 to 11 at depth 16, with the four lane clocks at
random phases. ``test=skew`` checks the tolerance at the top level, and one
word beyond it.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - skew guaranteed
     - elastic buffer cells, one lane (unit synthesis)
   * - 8 (built)
     - 2 words (2 ns)
     - 2,146
   * - 12
     - 6 words (6 ns)
     - 3,123
   * - 16
     - 10 words (10 ns)
     - 4,169

Depth sets the skew tolerance only. In L0 the core reads 6% faster than a
lane writes, so the depth never limits the throughput.

SKP interval
------------

The lanes send one SKP ordered-set word before every 32nd flit, one line
cycle in 257 (0.39%). Only these cycles are left out of
``cycles_per_flit``. A SKP word sent because no whole flit is ready is a
lost line cycle and counts.

The far end adds or removes SKP groups in these sets for clock
compensation. The two ends' clocks differ by 600 ppm at most, 0.15 words in
a 257-word interval. One 4-symbol group is half a word, so one group per
set covers about 1,950 ppm, more than three times the need.

Reset lengths
-------------

The specification gives every reset a minimum low time of 16 cycles. Each
reset must last until its own logic is cleared and the other side of every
FIFO that it touches has seen it. Assertion is asynchronous, so the first
edge after it may be partial and a second edge is counted.

.. list-table::
   :header-rows: 1

   * - reset
     - what must happen while it is low
     - needed
   * - ``rst_rxN_n`` alone
     - lane logic cleared (2 lane edges). The core sees the lane's reset
       level through its synchronizer (2 to 3 core cycles) and starts the
       flush.
     - about 3 cycles of each clock
   * - ``rst_core_n`` alone
     - synchronizer (2 to 3), ``xb_port_ready`` falls (1), the crossbar
       stops (2), core logic reset. The lanes and the transmit side see the
       core's reset level (2 to 3 of their cycles), and the last lane
       write pointers reach the core (2 to 3 more).
     - done about 12 core cycles after the pin falls, and the core is
       released 19 to 20 cycles after it
   * - ``rst_tx_n`` alone
     - transmit logic cleared (2 edges), lanes idle. The core sees the
       reset level (2 to 3 core cycles) and stops filling the FIFO.
     - about 3 cycles of each clock

When both sides of a FIFO are in reset together, the write pointer restarts
and the reader copies it. The writer must first see the reader's reset (2
to 3 of its cycles), and the restarted pointer must then reach the reader
(2 to 3 of the reader's cycles) before the reader's reset ends. The core
logic is reset 5 to 6 cycles after ``rst_core_n`` falls and released 3 to 4
cycles after it rises, so with all resets at 16 cycles an elastic buffer's
two resets overlap by about 11 cycles against about 7 needed. The transmit
FIFO's overlap is longer.

A lane reset while the lane clock is stopped clears the lane logic when
the clock starts again, because the reset synchronizer holds its output
until the second edge after the pin rises. The core side then needs only
its 16 core cycles.

16 cycles is therefore enough for every reset, alone and together. The
tightest case, a core reset together with a lane reset, keeps about 4
cycles of margin. ``test=reset_min`` runs every reset at exactly 16 cycles,
alone and together, from random start states.

Planned size
------------

.. list-table:: The plan's size estimate
   :header-rows: 1

   * - part
     - cells
   * - lane receivers and elastic buffers at depth 12
     - 9,000
   * - deskew
     - 1,200
   * - flit checker (CRC tree, syndromes, decode, correction term, header
       patch)
     - 20,500
   * - route unit and ingress control (free list, VC queues, written
       flags)
     - 6,000
   * - egress arbiter, transmitter, link control
     - 3,500
   * - CRC/FEC generator
     - 6,000
   * - transmit FIFO (32 x 256) and transmit lanes
     - 13,000
   * - total
     - about 59,000

About 16,000 of these cells are flip-flops. The estimate is above the
50,000 cells first planned, because the transmit FIFO must cover its refill
loop. It leaves out the hold buffers on the macro inputs. About 1,010
inputs take about five each, some 5,000 cells or 290 um2.

The first synthesis of the whole RTL replaced the estimate (run record
"First synthesis and the elastic-buffer depth"). With clock gating of
enabled register groups it counted 75,117 cells at ``EB_DEPTH`` 12 and
71,333 at 8, with 17,074 registers at depth 8. Depth 8 comes nearest the
plan's 59,000, so the port is built at ``EB_DEPTH = 8`` and the planned
size is 71,333 cells. The largest departure from the estimate is the
transmit FIFO, whose 32 beats of 256 bits are flip-flops with their
multiplexers (29,915 cells alone, before clock gating).
