Trial layout at EB_DEPTH 12
===========================

The first full layout ran the whole RTL of commit 53f7353 (``EB_DEPTH`` 12,
no inferred clock gates) from synthesis to GDS with the committed flow. It
reached 90,888 cells at 60.0% utilization after routing, with setup met at
the slow corner (``core_clk`` +0.5 ps, the others above +83 ps), hold met
(+11.9 ps), no overflow and no router markers.

The project's own reports ran on a second layout built the same way from
the RTL of that time, with 92,844 cells. Clock insertion was 284.9 ps and skew 78.7 ps at the slow corner,
where the memories' clock pins alone spread over 218 to 285 ps, against the
flip-flops' 26 ps. The Gray buses arrived within 146.3 ps with at most
48.1 ps spread. Idle power failed: 15.0 mW in L1 against 58.9 mW in the
workload, 25.5% against a limit of 15%. In L1, 10.0 mW was flip-flop clock
pins and 5.0 mW the clock tree, because only the four coarse clock gates of
the RTL stopped any clock (the ingress buffer writes its register files
straight from deskew and has no data registers to gate).

The fix that followed is clock gating of every enabled register group in
synthesis (234 gates), which the run1 layout carries.
