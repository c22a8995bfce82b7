Lane slips and realignment
==========================

An experiment outside the bench had repeated one-word slips of lane 0 or
lane 2 fail on the RTL of commit 1d48fe1. It is now the bench run
``test=slip``.

Diagnosis
---------

The experiment's slip helper could only add a word to a lane, so repeated
slips of one lane carried the skew past what ``EB_DEPTH`` 8 tolerates
(``EB_DEPTH - 6``, two words), where the specification says deskew never
aligns. Slips that moved a lane both ways within two words passed on 24
seeds, and 40 random slips of lanes 0 and 2 within one word passed on 8.
That part of the failure was the bench's: its helper now moves a lane either
way.

The new run also has lanes 0 and 2 two words apart while lane 2 loses a SKP
set, with the next set two flits later. That case failed on every seed, on
the RTL:

.. code-block:: text

   21366.888 ns  u_deskew mismatch, lane_marker 1010 (lane 2 has no marker)
   21376.3 ns    rd_overflow on lanes 1 and 3, then lane 0: markers dropped
   21387.641 ns  all four lanes marked at the next set, aligned
   21392.357 ns  u_eb2.rd_overflow: lane 2 overflows, search again

The lanes that overflowed while holding the earlier markers stayed nearly
full. Deskew drops one word each core cycle while a lane writes 0.94 words
in that time, so a full buffer takes about 130 core cycles to drain. At the
next set lane 2's marker reached its head first and waited longer than its
buffer holds, and deskew aligned one set late, losing the flits between.

Fix
---

RTL change (commit a23492c, ``ll_elastic_buf``, with this run as its
reason): after a lost word the writer stores nothing but markers until it
has stored the next one, and the reader reports an overflow as soon as it
sees the memory full. The pointers still move one Gray step at a time; a
reader that jumped to the write pointer broke the one-bit-per-step check at
the first lost set, and was not taken. The specification's Realignment
section gives the new bound.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=slip``
     - other runs
   * - 1d48fe1
     - 0 of 24 seeds
     - 11 runs pass
   * - a23492c
     - 24 of 24 seeds
     - 12 runs on seeds 1 to 8 pass, 96 of 96

The change costs 6 flip-flops and about 25 cells a lane (one elastic buffer
synthesized alone at the slow corner: 2,217 to 2,242 cells, slack 137.7 to
138.7 ps) and adds nothing to the beat path.

Still open
----------

SKP sets one flit apart have no realignment bound. A lane that holds the
marker of one set then fits exactly in an 8-word buffer and meets the other
lanes' marker of the next set. This port's own transmitter sends sets that
close whenever its FIFO runs dry between idle flits, which take longer to
build than a flit takes on the line (236 to 1,729 such pairs in each bench
run, counted by a probe outside the bench). A link of two such ports can
then take longer to realign after a lane reset or a slip; the CRC still
rejects every flit read across two sets, and the partner replays them. A
transmit-side change was written and run: flits sent in pairs after each
set, idle flits built in 9 cycles, and a request for a companion flit from
the transmit clock. Eleven runs passed with it and with a probe that fails
on sets one flit apart, but it removes two pipeline registers after the
pointer synchronizers, was never synthesized, and leaves a transmit reset
during a pair able to send two sets a flit apart. It was not taken. The
bench has no run that fails on this case, since its partner keeps to the
specification's set spacing.
