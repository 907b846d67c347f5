ECO with kept guides, clock clusters cut by span, shift reading
===============================================================

These runs worked on the routed database of 226d172 (``runs/routed_eco.rst``) and on the
placement of 2bf18cb, in build folders of their own, with the flow scripts of the commits named
below. Their databases were not kept.

Clock clusters cut by span (a5109c8)
------------------------------------

On the routed database of 226d172 sign-off's clocks check found 144 clock pins over 60 ps at TT.
The clock-tree report of that database gave 145 pins over 60 ps at TT (70 to 151 ps), behind 21
drivers, 20 of them gate copies at ICGx5 whose 8 flops lay 90 to 115 um apart (width plus height
of the cluster's box). The cluster split had cut clusters by count alone, so a gate copy with few
flops could spread over a whole column of the steerer.

The split now cuts every cluster wider than 60 um, whatever its count
(``clock_cluster_span_max`` in ``flow/tree.tcl``). The tree stage run again on the placement of
2bf18cb:

=============================== =============== ===============
Figure                          Before          After
=============================== =============== ===============
cluster drivers                 1,653           1,727
flops p1-p99, SS                35.2 ps         35.2 ps
flops p1-p99, FF                26.3 ps         20.6 ps
latest flop, SS                 616.0 ps        554.5 ps
latest flop, FF                 345.7 ps        296.2 ps
=============================== =============== ===============

The clock-pin slew after routing with this tree is read in the rebuilt base
(``runs/rebuilt_base.rst``).

Shift mode in the flow's final slack (fee72ce)
----------------------------------------------

In ``runs/routed_eco.rst`` the flow's shift reading gave setup margins 270 to 370 ps larger than
sign-off's. The flow held the ``scan_en`` port at 1. OpenSTA passes no rising edge through a clock
gate whose SE pin is held at 1 by case analysis, so every gated register lost its clock and went
untimed. ``flow/corner_slack.tcl`` now holds the scan flops' SE pins at 1 and leaves the port
free, with a false path from it. On the final database of 226d172:

========== ======================== ======================== ========================
Corner     Flow before               Flow now                 Sign-off
========== ======================== ======================== ========================
shift SS   setup +428.8, hold +0.5   setup +61.1, hold +0.5   setup +61.052, hold +3.093
shift TT   setup +562.9, hold +1.9   setup +333.9, hold +1.9  setup +333.867, hold +2.025
shift FF   setup +636.5, hold +2.5   setup +486.3, hold -9.8  setup +486.270, hold -9.762
========== ======================== ======================== ========================

Setup now agrees to a tenth of a picosecond at every corner, and hold at TT and FF. At SS the
flow's hold reads 2.6 ps less than sign-off's on an input path; the port's reference arrival is
taken while the clock gates are blocked. That difference is not resolved.

ECO with the routed guides kept (7587548)
-----------------------------------------

The ECO stage of 226d172 had repaired on extracted wires and then routed the whole block again on
new guides, and its repairs did not carry over (-39.1 ps in its own view, -85.1 ps final). The
stage now takes up the guides kept in the routed database (``global_route -start_incremental``),
gives new guides only to the nets the repairs changed (``-end_incremental``), and routes in a
session of its own (``flow/eco_route.tcl``) that does not hold the extracted parasitics.

- Repairs on the extracted wires (``flow/eco.tcl``): 6 minutes, 6.8 GB at most. They changed
  2,858 nets, and no unchanged net got a new guide. The figures in the flow's own view were those
  of ``runs/routed_eco.rst``: 289 buffers and 113 resized cells for design rules, 655 resized,
  17 cloned and 106 pin swaps for setup (-101.5 to -39.1 ps, 24 ``rx_tvalid`` endpoints left),
  205 hold buffers, and 20 SRAM trim buffers.
- A route among the kept wires passed 43 GB at 6 threads in its first iteration, with its markers
  on the ``scan_en`` nets, and was stopped. ``flow/eco_route.tcl`` therefore takes every signal
  wire off and keeps the guides.
- The route in the kept guides took 1 hour 42 minutes at 5 threads, 38.8 GB at most
  (``/usr/bin/time``), and ended with no violation after 12 iterations.

The finish stage on that route, against the first ECO of ``runs/routed_eco.rst``:

=============================== ======================== ========================
Figure                          New guides for every net Guides kept
=============================== ======================== ========================
setup, SS                       -85.1 ps                 -104.8 ps
failing endpoints (clk, inputs) 326, 116                 315, 87 (TNS -9.41 ns)
hold, FF                        -9.8 ps                  -1.9 ps (1 endpoint)
slew misses                     154                      25
capacitance misses              0                        0
hold buffers                    2,756                    2,756
utilization                     49.6%                    49.6%
=============================== ======================== ========================

Keeping the guides carried the hold and design-rule repairs over but not the setup repairs. A
probe on the routed database before the ECO read the worst path twice: -26.7 ps with the global
route's estimate and -101.5 ps extracted. About 38 ps of the difference were on the clock (the
launching leaf ``clock_leaf_87``, a BUFx10 with eight loads far from its tap, at 99.6 ps; the
capturing flop behind a copy of a rotator stage gate, about 67 ps early against the flop mean)
and about 34 ps on the data wires. Repairs sized in the extracted view of one route do not hold
on another route of the same guides. The estimate that the global-route stage repairs in reads
routed paths tens of ps too fast, which ``flow/correlate_rc.tcl`` is written to measure (``runs/rebuilt_base.rst``).
