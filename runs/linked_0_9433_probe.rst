Linked ports of release 1.1 at 0.9433 ns: the probe one word past the tolerance
================================================================================

Release 1.1's linked ports fail 14 of 200 seeds at 0.9433 ns (31, 42, 63,
126, 128, 131, 160, 162, 169, 184, 191, 192, 194 and 195) on the overflow
probe behind lanes held back 3 words, one word past the skew tolerance.
Causes behind the RTL patch of release 1.2 (Release 1.1 at 0.9433 ns) lists
them. This record decides whether the port or the bench is at fault. Every
run below was made on commit ebfa391 with ``make eco-rtl`` once and then
``make link-bench RTL="<ECO 1 RTL>" LINK_SEED=N LINK_PERIOD=0.9433
LINK_BENCH=build/link_N``, three side by side. The scratch copies below ran
through the same simulation hook with their own file lists.

Trace
-----

Seeds 42, 31 and 191 were traced on a scratch copy of the patched RTL with
event printouts in ``ll_deskew`` and ``ll_elastic_buf``, and a scratch copy
of the bench that prints the skew's end and the probe's bound. Both fail as
the locked files do, at the same times.

.. code-block:: text

   seed 42, port B, lanes 1 and 2 held back 3 words for 238 ns
   23559.097  skew's end at the pins (lanes 1 and 2 dropped 3 data words), no overflow in the hold
   23601.876  lane 2 marker at the head, lane 1 empty
   23602.819  lanes 1 and 2 marked, lanes 0 and 3 show backlog: mismatch, lanes 0 and 3 drop 3 words
   23605.649  all four heads marked, first beat read (lane 2 has waited 4 core cycles)
   23607.437  u_eb2 loses a word, its writer sees 8 of 8 entries in use
   23610.366  u_eb2.rd_overflow, deskew searches again
   23643.381  aligned at the next set
   [ 23668.540 ns] ERROR overflow probe from port A left port B's ingress at 23666.964 ns, 19.8 ns after the bound

.. list-table:: Traced failures
   :header-rows: 1

   * - seed
     - held lanes
     - overflows in the hold
     - most entries in use in the hold
     - most entries in use at the first set
     - word lost after deskew read the first beat
   * - 42
     - port B 0/3/3/0
     - 0
     - 7 (lanes 0 and 3)
     - 8 (lane 2)
     - 1.8 ns, lane 2
   * - 31
     - port B 3/0/3/3
     - 0
     - 7 (lane 1)
     - 8 (lanes 2 and 3)
     - 1.6 and 1.9 ns, lanes 3 and 2
   * - 191
     - port A 3/3/0/0
     - 0
     - 7 (lanes 2 and 3)
     - 8 (lane 0)
     - 2.0 ns, lane 0

In each case no buffer overflows while the lanes are held. The lanes that
are not held keep the 3 words of skew as a backlog, with 7 of 8 entries in
use. After the held lanes drop 3 words the skew at the pins is back within
the limit, but the backlog is still in the port. At the first set the held
lanes show their markers first, and deskew drops the backlog at one word per
core cycle. The lane whose marker came first waits 4 core cycles, reaches 8
entries and loses a word about 2 ns after the first beat is read. Deskew then
realigns at the next set, as Realignment requires after an overflow. The
lanes that waited 3 cycles never lost a word.

Diagnosis
---------

The port meets every rule of Realignment in these traces. After the mismatch
it aligns at the first marker that all four lanes hold at once, and after the
overflow it aligns at the first set whose marker reaches every lane. The
wait at the first set is the old skew moved into the buffers, so deskew
meets that set with 3 words of skew, beyond the tolerance.

The bench fails the port against the last sentence of the specification's
paragraph on excess skew (Lane receive and deskew): "normal reception
resumes at the first set after the skew is back within the limit". It reads
the skew at the pins, judges the probe behind the first set past the skew's
end plus 16.3 ns (``tb/ll_link_tb.sv`` lines 896 and 899), and allows
``backlog * core_period`` more (line 942), which the specification does not
give. It fails at line 948 with a message about an overflow before the set,
although in these rounds the only overflow came after it.

The specification is ambiguous here. The sentence above conflicts with two
others of the same section: "the lanes that overflowed hold no backlog when
the next set arrives", which leaves a lane that did not overflow with its
backlog, and "The earliest lane's elastic buffer can overflow while it holds
its marker or within a few cycles of alignment", which is exactly what
happens at that set. With the skew read at the pins no depth makes the
sentence hold, because a hold of ``EB_DEPTH - 5`` words that ends without an
overflow leaves that many words of backlog, and the first set then meets a
skew past the tolerance.

Fix
---

The fix belongs in the specification and the bench, not in the port. The
specification should say that a lane which did not overflow keeps up to the
excess skew as a backlog, that the first set after the skew's end may be
lost as under excess skew, and that normal reception resumes at the second
set. The bench should then probe behind the second set after the skew's end
and drop the backlog allowance. A port change was not tried. It would need a
reader that skips its backlog faster than one word per core cycle while its
Gray pointer still moves one step at a time.

A scratch copy of the bench made that change (the probe waits for the second
SKP run after the skew's end, and the allowance is removed) and ran on the
ECO 1 RTL at 0.9433 ns.

.. list-table:: Probe one word past the tolerance, 0.9433 ns
   :header-rows: 1

   * - bench
     - seeds
     - passed
     - probe margin
   * - locked, first set after the skew's end
     - 1 to 200 (Causes behind the RTL patch of release 1.2)
     - 186
     - 14 late by 14.2 to 44.5 ns
   * - scratch, second set, no allowance
     - the 14 failing seeds and 1 to 4
     - 18
     - 1.5 to 2.4 ns inside the bound in all 36 rounds

None of the 36 rounds overflowed in the hold. Every round sent one Nak, for
the flit cut by the dropped words.

Not run
-------

- The scratch bench at seeds 5 to 200, at 0.8333 ns, and on release 1.2's RTL.
- Any port change.
