Header after L1 exit
====================

The bench's check of payloads received while L1 is held (``test=l1``, last
phase) failed on the RTL of commit a23492c. The partner sends eight payloads
after ``pm_l1_ack`` has risen, and the first port header after L1 exit must
count them (specification, sections Flit and beat, and L1):

.. code-block:: text

   [ 10067.098 ns] payloads received while L1 is held, then L1 exit
   [ 10541.370 ns] ERROR port header idle seq 0 ack 82 nak 0 vc 0 freed 16/23/21/21 ...
                   matches no receive state the partner's flits allow: [LINK_ACTIVE exp 89 nak 0; ...]

Cause
-----

The first payload received in L1 sets the transmitter's owed-header flag,
and the scheduler built the one idle flit that the specification allows to
carry its Ack. The lanes were already in electrical idle, so the flit waited
in the transmit FIFO and was the first to leave after exit, with the Ack
(82) and freed counts of the cycle in which it was built, where the partner
had sent up to 88.

Fix
---

Commit 73b1294: the link control reports the lanes idle from the moment it
requests electrical idle until ``pm_l1_ack`` falls on exit, and the
scheduler builds the owed idle flit only outside that window. It is then
built after exit, with current counts. Flits owed while the port drains
towards L1 still go out before the lanes go idle, so that a partner's own L1
entry never waits for the Ack. The specification's L1 section says so.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=l1``
     - all 12 bench runs
   * - a23492c
     - fail at 10,541 ns (header after L1 exit)
     - 11 of 12
   * - 73b1294
     - pass
     - 12 of 12

Left open, found by reading the RTL and not by a run: the drained flag that
lets the link control request electrical idle is registered, so an idle
flit that the scheduler starts in the two cycles before the request may
still enter the FIFO after it and wait for exit with old counts. No bench
run reaches that window.
