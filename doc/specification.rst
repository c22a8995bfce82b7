Longitude-LL port specification
===============================

Longitude-LL is the port-based-routing link layer of one x4 port of a
16-port CXL 3 fabric switch. Four SerDes lanes deliver 64 bits per cycle on
their own recovered clocks. The port aligns them into 256-bit beats on the
1.06 GHz core clock, checks and corrects each 256-byte flit, looks up its
destination and hands it to the crossbar. In the other direction it takes
flits from the crossbar, numbers them, keeps them for replay, protects them
with CRC and FEC and sends them out on the transmit clock. The switch places
sixteen copies of the block, which is hardened once as the flat level
``ll_port``.

This document is the functional specification. The ports and configuration
registers are tabled in the Longitude-LL port interface, the signals between
units in the Longitude-LL port units, the physical plan in the Longitude-LL
port floorplan and clocking, the derived sizes and margins in the Longitude-LL
port sizes and margins, and what the chip team must provide in the
Longitude-LL port integration notes. The faults found in the plan, and how each
is covered, are kept in the Longitude-LL port design review.

Flit and beat
-------------

A flit is 256 bytes and travels as eight 256-bit beats. Beat ``b`` holds
flit bytes ``32*b`` to ``32*b+31``, with byte ``32*b+j`` on beat bits
``[8*j+7:8*j]``. On the lanes the bytes are striped: flit byte
``32*b + 4*k + L`` is symbol ``k`` of lane ``L`` in beat ``b``, and symbol
``k`` sits on bits ``[8*k+7:8*k]`` of the lane word. Beat byte ``j`` therefore
comes from lane ``j mod 4``, symbol ``j div 4``.

.. list-table:: Flit layout
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 7
     - link header
   * - 8 to 11
     - PBR header
   * - 12 to 241
     - body (a configuration write uses bytes 12 to 19)
   * - 242 to 249
     - CRC-64 over bytes 0 to 241, most significant byte first
   * - 250 to 255
     - FEC check bytes, two for each of three interleaves

The link header and PBR header are one 96-bit field ``hdr`` on beat 0
bits ``[95:0]``.

.. list-table:: Header fields (bits of beat 0)
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 1:0
     - type
     - 0 idle, 1 payload, 2 init, 3 null
   * - 2
     - init_done
     - in an init flit: the sender is in ACK with its ingress buffer empty
       since it entered ACK, or ACTIVE, so the receiver may take the full
       set of credits
   * - 3
     - reserved
     - sent as 0, ignored
   * - 7:4
     - nak_count
     - running count of Naks sent since the link state was cleared
   * - 17:8
     - seq
     - sequence number of a payload or null flit; 0 in other types
   * - 27:18
     - ack
     - next sequence number that the sender expects (the count of flits it
       has accepted in order, modulo 1024)
   * - 29:28
     - vc
     - link virtual channel of a payload or null flit
   * - 31:30
     - reserved
     - sent as 0, ignored
   * - 39:32, 47:40, 55:48, 63:56
     - freed0 to freed3
     - running count, modulo 256, of ingress slots of VC 0 to 3 that the
       sender has freed since its link state was cleared
   * - 75:64
     - dpid
     - destination port ID
   * - 87:76
     - spid
     - source port ID
   * - 91:88
     - mclass
     - message class
   * - 95:92
     - reserved
     - carried unchanged

Every transmitted header, replays included, carries the current ``ack``,
``nak_count`` and freed counts. A header lost to a CRC failure is therefore
repaired by the next good one, and an old count never undoes a newer one.

CRC
~~~

The CRC is CRC-64 with the polynomial ``0x42F0E1EBA9EA3693`` (the ECMA-182
polynomial), an initial value of all ones, no reflection and no final
inversion. It covers flit bytes 0 to 241, byte 0 first, each byte most
significant bit first. The 64-bit result is stored in bytes 242 to 249, with
bits 63 to 56 in byte 242.

Because the code is linear, the change in the CRC caused by an error value
``e`` in byte ``j`` depends only on ``j`` and ``e``. The flit checker uses
this to correct the computed CRC for the symbols that FEC repairs.

FEC
~~~

Bytes 0 to 249 are split into three interleaves: byte ``j`` belongs to
interleave ``j mod 3``. Each interleave is one shortened Reed-Solomon
codeword over GF(2^8) with the field polynomial ``x^8+x^4+x^3+x^2+1``
(``0x11D``) and ``alpha = 0x02``, with two check symbols and a generator of
``(x + 1)(x + alpha)``. It corrects one symbol.

.. list-table:: Interleaves
   :header-rows: 1

   * - interleave
     - data bytes
     - count
     - check bytes (p = 1, p = 0)
   * - 0
     - 0, 3, ... 249
     - 84
     - 250, 251
   * - 1
     - 1, 4, ... 247
     - 83
     - 252, 253
   * - 2
     - 2, 5, ... 248
     - 83
     - 254, 255

In interleave ``i`` with ``n`` data bytes, data byte ``m`` (counting from
``m = 0`` in ascending byte order) has position ``p = n + 1 - m``. The check byte at the
lower address has position 1 and the other position 0. A codeword is valid
when ``S0 = sum c_p`` and ``S1 = sum c_p * alpha^p`` are both zero. The
transmitter computes ``A`` and ``B``, the two sums over the data bytes
alone, and sets ``c1 = (A + B) / (1 + alpha)`` and ``c0 = A + c1``.

The receiver computes ``S0`` and ``S1`` for each interleave.

- Both zero: no error.
- Both non-zero, and ``p = log(S1) - log(S0) mod 255`` is a position of the
  codeword: one error of value ``S0`` at position ``p``, which is corrected.
- Otherwise: uncorrectable, and the flit is bad.

Verdict
~~~~~~~

A flit is good when every interleave is free of errors or correctable and
the CRC computed over the corrected bytes 0 to 241 equals the corrected CRC
field. Otherwise it is bad. A bad flit is dropped whatever its type. A flit
that a marker cuts short (see Lane receive and deskew) is bad.

Every decision about a flit (type, sequence and Ack numbers, Nak count,
credits, VC, message class, DPID and the configuration write) is taken from
the corrected header, never from the raw beat 0.

Link state
----------

Each end keeps its link state: the next sequence number to send, the replay
store, the partner's Ack and Nak counts, the partner's freed counts and its
own sent counts, the next sequence number it expects, its own Nak count and
its own freed counts. Clearing the link state sets every one of these to 0
and empties the replay store.

Initialization
~~~~~~~~~~~~~~

After a core reset, and whenever the partner's link state has been cleared,
the two ends meet through init flits before any payload flows. Init flits
are never replayed and carry no sequence number.

.. list-table:: Link initialization
   :header-rows: 1

   * - state
     - sends
     - on a good init flit with init_done 0
     - on a good init flit with init_done 1
     - on a good idle, payload or null flit
   * - RESET, in the quiet time after a core reset
     - init, init_done 0
     - drop it
     - drop it
     - drop it
   * - RESET, after the quiet time
     - init, init_done 0
     - go to ACK
     - go to ACTIVE
     - drop it
   * - ACK
     - init, init_done 1
     - clear the link state, stay
     - go to ACTIVE if the ingress buffer is empty
     - go to ACTIVE, then handle the flit
   * - ACTIVE
     - idle, payload, null
     - clear the link state, go to ACK
     - ignore it
     - handle it

Entering ACK clears the link state. A port in ACK sends init flits with
init_done 1 only once its ingress buffer holds no flit, because the partner
takes the full credit set as soon as it sees init_done 1. Until then it sends
init flits with init_done 0. Once it has sent init_done 1 it keeps sending
it through a further clear in ACK, because an init flit with init_done 0
clears a partner that has gone ACTIVE. A clear in ACTIVE takes the port back
to ACK, where it sends init_done 0 again until its ingress buffer is empty,
so that a partner that was reset never takes the full credit set for fewer
free slots. Granted flits that are
still in flight when the link state is cleared are numbered in the new
numbering, sent with an inverted CRC and replayed as null flits, so no good
numbered flit leaves outside ACTIVE. Naks are sent only in ACTIVE.

After a core reset the port stays in RESET for a quiet time, counted from
the first cycle in which the core is out of reset, the edge at which
``xb_port_ready`` rises. In it
the port sends init flits with init_done 0 and drops every flit it receives,
init flits included: it changes no state on them, returns no Ack, Nak or
freed count, and writes nothing to the ingress buffer. An init or payload
flit that the partner sent before the reset, and that is still in flight,
therefore reaches only the quiet time, never the handshake. Once the quiet
time has passed, the port handles init flits as the table gives, so the
link comes up no earlier than the quiet time after a core reset ends.

The quiet time must exceed the link's round trip. The partner and the
channel keep 909 ns from a flit leaving ``txN_data`` to the partner's answer
arriving on ``rxN_data`` (integration notes, Quiet time after a core reset)
whatever the core period, and the port's own paths are allowed 60 core
cycles. The quiet time is therefore set as a time and counted in core
cycles, at least 909 ns divided by the core period plus 60 cycles. Each core
period that the port is built for has its own count.

.. list-table:: Quiet time and replay timeout after a core reset
   :header-rows: 1

   * - level
     - core period
     - count
     - time
   * - ``ll_port``, ``ll_port_eco1`` (releases 1.0 and 1.1)
     - 0.9433 ns
     - 1,024 cycles
     - 965.9 ns
   * - ``ll_port_1200`` (speed grade)
     - 0.8333 ns
     - 1,153 cycles
     - 960.8 ns

Sequence numbers, Ack and Nak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload and null flits carry a 10-bit sequence number that starts at 0 and
wraps. Idle and init flits are not numbered and are never replayed. At most
32 numbered flits are unacknowledged at once, the size of the replay store.

The receiver accepts a good payload or null flit when its ``seq`` equals
the expected number, and then increments the expected number. A good flit
whose ``seq`` lies ahead of the expected number, and any bad flit, make the
receiver send a Nak: it increments its ``nak_count``, once for each expected
number. A flit whose ``seq`` lies behind the expected number is a duplicate
of one already accepted and is dropped silently. "Ahead" means
``(seq - expected) mod 1024`` is between 1 and 511.

The transmitter keeps ``base``, its oldest unacknowledged sequence number.
An ``ack`` value ``A`` in a good header is applied when
``(A - base) mod 1024 <= (next - base) mod 1024``, and sets ``base = A``;
any other value is stale and ignored. When the partner's ``nak_count``
differs from the last one seen, the transmitter applies the ``ack`` of the
same header and then replays every flit from ``base`` to ``next - 1`` in
order (go-back-N). New payload flits follow the replay.

Replay timer
~~~~~~~~~~~~

While unacknowledged flits exist, a timer counts core cycles. It restarts
whenever ``base`` moves and when a replay starts. When it reaches the
replay timeout (register ``REPLAY_TIMEOUT``) the transmitter replays from
``base`` as for a Nak. A timeout of 0 stops the timer. A lost flit is then
recovered only by a Nak, and since the receiver sends one Nak for each
expected number, a flit whose Nak replay is lost as well is not recovered.
After a core reset the timeout is the quiet time's count for the core
period (Initialization), because the Ack of a lone flit takes the same
round trip and must arrive before the timer expires. A flit granted while
every earlier flit is acknowledged restarts the timer in the cycle in which
it enters the transmit path, so without a later restart its timer replay
enters that path the timeout plus 5 cycles after the flit first did, or
later if it is held (see Transmitter). From the cycle in which the
transmitter reports itself drained for L1, or from the timer's first expiry
in an L1 request, until the port is back in normal operation, the timer
stops (see L1).

Replay store
~~~~~~~~~~~~

A payload flit is written into the replay store, slot ``seq mod 32``, as it
is sent for the first time. A replay reads the slots back and sends each
flit with a fresh link header (its own ``seq`` and ``vc``, current counts)
and fresh CRC and FEC. The store is single-ported: it is written only while
new flits are sent and read only while a replay runs, so while a replay is
pending or running no new flit is granted.

Aborted flits
~~~~~~~~~~~~~

The crossbar asserts ``eg_abort`` when the source of the flit that it is
streaming was reset. The transmitter then completes the flit with zero
beats and an inverted CRC, so the partner drops it and sends a Nak, and it
marks the flit's replay slot as null. When that slot is replayed it is sent
as a null flit (type 3) with the same ``seq`` and ``vc`` and bytes 8 to 241
zero. A
receiver accepts a good null flit like a payload flit, frees its slot at
once and returns the credit. An abort before the first beat cancels the
grant.

Credits
-------

The ingress buffer has 16 slots. They are offered to the partner as one
reserved credit for each of the four VCs and 11 shared credits. The
sixteenth slot is held back for the flit that is still being checked: every
arriving flit takes a slot at its beat 0, before its type, VC or sequence
number is known, and only a good, accepted payload is kept.

The receiver returns credits as four running counts (``freed0`` to
``freed3``), one for each link VC, counted when a slot holding an accepted
flit of that VC is freed. A slot is freed when its last beat has been
accepted by the crossbar, when its flit is dropped after acceptance (an
invalid route entry, or a configuration write), or at once for a null flit.
A slot taken by a flit that is not accepted (bad, idle, init, ahead, or
duplicate) is freed without a count at stage 7, and a flit cut short by a
marker frees its slot at the cut.

Only accepted flits are counted, because only numbered flits take a credit
at the sender and a replay takes none. A payload flit dropped for a CRC or
FEC failure is counted when its replayed copy is accepted and freed, and a
duplicate of an accepted flit is never counted again. Idle and init flits
take no credit and return none. The counts are held at 0 outside ACTIVE and
start again from 0 when the link state is cleared, as the sender's own counts
do.

Beat 0 of the next flit can arrive in the cycle after the last beat of a
flit, so two whole flits can be unchecked at once. With 15 accepted flits
held, the second of them finds no free slot and is not stored. A partner
that keeps to its credits never sends an accepted flit into that case, so
such a flit is always one that is dropped anyway. Should one be accepted,
its slot is counted as freed and the flit is lost, and the partner's replay
does not recover it.

The sender computes, for each VC ``v``, ``outstanding[v] = sent[v] -
freed[v] mod 256``, where ``sent[v]`` counts the flits of VC ``v`` it has
numbered (a replay sends nothing new). A flit of VC ``v`` may be granted
when ``outstanding[v]`` is 0, using the reserved credit, or when the shared
use, the sum over all VCs of ``max(0, outstanding[v] - 1)``, is below 11.
Grants not yet numbered count as outstanding.

The crossbar's credits for ``ig_*`` are flits per VC. The port's counters
start at 0 when the core reset ends. The crossbar returns its free space as
pulses on ``ig_credit`` after ``xb_port_ready`` rises. The ingress buffer
starts a flit of VC ``v`` on ``ig_*`` only with a credit for ``v``, and
spends it with ``ig_first``.

Receive path
------------

Lane receive and deskew
~~~~~~~~~~~~~~~~~~~~~~~

The SerDes delivers a 64-bit word on ``rxN_data`` in each lane cycle in which
``rxN_valid`` is high. ``rxN_os`` marks a word of a SKP ordered set. A SKP
ordered set is a run of 4-symbol groups that starts at a word boundary:
zero or more SKP groups (four symbols ``0xAA``) and one SKP_END group
(``0xE1`` followed by three symbols that are ignored). In an ordered-set word
the low half (symbols 0 to 3) is always a group. The high half is a group
too, unless the low half is a SKP_END group, in which case the high half
holds the first four data symbols after the set. Clock compensation
adds or removes SKP groups two at a time, so a set holds two or four groups
and ends at a word boundary. A set that ends in the low half (one or three
groups) is a fault case: the lane receiver re-packs the data after it, drops
the half-word left over when the next set starts, and the flit in flight is
lost and replayed.

The lane receiver drops every group, re-packs the remaining symbols into
64-bit words in arrival order, and marks the first word after each set. The
marked word is the marker: the far end sends a SKP ordered set on all four
lanes at once, and only before beat 0 of a flit, so the marker always starts
a flit.

The lane receiver classifies an ordered-set word by symbols 0 and 4 alone.
It never checks for ``0xAA``, so a word whose symbols are neither SKP nor
SKP_END is handled like any other ordered-set word.

.. list-table:: Ordered-set word (``rxN_valid`` and ``rxN_os`` high)
   :header-rows: 1

   * - symbol 0
     - symbol 4
     - the lane receiver
   * - ``0xE1``
     - any
     - ends the set in the low half; symbols 4 to 7 are the first data
       symbols and start the marker
   * - not ``0xE1``
     - ``0xE1``
     - ends the set; the next data word is the marker
   * - not ``0xE1``
     - not ``0xE1``
     - drops the whole word and takes the set as continuing, so no marker
       follows until a later word ends a set

An ordered-set word that replaces the SKP_END word on one lane therefore
takes that lane's marker away. Deskew then finds the markers apart and
searches again, and the flits up to the next set are lost and replayed. An
ordered-set word inside a flit removes eight symbols from that lane, so the
flit is bad. A word with ``rxN_valid`` low is ignored whatever ``rxN_os``
holds.

Each lane writes its words and marks into its elastic buffer, an
asynchronous FIFO of ``EB_DEPTH`` words with Gray-coded pointers, read on
``core_clk``. Deskew holds the lanes until all four show a marker at their
heads, then reads them in lockstep, one beat per core cycle while all four
hold a word, and a bubble otherwise. At each later marker it checks that
all four lanes show it together. It searches again, dropping words on each
lane up to its next marker, after a mismatch, an overflow of any elastic
buffer, a flush of any lane, or the end of L1. A lane that overflows while
it holds a marker drops that marker too, so the lanes meet again at the next
set.

After it loses a word, an elastic buffer stores nothing but markers until it
has stored the next one, since deskew would drop those words anyway. Its
reader then empties it at one word per core cycle, so the lanes that
overflowed hold no backlog when the next set arrives. The reader also
reports an overflow as soon as it sees the memory full, a few cycles before
the writer's own report crosses.

The skew that the lanes may have against each other is ``EB_DEPTH - 6`` lane
words: a word takes about 3.5 cycles to reach the reader's head register
(the two-flop synchronizer, up to a cycle of phase and the head load), a pop
about 3.5 cycles to free its entry at the writer, and the head register holds
one word more. A beat read at a marker is beat 0 of a flit, and the
following seven beats complete it.

With more skew than that (``EB_DEPTH - 5`` words or more, so 3 at
``EB_DEPTH`` 8), the port gives no guarantee of reception. The earliest
lane's elastic buffer can overflow while it holds its marker or within a few
cycles of alignment, which drops the marker and starts a new search.
Depending on the clocks' phase, deskew may align at a set and read part of a
flit, a whole flit, or nothing before the overflow. Every flit read across
an overflow fails its CRC and is dropped, so what the port does with a flit
is decided by the flit alone: a good flit that arrives whole is received,
counted and acknowledged as at any skew, and a bad one is answered with a
Nak. The link can therefore reach ACTIVE, send Naks and deliver some flits,
or deliver none. The port never delivers a flit that failed its check, and
has no status bit, register or output for excess skew. Flits that are lost
are replayed by the partner, and normal reception resumes at the first or
the second set after the skew is back within the limit. The lanes that did
not overflow still hold the skew as a backlog when the first set arrives,
and the earliest lane can overflow within a few cycles of alignment there,
so the port may align again only at the next set.

Realignment
~~~~~~~~~~~

After a lane reset, an elastic-buffer overflow, a mismatch of the markers or
the end of L1, deskew is aligned again at the first marker that all four
lanes hold at once after the event. For a reset of lane N alone the times are
counted from the rising edge of ``rst_rxN_n``, at the signed-off periods
(999.7 ps lane, 943.3 ps core).

.. list-table:: Realignment after a lane reset
   :header-rows: 1

   * - step
     - at the latest
   * - lane N's synchronized reset ends
     - 2 ``rx_lclkN`` cycles (2.0 ns)
   * - the core sees lane N ready (its flush ends)
     - 5 ``core_clk`` cycles later (6.7 ns in all)
   * - lane N's writer stores words again
     - 3 ``rx_lclkN`` cycles later (9.7 ns in all)
   * - deskew aligned, from the first marker word on ``rxN_data`` that
       comes 8 ns or more after the release
     - 2 lane cycles, 5 core cycles and the lane skew (at most 9 ns)
   * - deskew aligned, from the release
     - 280 ns (297 core cycles)

The last line holds because the far end sends a SKP ordered set at least
once in 257 lane words (32 flits and the set). It relies on consecutive
markers more than ``EB_DEPTH`` data words apart, which a transmitter of this
design keeps in every state (see Transmit FIFO and lanes). Markers one flit
apart would let a lane that holds the marker of one set meet the other
lanes' marker of the next, and deskew would search again until two sets
came further apart.

After an overflow, a buffer holds no word from before it within one lane
cycle and ``EB_DEPTH + 5`` core cycles of its first lost word (13.3 ns at
``EB_DEPTH`` 8), and deskew is aligned at the first set whose marker reaches
every lane after that. When one lane loses a set, the lanes meet at the next
set if its marker comes at least ``EB_DEPTH`` lane cycles and
``EB_DEPTH + 2`` core cycles after the lost one (17.4 ns at ``EB_DEPTH`` 8),
which the three flits between two runs always give.

.. note::

   For verification, deskew is aligned in the first cycle in which
   ``u_deskew.searching`` is low, which is also the cycle in which beat 0
   appears on ``u_deskew.beat_valid``.

The pointers use a cyclic Gray code of length ``2 * EB_DEPTH``: the
reflected binary Gray code of the next power of two, from index
``(2^n - 2*EB_DEPTH)/2`` to ``2^n - 1 - (2^n - 2*EB_DEPTH)/2``. Each step,
the wrap included, changes exactly one bit.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Stages are counted in core cycles from the cycle in which the last beat of
a flit leaves deskew (stage 0), which is the cycle in which deskew's beat
register holds beat 7 of the flit.

.. list-table:: Receive pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - CRC subtrees of the beat
   * - 2
     - CRC combine, syndromes closed
   * - 3
     - log lookups
   * - 4
     - error positions and values
   * - 5
     - header patched, route-table address, CRC correction term
   * - 6
     - route-table read, CRC reduced and compared: verdict
   * - 7
     - acceptance, VC remap, slot commit, VC head select
   * - 8
     - register-file read of beat 0; configuration write to the route table
   * - 9
     - corrections patched into the output register
   * - 10
     - ``ig_valid`` with beat 0

A good, accepted payload flit with a valid route entry is offered with
``ig_valid`` and ``ig_first`` at stage 10, exactly 10 core cycles after its
last beat leaves deskew, when nothing holds it:

- no earlier flit is waiting in the ingress buffer or still leaving it,
- the port holds a crossbar credit for the flit's output VC at stage 8,
- ``ig_ready`` is high at stage 9, or ``ig_valid`` is low then.

Flits that arrive back to back meet these conditions while ``ig_ready``
stays high and credits last, so each of them leaves at stage 10. The beats
of a flit then leave on consecutive cycles while ``ig_ready`` is high.
Otherwise the flit leaves later, in arrival order within its output VC.

.. note::

   For verification, a beat leaves deskew in the cycle in which
   ``u_deskew.beat_valid`` is high. Beat 0 has ``u_deskew.beat_first`` high,
   and stage 0 is the seventh cycle with ``beat_valid`` high after it. The
   checker flags the same cycle with ``u_check.flit_done``.

Ingress buffer
~~~~~~~~~~~~~~

The ingress buffer takes a free slot at beat 0 of every arriving flit and
writes beat ``b`` at register-file address ``slot*8 + b``. At stage 7 a good,
accepted payload flit with a valid route entry is committed: the slot is
bound to the flit's link VC and queued on its output VC, the remapped one.
Each output VC's queue keeps arrival order. A flit's FEC corrections (up to
three byte positions and values) are kept with its slot and applied to each
beat as it is read out. Bytes 0 to 249 leave corrected and the FEC check
bytes 250 to 255 as received.

Route unit
~~~~~~~~~~

The route table has 4,096 entries of 8 bits: bit 0 valid, bits 4:1 the
egress port, bits 7:5 reserved. Sixteen entries share a 128-bit word of the
256x128 SRAM: entry ``d`` is byte ``d[3:0]`` of word ``d[11:4]``. A flit's
entry is looked up from its corrected DPID. A flit whose entry is invalid is
dropped and its credit is returned. The message class selects the output
VC through the ``VC_REMAP`` register.

A word not written since the core reset reads as invalid, through 256
written-since-reset flags that the core reset clears. A configuration write
into such a word merges into zeros.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A good, accepted payload flit whose corrected DPID equals ``cfg_port_id`` is
a configuration write. It is consumed by the port and never forwarded. Body
bytes 12 and 13 hold the register address (byte 12 low) and bytes 16 to 19
the data (byte 16 low). The registers are tabled in the Interface document.
The route table is written by read-modify-write. Each flit owns fixed
edges of the table's single port, counted from its own last beat: its
lookup at the edge that ends stage 5, and for a flit addressed to the port
the read of its configuration word at the edge that ends stage 6 and the
write at the edge that ends stage 8. The last beats of two flits are at
least eight cycles apart, so the next flit's lookup comes at the edge that
ends stage 13 of the one before at the earliest, and the port never serves
two requests at one edge. ``VC_REMAP`` is written at the edge that ends
stage 8 and read at stage 6, and ``REPLAY_TIMEOUT`` is written at the edge
that ends stage 9.

.. list-table:: A configuration write and a lookup of one route entry, last
   beats eight cycles apart
   :header-rows: 1

   * - first flit
     - second flit
     - outcome
   * - configuration write to entry ``d``
     - payload to DPID ``d``
     - the second flit is routed by the new entry (written at stage 8 of the
       first, looked up at its stage 13)
   * - payload to DPID ``d``
     - configuration write to entry ``d``
     - the first flit is routed by the old entry, and the second writes the
       new one
   * - configuration write to entry ``d``
     - configuration write to an entry of the same word
     - the second write merges into the word that holds the first

The same holds at any larger spacing, so every flit sees the configuration
writes of all flits received before it and none of those after it. A write
takes effect only if its flit is accepted, so a configuration write that is
bad, a duplicate or ahead changes nothing until its accepted copy arrives.

Transmit path
-------------

Egress arbiter
~~~~~~~~~~~~~~

Sixteen source ports request this port on ``eg_req``, each with its VC on
``eg_req_vc``. The arbiter registers the requests and the transmitter's
flags, and grants one source in one cycle, round robin from the source
after the last one granted, with a registered one-hot ``eg_gnt``. A grant
needs, in the same cycle:

- a partner credit for the request's VC (see Credits),
- a free replay slot (fewer than 32 numbered or granted flits
  unacknowledged), and no replay pending or running,
- room for a whole flit in the transmit FIFO, counting beats already
  granted.

It also needs the link state ACTIVE and ``pm_l1_req`` low (see L1).

The arbiter grants at most once in eight cycles, and at most two granted
flits are outstanding. The crossbar streams a granted flit's eight beats on
consecutive cycles, the first between 2 and 6 cycles after ``eg_gnt``, with
``eg_first`` on the first and ``eg_last`` on the eighth.

The one cycle of arbitration runs from the arbiter's request register, which
holds ``eg_req`` and ``eg_req_vc`` of the cycle before, to the ``eg_gnt``
register. The transmitter's flags enter it registered, so they show its
state of the cycle before. At the ports, a request raised on ``eg_req`` in
cycle n is granted with ``eg_gnt`` in cycle n+2 when, in cycle n+1, the
transmitter's flags for it are high, no grant was made in the seven cycles
before n+2, and no requesting source with credit for its VC comes earlier in
the round-robin order. This is the earliest possible grant.

.. note::

   For verification, the request register is ``u_arb.request``, and the
   flags are ``u_tx.grant_ok`` (replay slot, no replay, FIFO room, ACTIVE,
   no L1 request, fewer than two grants outstanding) and
   ``u_tx.vc_credit_ok[v]`` (partner credit for VC ``v``). If in cycle n+1
   ``u_tx.grant_ok`` is high, no grant was made in the seven cycles before
   n+2 and ``xb_port_ready`` is high in cycle n+2, ``eg_gnt`` then is the round-robin
   choice among the sources set in ``u_arb.request`` whose VC flag is set.
   Otherwise it is 0.

Two things can hold a request that meets the credit, slot and FIFO
conditions:

- a replay that is pending or running, which goes first and takes eight
  cycles for each flit it resends and two more,
- an init or idle flit that the transmitter is building. It takes the
  transmitter for at most nine cycles, and a grant can be made in the cycle
  after its last beat is issued.

Without a replay, in ACTIVE, with ``pm_l1_req`` low and no grant
outstanding, a request that meets the other conditions from the cycle it is
raised is therefore granted 2 to 11 cycles after ``eg_req`` rises.

The flags follow the link state a cycle late too:

.. list-table:: Grants and the link state
   :header-rows: 1

   * - event
     - grants
   * - the link state becomes ACTIVE in cycle a
     - the first grant is possible with ``eg_gnt`` in cycle a+2. A request
       held on ``eg_req`` since cycle a+9 or earlier that meets the credit,
       slot and FIFO conditions is granted in cycle a+11 at the latest,
       unless a replay is pending
   * - the link state leaves ACTIVE (a clear) and is ACK from cycle c
     - ``eg_gnt`` can still be high in cycles c and c+1 (one of them, as
       grants are eight cycles apart), never later while the state is RESET
       or ACK
   * - a core reset
     - ``eg_gnt`` is low in every cycle in which ``xb_port_ready`` is low

A flit granted in cycle c or c+1 is numbered in the new numbering, sent with
an inverted CRC and kept in the replay store as a null flit, like every
granted flit that is still in flight at the clear. Its payload is lost. It
is unacknowledged, so it holds its partner credit and replay slot until the
replay timer resends it as a null flit in ACTIVE. An L1 request meanwhile
holds it for replay (see L1).

Credits returned in a received header reach the grant decision late: the
freed counts of a good header are applied at stage 8 of that flit, and a
grant that needs them comes with ``eg_gnt`` at stage 11 at the earliest.
The credit of a grant that an abort cancels before the first beat is free
again as late: the port registers ``eg_abort``, drops the grant a cycle
later and then registers the outstanding count and the credit flag, so with
``eg_abort`` in cycle n the credit can serve a grant with ``eg_gnt`` in
cycle n+5 at the earliest.

Transmitter
~~~~~~~~~~~

The transmitter builds one flit at a time into the transmit FIFO, eight
beats on consecutive cycles. A granted flit has priority, then a replay,
then an init or idle flit. It starts an idle, init or replayed flit only
when no granted flit is outstanding and the FIFO has room for eight beats,
so a flit streamed on ``eg_*`` never waits.

Beat 0 gets a fresh link header. Bytes 8 to 241 come from the crossbar, the
replay store or zeros. The CRC and FEC generator then fills bytes 242 to
255, with two pipeline stages.

A flit enters the transmit path in the cycle in which the transmitter issues
its beat 0. A granted flit enters it, and is numbered, in the cycle after its
first beat on ``eg_*``. A replay enters it in the fourth cycle after the
replay timer expires or the Nak is taken, unless a granted flit, an idle or
init flit or a full FIFO holds it.

From the cycle in which a flit enters the transmit path, its first word is
launched on ``txN_data`` at least 6 core cycles and 4 ``tx_clk`` cycles
later, or 8 core cycles and 4 ``tx_clk`` cycles for the first flit after a
SKP run. The core cycles are the beat register, the two CRC and FEC stages,
the FIFO's stage register and write, and the one or three further beats
that the lanes wait for. The ``tx_clk`` cycles are the second flop of the
write pointer's synchronizer, its decode and the two lane registers. The
first flop adds up to one more ``tx_clk`` cycle, with the clocks' phase.
Counted from ``eg_gnt``, which comes 2 to 6 cycles before the first beat,
the earliest first word is 9 core cycles and 4 ``tx_clk`` cycles after the
grant.

A granted flit's first word is launched no later than 35 ``tx_clk`` cycles
after ``eg_gnt``. The grant leaves at most 24 beats of earlier flits in the
FIFO, and before them the lanes may finish a copy (8 words) and send a SKP
word, with the two lane registers after. The flit's own beats reach the
lanes well within that time. A transmit reset or L1 holds the flits in the
FIFO until the lanes leave electrical idle, so a flit granted before that is
not bound by this figure.

Transmit FIFO and lanes
~~~~~~~~~~~~~~~~~~~~~~~

The transmit FIFO holds 32 beats and a first-beat flag for each, in four
64-bit lane slices that share one pair of Gray-coded pointers. It must
cover its refill loop: read pointer to ``core_clk``, space flag, grant,
crossbar registers both ways, header, two CRC and FEC stages, write, and
write pointer to ``tx_clk``, 14 to 20 core cycles, plus one flit. That needs
at least 24 beats.

The transmit lanes start a flit at a flagged beat once that beat and the
next are in the FIFO. The writer sends the other six on consecutive core
cycles, faster than the lanes read them, so they always arrive in time.
Before every 32nd flit, and whenever no flit is ready, the lanes send SKP
ordered-set words on all lanes at once, each a whole set: a SKP group in the
low half, a SKP_END group (``0xE1 0x00 0x00 0x00``) in the high half, with
``txN_os`` high. Words of this kind in a row form one SKP run, and the far
end's marker is the first data word after a run.

Between two SKP runs the lanes send at least three flits (24 data words).
The far end's markers are then always more than ``EB_DEPTH`` data words and
at least 25 lane cycles apart, which the realignment bounds need (see
Realignment). The rule holds in every state, after flushes and resets too.
Only electrical idle ends it: the run that the lanes send when they leave
electrical idle may follow any number of flits, and the lanes may enter
electrical idle after any number.

To keep the rule, the lanes count the flits sent since the last run. The
first flit after a run starts once four of its beats are in the FIFO, so
that at full rate the next flit is there by its last beat. In the last beat
of the first or second flit after a run the lanes look for the next flit's
first two beats. If these are not in the FIFO, and no flush is pending,
they send the flit again at once, as a copy, and look again in the copy's
last beat. They do so while electrical idle is requested too, since the
request can be withdrawn before the next boundary. At a flit boundary they choose as
follows.

.. list-table:: The lanes at a flit boundary
   :header-rows: 1

   * - flits since the last run
     - the lanes send
   * - any, and a flit is ready, the SKP interval aside
     - that flit
   * - 1 or 2, and no flit is ready
     - a pad flit, unless electrical idle is requested
   * - 0, or 3 or more, and no flit is ready
     - a SKP word

A copy is the flit itself, header, CRC and FEC included, so the far end
takes it as it takes a replayed flit. A payload or null flit is accepted,
and its copy then lies behind the expected number and is dropped without a
Nak. A copy of an idle or init flit repeats counts that
the far end already has. The lanes send a lone flit up to three times when
the writer is slower than the line, as it is between idle flits. At full
rate the next flit is always there in time, so the lanes send no copy.

The copy is read from the flit's own entries. The Gray read pointer has
passed them, but the writer is then at most 5 beats past the read pointer,
counting the two synchronizers, and it would have to write 19 more beats to
reach them, about 18 ns, where a copy takes the lanes 8 cycles. Each
further copy is decided under the same bound. The read position returns to
the Gray pointer at the copy's end.

A pad flit is eight data words of the SKP word's symbols with ``txN_os``
low. It fails the far end's FEC and CRC check, so the far end drops it as a
bad flit, with a Nak in ACTIVE. A pad is sent only where a flit was expected
and is lost: while the FIFO is flushing after a core reset, or after a flit
whose last beats a writer reset left unwritten. The Nak then only adds to
the replay that the flush causes.

The flit that a core reset cuts is finished with any words. Within about
8 ns after ``rst_core_n`` falls, the lanes can send a flit whose last beats
repeat an earlier beat, or eight all-zero words. Such a flit fails the far
end's check like a pad flit.

After a flush of the FIFO from either side the lanes skip to the next
flagged beat, so the far end's marker always lands on beat 0. A transmit
reset sets the lanes to electrical idle at once.

L1
--

When ``pm_l1_req`` rises, the port stops granting and waits until every
numbered flit is acknowledged, or until the replay timer has expired and
its replay has been sent (see below), and until the transmit FIFO is empty.
It then drives ``txN_elecidle`` high on all lanes and raises ``pm_l1_ack``.
The SerDes may then stop the lane clocks. ``core_clk`` and ``tx_clk`` keep
running. When ``pm_l1_req`` falls, the lanes leave electrical idle with a
SKP ordered set, ``pm_l1_ack`` falls, and deskew searches for the marker
again.

``pm_l1_req`` is registered once. A grant can still come with ``eg_gnt`` up
to three cycles after the cycle in which ``pm_l1_req`` is first high, and
none later until ``pm_l1_req`` has fallen and ``pm_l1_ack`` is low again.
While L1 is requested and every numbered flit is acknowledged, or the
replay timer has expired or is stopped as described below, the transmitter
starts no idle or init flit, except one idle flit for each request, to
carry the Ack of a numbered flit received after the last header it sent.
The port owes a partner that keeps sending no further idle flit: the Acks
of flits received after that idle flit go in the first header after L1
exit. Once the lanes have been set to electrical idle, that flit is built
only after L1 exit, when ``pm_l1_ack`` has fallen, so that it carries the
current counts. The transmitter reports itself drained only in a cycle in
which it starts no flit, and from the cycle in which it reports itself
drained while L1 is requested it starts no idle flit either, since the link
control requests electrical idle in the next cycle. An Ack owed from then
on also goes in the first header after exit. If ``pm_l1_req`` falls while
the port is still draining, it returns to normal operation at once. If it
falls after the lanes were set to electrical idle, the port leaves L1 as
above, whether or not ``pm_l1_ack`` had risen.

A partner that entered L1 first can owe the Acks of this port's last flits
until its own exit, because its one idle flit left before they arrived. The
port therefore waits for Acks no longer than the replay timer. Once the
timer has expired while L1 is requested, and the replay that it started has
been sent, the transmitter counts as drained for the rest of the request
whatever is still unacknowledged, and the port enters L1 with those flits
held for replay. The timer stops at that first expiry, so that a short
timeout cannot start a new replay before the last one has left. From the
cycle in which the transmitter reports itself drained, no replay starts
either: a Nak received then starts its replay after exit. The timer runs
again, from zero, once the port is back in normal operation: it is zero in
the cycle in which ``pm_l1_ack`` falls, so a held flit's timer replay
enters the transmit path ``REPLAY_TIMEOUT`` + 4 cycles after that cycle,
unless it is held (see Transmitter). After exit the partner's first header
acknowledges the held flits, or the timer replays them a full timeout
later. The partner drops a replayed flit that it had already accepted, so
each flit is delivered once. With the timer stopped (``REPLAY_TIMEOUT`` 0)
nothing would end the wait, so the transmitter counts as drained without
waiting for Acks, and the port enters L1 once the transmit FIFO is empty,
with any unacknowledged flits held. After exit the partner's first header
acknowledges them, or a Nak replays them.

While the partner sends nothing, ``pm_l1_ack`` therefore rises at most
``REPLAY_TIMEOUT`` + 45 core cycles + (8n + 58) ``tx_clk`` cycles after the
later of the cycle in which ``pm_l1_req`` is first high and the last word
of the partner's last header at ``rxN_data``, where n is the number of
unacknowledged flits (at most 32). With one flit and ``REPLAY_TIMEOUT`` at
its reset value, this is 1,139 core cycles at 0.9433 ns and 1,278 at
0.8333 ns. With the timer stopped the bound holds with ``REPLAY_TIMEOUT``
taken as 0. The table's steps add up to ``REPLAY_TIMEOUT`` + 44 core
cycles, 3 lane cycles and 8n + 55 ``tx_clk`` cycles; the bound counts a
lane cycle as a ``tx_clk`` cycle and adds one core cycle for the phase of
the request.

.. list-table:: Bound on ``pm_l1_ack`` with flits held for replay
   :header-rows: 1

   * - step
     - cycles
   * - the last grant (3 cycles after the request), its first beat and its
       entry into the transmit path; or the partner's Ack through stage 8
       (3 lane and 12 core cycles). Either restarts the timer
     - 10 core, or 12 core and 3 lane
   * - the timeout, and the replay entering the transmit path, behind an
       idle flit under way at worst
     - ``REPLAY_TIMEOUT`` + 13 core
   * - the replay's first word on ``txN_data`` (as for a granted flit)
     - 6 core and 35 ``tx_clk``
   * - the words of n flits and up to two copies
     - 8n + 16 ``tx_clk``
   * - the read pointer back, the drained flag and the electrical idle
       request, the lanes' idle level and ``pm_l1_ack``
     - 13 core and 4 ``tx_clk``

An L1 request is honoured in every link state. Before ACTIVE (RESET, the
quiet time included, or ACK) the port finishes the init flit it is sending,
sends no more, and enters L1 as soon as the transmit FIFO is empty, so
initialization stops on the transmit side. The receive side keeps working
while the lane clocks run, so the link state can still change, even to
ACTIVE, and the quiet time keeps counting. When ``pm_l1_req`` falls, the
port sends init or idle flits again as its link state requires. If numbered
flits are unacknowledged before ACTIVE (flits granted as the link state was
cleared, see Egress arbiter), the port enters L1 with them held, since no
Ack can come before ACTIVE, and the replay timer resends them as null flits
once the link is ACTIVE after exit.

The freed counts that change while L1 is requested are sent in the first
header after L1 exit, so the partner's credits are complete again only then.

L1 after a core reset
~~~~~~~~~~~~~~~~~~~~~

A core reset in L1 clears the power state with the rest of the core:
``pm_l1_ack`` falls, and the link control withdraws its request for
electrical idle. The lanes then leave electrical idle and send SKP words,
from within the reset or from the end of the transmit FIFO's flush after
it, whichever the phase of the two clocks gives. If ``pm_l1_req`` stays
high, the port enters L1 again as soon as the FIFO's flush has ended: the
reset left no numbered flit and no Ack owed, the quiet time drops every
flit received, and no init flit starts while the FIFO reports no free
room. The way back into L1 crosses from ``core_clk`` to ``tx_clk`` and
back twice, each time through a two-flop synchronizer:

.. list-table:: The way back into L1 after a core reset
   :header-rows: 1

   * - step
     - registers and their clock edges
   * - the core leaves reset
     - ``core_reset`` falls at ``core_clk`` edge -1, and ``xb_port_ready``
       rises at edge 0
   * - the transmit FIFO's reader ends its flush
     - the reset's synchronizer takes the change at ``tx_clk`` edge A;
       its second stage changes at A+1, the writer-ready flag at A+2, and
       the flush flag falls at A+3
   * - the transmitter reports itself drained and the link control
       requests electrical idle
     - the flush flag's synchronizer takes the change at ``core_clk``
       edge B; ``free_beats`` reads 32 at B+2, the transmitter reports
       itself drained at B+3, and ``elecidle_req`` rises at B+4
   * - the lanes go to electrical idle
     - the request's synchronizer takes it at ``tx_clk`` edge C; the lane
       controls go idle at C+2, and ``txN_elecidle`` and the FIFO's idle
       level rise at C+3
   * - the port raises ``pm_l1_ack``
     - the idle level's synchronizer takes it at ``core_clk`` edge D;
       ``pm_l1_ack`` rises at D+3

Each first stage takes a change at the first edge of its clock after the
change has reached it, or at the next edge if it goes metastable. Edge B is
therefore the first ``core_clk`` edge after three ``tx_clk`` cycles plus
the wait for edge A and the delays of both crossings, counted from edge -1,
and edge D the first after the same span counted from B+4. Each span
covers 4 or 5 ``core_clk`` cycles, or one more with the longer crossing
delays, so the count from edge 0 to D+3 is 6 plus the two spans. The
waits for edges A and C follow the phase between the clocks, which holds
over the few nanoseconds of the way back, so not every pair of spans
occurs. With every crossing's delays from the signed-off layouts at each
corner, every phase, and 50 ps of jitter between the crossings, the counts
are:

.. list-table:: Core cycles from ``xb_port_ready`` rising to ``pm_l1_ack``
   rising after a core reset in L1, with ``pm_l1_req`` held high
   :header-rows: 1

   * - level
     - core period
     - count
   * - ``ll_port_eco1`` (release 1.1.2)
     - 0.9433 ns
     - 14 to 16
   * - ``ll_port_1200`` (release 1.2.2)
     - 0.8333 ns
     - 15 to 18

The run record Return to L1 after a core reset gives each crossing's delays
and the count at each corner, from run 16's layouts. The count grows as the
core clock gets faster, since the two round trips to ``tx_clk`` take the
same time at every core period. With no delay on the crossings, as in an
RTL simulation with every clock at its nominal period, the count is 14 or
15 at 0.9433 ns and 15 or 16 at 0.8333 ns. ``txN_elecidle`` is high again
before ``pm_l1_ack`` rises.

Throughput
----------

The line carries one flit every eight lane or transmit cycles. The core
takes a beat in every core cycle, so at line rate it runs at 94% of its
capacity, and each stage of the receive and transmit pipelines must accept
a beat in every core cycle of a burst.

The throughput figure ``cycles_per_flit`` is the mean number of line cycles
per flit over a run, in the slower direction. In the transmit direction it
counts ``tx_clk`` cycles between the first and the last flit sent, in the
receive direction lane cycles between the first and the last flit that the
partner offered. SKP ordered-set words sent at the SKP interval are left
out. A SKP word, a copy or a pad flit sent because no flit was ready counts
as lost cycles. The workload run must give 8.0 or less.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - source
     - drives
   * - ``rx_lclk0`` to ``rx_lclk3``
     - 999.7 ps
     - SerDes, recovered
     - one lane receiver and the write side of its elastic buffer
   * - ``core_clk``
     - 943.3 ps
     - switch clock tree, shared with the crossbar
     - everything from the elastic buffers' read side to the transmit
       FIFO's write side
   * - ``tx_clk``
     - 1000 ps
     - SerDes transmit PLL
     - the transmit FIFO's read side and the transmit lanes

All six clocks are asynchronous to each other. In the ``shift`` mode every
clock runs at 10 ns with ``scan_en`` high.

Each domain has its own active-low reset: ``rst_rx0_n`` to ``rst_rx3_n``,
``rst_core_n`` and ``rst_tx_n``. Lane and transmit resets are asserted
asynchronously and released through a reset synchronizer. The core reset
is synchronized at assertion and at release (see below). Logic is reset synchronously
from the synchronized level. A FIFO between two domains is flushed when
either side is reset. Both sides' reset levels are synchronized into both
domains. The reader flushes by stepping past and discarding words, one a
cycle, until it has caught up with a settled write pointer, while the writer
drops words for as long as it sees the reader flushing. A pointer jumps to
its start value only when both sides are in reset, and otherwise moves one
step at a time, so no Gray bus ever changes more than one bit in a step.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_rxN_n``
     - lane N's receiver stops and ignores its inputs. The core flushes
       lane N's elastic buffer and treats the lane as not ready until it
       sees the lane's clocked out-of-reset level; deskew then searches
       again on all lanes and is aligned within the time that Realignment
       gives. Flits in flight are lost and replayed by the partner.
   * - ``rst_core_n``
     - ``xb_port_ready`` falls first, then the core is cleared: ingress
       buffer, credits, link state (the link initializes again), replay
       store, FIFOs' core sides. Every elastic buffer and the transmit FIFO
       are flushed. ``pm_l1_ack`` falls with the core reset. While
       ``pm_l1_req`` stays high, the port enters L1 again and raises
       ``pm_l1_ack`` 14 to 16 core cycles after ``xb_port_ready`` rises at
       0.9433 ns, and 15 to 18 at 0.8333 ns (L1 after a core reset).
   * - ``rst_tx_n``
     - the transmit lanes drive ``txN_elecidle`` high and zero data; the
       transmit FIFO is flushed and its reader restarts at a flagged beat.
       Flits lost are replayed on Nak or by the replay timer.

Both the assertion and the release of the core reset pass through a
two-flop synchronizer, so that ``xb_port_ready`` falls from an ordinary
``core_clk`` flip-flop, in time with the crossbar's own logic. The core logic is reset two cycles
after ``xb_port_ready`` falls, once the crossbar has stopped, and released
with it.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_rxN_n``
     - 16 ``core_clk`` cycles, and 16 cycles of ``rx_lclkN`` if it runs.
       At power-up ``rx_lclkN`` must run for 16 of its cycles while
       ``rst_rxN_n`` and ``rst_core_n`` are both low, and a lane whose clock
       starts later gets both resets together, 16 cycles of each clock, once
       it runs.
   * - ``rst_core_n``
     - 16 ``core_clk`` cycles
   * - ``rst_tx_n``
     - 16 ``tx_clk`` cycles and 16 ``core_clk`` cycles

``xb_port_ready`` is high when the core is out of reset. While it is low the
crossbar neither requests, streams beats nor returns credits, and it
discards and retries a flit that it was streaming into the port. No port
accepts a transfer while the logic behind it is in reset: ``ig_valid`` and
``eg_gnt`` are low, lane inputs are ignored and the transmit lanes are idle.
