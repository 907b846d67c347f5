Base and drop rebuilt with the span cut and the ungated ingress slice
=====================================================================

Both revisions were rebuilt from synthesis in empty build folders with the flow and RTL at
289e82e: ``make groute NUM_THREADS=8`` for the base and ``make em-groute NUM_THREADS=6`` for the
drop, side by side, then ``make droute NUM_THREADS=8`` for the base alone. The RTL carries the
ungated ingress slice (9142900), and the tree cuts clock clusters wider than 60 um
(``runs/kept_guides.rst``).

Base through global route
-------------------------

Synthesis gave 91,482 cells. At placement the worst setup was -36.4 ps at SS (362 register
endpoints, 308 input endpoints and 2 on the path-delay group), 46.8%.

=============================== ============ ============ ============
Figure                          Tree         Clock tree   Global route
=============================== ============ ============ ============
cluster drivers                 1,766        1,766        1,766
flops p1-p99, SS / FF           33.0 / 21.2  33.0 / 21.2  42.0 / 21.9
flop mean, SS / FF              \-           516.9 /      519.9 /
                                             268.1        267.7
SRAM lead, FF                   \-           69.3         53.8
SRAM spread, FF                 \-           7.6          29.3
setup, SS                       \-           -12.0 (3)    -38.3 (10)
hold, FF                        \-           +3.9         +5.0
hold buffers                    \-           2,841        3,317
utilization                     \-           50.0%        50.3%
slew and capacitance misses     \-           0, 0         63, 1
=============================== ============ ============ ============

The setup lost from placement to the clock tree is now negative (-36.4 to -12.0 ps): the
``rx_tvalid`` paths into the ingress gate enables, which had cost 19.1 ps at that stage in
``runs/routed_eco.rst``, are gone. The tree meets both flop aims (40 ps at SS, 25 ps at FF) after
the clock-tree stage. At global route the SS spread grows to 42.0 ps, over the aim, and hold
buffers reach 3,317, over the 3,000 aimed at. The 63 slew misses at global route are hold buffers
on long nets (``hold33996/Y`` at 593 ps) and slot flops' QN nets that carry a scan hop
(``u_steer.g_stage_bank[2].slot[121]/QN`` at 468 ps into ``slot[123]/SI``).

The SRAM pins move apart from the clock-tree stage to global route (7.6 to 29.3 ps at FF). The
steerer's macros move most, ``u_steer.g_stage_bank[0].g_half[1]`` from -69.3 to -53.8 ps and
``g_stage_bank[1].g_half[0]`` from -76.7 to -83.0 ps against the flop mean. The clock-tree stage
balances them on placement estimates, and the routed guides of those branches differ.

Base detailed route
-------------------

The route started at 11:26 with 8 threads. After the 10th iteration 59 violations were left, and
the later iterations ran on about one core each, down to 9 after the 13th and 2 after the 24th.
It ended with no violation after 33 iterations and the antenna check, in 3 hours 29 minutes
(``/usr/bin/time``, against 59 minutes for 2bf18cb's placement), with 40.5 GB at most. The
violations were spacing on M1, M3 and M4 and one cut spacing on V4; their places were not read.
Neither the wire correlation nor the ECO stage has run on this routed database yet.

Drop through global route
-------------------------

=============================== ============ ============
Figure                          Clock tree   Global route
=============================== ============ ============
flops p1-p99, SS / FF           29.2 / 14.3  40.2 / 18.8
SRAM lead, FF                   52.8         47.8
SRAM spread, FF                 21.3         22.2
setup, SS                       -19.4 (6)    -4.8 (3)
hold, FF                        +4.0         +0.1
hold buffers                    1,057        1,277
utilization                     51.4%        51.6%
slew misses                     0            37
=============================== ============ ============

Synthesis gave 95,402 cells and placement -20.6 ps with 48.8%. With the count's clear registered
after the posting, the moderation RTL no longer limits the drop (-135.7 ps at the clock tree at
0da05f4, -19.4 ps now). The drop has not been routed.

Drop mutants
------------

The drop's mutant draw on this RTL left survivor 95 (``event_valid`` inverted in
``u_srq_prefetch.g_srq[4].answer_end``). The ``srq`` run now ends with an answer on every SRQ that
ends while the younger request is outstanding, followed by a pause (b400630), and the drop's
draw catches it: 27 of 30 and 18 of 20 caught, survivors 6, 16, 19, 107 and 109, which are the
base's five. The base's draw is unchanged (27 of 30, 18 of 20, survivors 5, 15, 18, 105 and 107).
