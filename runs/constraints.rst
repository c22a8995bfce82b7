Port budgets and the shift mode's clock gates
=============================================

Port budgets
------------

Run 5's whole sign-off left four ``sdc`` rows open, whole and early: the
scan ports had no budget in the locked limits, and the SerDes budgets were
given for the functional mode only. The locked limits now give the SerDes
budgets (450 ps against the pin) in both modes and the scan ports' budgets
against the pin (2.0 ns in the shift mode, 0.1 ns in the functional mode).
Both modes' constraints already set exactly these delays, so nothing was
changed in them. Sign-off's ``sdc`` check on run 5 under the new limits:

.. code-block:: text

   FAIL  sdc          25 of 29 items passed, 1312 s
         fail pending/input_delay/func: nothing fails under the pending row ...

Only the four stale pending rows failed, so they were removed from the list,
and the early copies with them.

Clock gates in the shift mode
-----------------------------

The shift-mode constraints gave each of the four clock gates' outputs a
generated clock, sourced at the ``core_clk`` port, because plain OpenSTA
passes no edge through a gate whose test enable is held at 1. The
hand-off views' check found the shift-mode models 110 to 230 ps off the
flat timing at the slow corner. The cause was the generated clocks: they
start at the gate's output with no latency, so the registers behind the
gates were clocked that much too early, in sign-off too. Hold into those
registers was optimistic by the same amount.

Sign-off traces ``core_clk`` through a held-open gate itself. With the
generated clocks removed, its shift-mode hold report shows the full tree up
to the gate (``u_tx.u_gate.u_icg/GCLK`` at 93.6 ps, the capturing register
at 173.5 ps, at the fast corner), and its ``slack`` check passed all 42
items on run 6's layout (a run of ``slack`` and ``clocks`` alone). The
constraints check (``make check-sdc``), whose plain timer still passes no
edge through the gates, now gives their outputs clocks of its own inside
the check.
