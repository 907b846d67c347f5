Wire estimate against extraction on the base's routed database
==============================================================

``make correlate`` ran on the base's detailed route made with the flow of 7104fd1 (jemalloc, 8
threads: 0 violations after 15 iterations, 2 hours 25 minutes of routing, 35.2 GB at most,
``runs/droute_memory.rst``). It reads each net's wires twice, as the
global-route stage estimates them from the kept guides and as the platform's extraction rules
give them on the detailed wires, and the worst 500 setup endpoints of the extraction in both
views. Figures below are from ``build/rxd/reports/correlate_fit.txt`` and
``correlate_endpoints.txt`` of that run; they are not committed as files.

The script's first three runs stopped
-------------------------------------

- A segmentation fault in ``sta::Properties::getProperty(PathEnd*)``, then STA-2201: an endpoint
  can give more than one path (``find_timing_paths -to`` returns a list), and the script read
  properties of the list. It now takes the worst path and reads all of the path's properties
  before any clock arrival, which may update the timing and free the path.
- The script's own check then stopped it: the estimate read a second time gave -18.0 ps against
  +14.5 ps at first. The first reading had ideal clocks, because the propagated clock was set
  only with the extraction. It is now set before both readings; the second run of the check
  agreed to the tenth of a ps.
- The estimate's resistance read zero on every net (the global-route estimate leaves no resistor
  network to sum), and the fit printed ratios of 1e37. It now prints "not measured" for the
  estimate's resistance. The per-layer fit of resistance is against guide lengths and does not
  use the estimate.

Capacitance
-----------

Over 102,044 signal nets the extraction gave 209.4 pF against 205.9 pF estimated (1.017). By
fanout: 1.012 (one load, 56,919 nets), 1.068 (2 to 3), 0.989 (4 to 7), 1.024 (8 to 15), 0.860
(16 and more). The rms residual of the per-net fit is 0.35 of the mean.

By layer, per micron of guide:

======= ============ ============ ========== ================ ================ ============ ============
Layer   Guide um     Wire um      Wire/guide C fitted fF/um   C platform fF/um R fitted     R platform
                                                                               ohm/um       ohm/um
======= ============ ============ ========== ================ ================ ============ ============
M2      270,817      132,475      0.489      0.1335           0.1845           23.10        46.23
M3      351,373      355,667      1.012      0.1834           0.1540           31.78        36.33
M4      138,919      172,401      1.241      0.1787           0.1894           18.47        20.31
M5      226,903      229,128      1.010      0.1968           0.1716           18.41        19.30
M6      128,564      128,639      1.001      0.1777           0.1761           11.39        11.86
M7      99,699       99,536       0.998      0.2162           0.1470           11.69        12.53
======= ============ ============ ========== ================ ================ ============ ============

Vias fitted at 16.6 ohm each (the platform gives 17.2 on V1 to V3, 11.8 on V4 and V5). The
guides on M2 hold about twice the wire that is routed there, so M2's figures per micron of
guide are about half the platform's per micron of wire; M3, M5 and M7 carry 19%, 15% and 47%
more capacitance per micron than the platform gives.

Paths
-----

Worst setup slack at SS: -18.0 ps estimated, -53.9 ps extracted. The clock arrivals of the worst
endpoints moved by less than 12 ps; their data paths lost the rest:

==================================================== ========== ========== ==================================
Endpoint                                             Estimate   Extracted  Largest stage change
==================================================== ========== ========== ==================================
``u_steer.cq_entry_in[98]`` D                        +31.7 ps   -53.9 ps   OA211x2 on one load, 15.7 fF to
                                                                           24.8 fF: slew 131 to 207 ps, the
                                                                           next NOR2x1 +25 ps
``stage_write_data[479]`` D                          +2.2 ps    -52.6 ps   AO21x1 on two loads, 14.8 fF to
                                                                           17.7 fF: slew 231 to 277 ps
``u_steer.u_rotator.coarse[181]`` D                  +6.9 ps    -43.5 ps   fanout buffers of 24 loads, wire
                                                                           delays up to 32 ps
==================================================== ========== ========== ==================================

The largest losses sit on long nets driven by small cells, whose estimate lay under the slew and
setup limits and so got no repair.

What changed (e55d50f)
----------------------

- ``flow/layer_rc.tcl`` holds the fitted resistance and capacitance of M2 to M7, written by
  ``scripts/correlate_rc.py --write`` from this table. The global-route stage and
  ``make correlate`` read it after the platform's figures; the stages before global route keep
  the platform's figures, so the clock tree is built as before.
- The global-route stage repairs setup to a 15 ps margin (5 before), for the per-net scatter that
  the fit leaves.

The effect is judged on the next global route and routed database of the base.

After the fit (e55d50f)
-----------------------

The base rebuilt with e55d50f routed clean in 9 iterations (2 hours 5 minutes of routing, 35.0 GB
at most, 8 threads). ``make correlate`` on it, with the fitted layers in the estimate:

- wire capacitance, extracted over estimate 0.975 (207.0 pF against 212.3 pF); by fanout 0.956,
  0.993, 0.965, 1.036 and 0.940; the layers fit within 1.5% of the fitted figures, rms residual
  0.351 as before.
- worst setup slack at SS: +11.8 ps estimated, -72.4 ps extracted (``u_steer.u_rotator.coarse[7]``,
  from ``u_steer.low_select[4]``).

The clock now moves most: on the worst endpoints the capture clock arrives 14 to 46 ps earlier
extracted than estimated (``stage_write_data[394]``: 551.1 ps estimated, 504.8 ps extracted) and
the launch 14 to 25 ps earlier; on the database routed before the fit they moved by less than
12 ps. Summed over the 2,126 clock nets the extracted capacitance is 0.969 of the estimate (9.7
against 10.0 pF, 0.160 fF per micron of guide against 0.171 for signal nets; the flow gives clock
nets no non-default rule, so this is not a spacing that the flow asks for), so the total
capacitance does not explain it. One capture
clock path read stage by stage in both views (``report_checks -format full_clock_expanded`` to
``stage_write_data[394]``) puts the difference on the tree's upper nets, the long ones:

======================================== ============= ============== ==============
Net driven by                            Load, est.    Load, extr.    Wire delay
                                         (fF)          (fF)           est. / extr.
======================================== ============= ============== ==============
``clock_input30369``                     10.1          5.8            5.0 / 3.2 ps
``clock_tree_7_254``                     35.2          26.6           28.5 / 20.1 ps
``clock_tree_6_253``                     19.0          16.4           3.1 / 3.3 ps
``clock_tree_5_189``                     15.7          12.4           6.6 / 5.6 ps
``clock_tree_4_188``                     9.5           6.0            2.0 / 1.2 ps
``clock_tree_0_158`` (14 loads)          31.9          28.1           3.0 / 2.2 ps
======================================== ============= ============== ==============

The pin reads 1422.1 ps estimated and 1380.4 ps extracted (41.7 ps). The fitted figures for M5
to M7 are those of signal nets; the tree's long nets on those layers carry less. The clock nets'
total stays within 3% because the leaf nets, short and many, weigh most. The section below
measures how much of the lost setup this explains: little.

By fanout, over all 2,126 clock nets of that database (a fit of the same table restricted to
them): the 130 single-load clock nets, the trunk and the tree's chains, carry 0.726 of their
estimated capacitance; those of 2 to 7 loads 0.952, the leaf nets of 8 and more 0.974. Fitted on
the clock nets alone, M4 and M5 carry 0.157 and 0.155 fF per micron of guide, against 0.179 and
0.196 for signal nets and 0.189 and 0.172 in the platform's figures. The estimate takes one set of
figures per layer for every net.

The tree's nets with their own figures
--------------------------------------

``make probe-clock-estimate`` (``flow/probe_clock_estimate.tcl``, ``scripts/merge_spef.py``,
``scripts/clock_error_levels.py``) ran on the same routed database. ``scripts/correlate_rc.py
--nets clock`` fits the clock nets alone (M2 to M7: 0.140, 0.184, 0.157, 0.155, 0.192, 0.179 fF
per micron of guide; rms residual 0.145 of the mean; the single-load nets still carry 0.799 of
what this fit predicts). The probe writes the global-route estimate twice as SPEF, once with the
signal figures and once with the clock figures, and reads one SPEF in which every clock net takes
the second. (A SPEF read in OpenROAD here replaces the estimate of every net, not only of those in
the file: read alone over the estimate, the clock nets' SPEF left the data net with the longest
guides, ``net28759``, with 0.00 fF of wire capacitance against 49.42 fF, and the worst setup
slack at +77.1 ps.) From ``build/rxd/logs/probe_clock_estimate.log``
and ``build/rxd/reports/probe_clock_levels.txt``:

=========================== ================ ================= ================
                            Signal figures   Clock nets with   Extracted
                            on every net     their own figures
=========================== ================ ================= ================
worst setup at SS           +15.4 ps         +10.6 ps          -72.4 ps
worst hold at FF            +4.9 ps          -1.0 ps           -15.1 ps
flop arrival, SS, mean      536.2 ps         511.6 ps          510.0 ps
flop arrival, SS, p1-p99    41.5 ps          41.2 ps           62.5 ps
flop arrival, FF, mean      277.3 ps         263.5 ps          265.4 ps
flop arrival, FF, p1-p99    25.5 ps          21.6 ps           30.7 ps
=========================== ================ ================= ================

(The signal figures read as SPEF give +15.4 ps where the estimate in memory gave +11.8 ps: the
SPEF rounds each value.) With their own figures the tree's nets put the mean arrival within
2 ps of the extraction at both corners (26.2 ps late at SS before), and each flop's error (extracted
minus estimated) falls from a standard deviation of 14.7 to 10.0 ps at SS (6.0 at FF), between
-23.5 and +17.9 ps (1st and 99th percentiles). The worst setup and hold slacks do not follow: the
mean does not count in a path, and the error left is as wide as the spread that the tree was
built to. Counted stage by stage up from the flop, each stage of the tree adds an error with a
standard deviation of 1.1 to 2.4 ps at SS (the largest on the levels 4 to 7, the long nets above
the taps), and a branch keeps the same sign through its stages, so the errors add up to the 10 ps.

The worst path read in both views (``report_checks -fields {cap slew fanout}`` to
``u_steer.u_rotator.coarse[7]``) shows where the rest goes. Its clock moves by the mean alone:
the launch at 531.1 and 506.1 ps, the capture at 470.2 and 444.7 ps (estimated and extracted),
61 ps before the launch in both views. Its data path grew by 65 ps, most of it behind one
``AO221x1`` that drives a long net: 15.7 fF estimated and 19.6 fF extracted, its output slew 245
and 309 ps, 22 ps more in its own delay and 23 ps more in the next gate's. Every other stage adds
a few ps. So the worst paths are lost on weak gates that drive long wires at a slew close to the
limit, where a few fF more cost tens of ps, and on pairs of flops at the two ends of the tree's
spread; the tree's own figures would not change them, and the global-route stage keeps the signal
figures on every net. The ECO stage, which repairs on the extracted wires, is where they are
met.

Resistance and the detailed wires' vias (LVT base)
--------------------------------------------------

``make correlate`` on the routed LVT base (the flow of d4639b1, ``build/rxd_l``: routed clean,
``runs/clock_gate_flavour.rst``) gave +9.2 ps estimated against -71.7 ps extracted at SS, with
the capacitance close (206.0 pF extracted against 211.3 pF estimated over 100,277 signal nets).
``make probe-wire-delay`` (``flow/probe_wire_delay.tcl``, ``scripts/wire_delay_arcs.py``) then
read the worst setup path to each of the extraction's 580 worst endpoints in both views and split
each path's difference into wire arcs (a driver's output to a load's input) and cell arcs. With
the layer figures of 1ef0640 (``git show 1ef0640:flow/layer_rc.tcl``), over the 456 paths that
pass the same pins in both views, the wire arcs lost 19.2 ps a path on average (sd 20.9 ps) and
the cell arcs gained 3.7 ps (sd 13.5 ps). The loss grows with the wire: arcs estimated at 20 to
40 ps came out 9.2 ps slower on average, those over 40 ps 21.5 ps slower. The largest were the
loads of ``fanout25016`` (``BUFx5``, 24 loads, 33.5 fF) on the staging write data: 40.7 ps
estimated and 69.4 ps extracted to ``_109190_/B1``, the slew there 130 and 211 ps.

The capacitance being close, the missing delay is resistance. The fit of 1ef0640 took the
extracted resistance of each net as its guide lengths times a figure per layer plus its wires'
vias times one figure (16.7 ohm each); but the estimate has only the guides' vias, where a guide
changes layer, while the detailed wires have 11.0 vias a net on average (182 on
``net25016``: 3.0 of its 6.2 kohm). The extracted resistance of all signal nets is 1.66 times
their guide lengths times the layer figures of 1ef0640 (2.05 times for nets of 12 loads and
more). ``scripts/correlate_rc.py`` now fits the resistance to guide length alone, so that each
layer's figure carries the vias that its wires take (M2 to M7: 60.2, 44.3, 21.3, 21.5, 13.7
and 14.6 ohm per micron of guide, against 23.1, 31.8, 18.5, 18.4, 11.4 and 11.7 beside a via
column; rms residual 0.33 of the mean), and ``flow/layer_rc.tcl`` is that fit of the LVT base's
table. On the same routed database and endpoints, from ``build/rxd_l/reports/probe_wire_delay.txt``:

=============================================== ================== ==================
                                                Figures of 1ef0640 Vias in the figures
=============================================== ================== ==================
worst setup at SS, estimated (extracted -71.7)  +9.2 ps            -49.3 ps
slack, extracted less estimated, 580 endpoints  -23.4 / 36.0 ps    +0.7 / 24.7 ps
(mean / sd)
the same, 100 worst by extraction               -62.0 / 14.8 ps    -20.3 / 20.8 ps
wire arcs, a path's sum (mean / sd)             +19.2 / 20.9 ps    -1.9 / 9.2 ps
cell arcs, a path's sum (mean / sd)             -3.7 / 13.5 ps     -0.8 / 13.4 ps
wire arcs estimated over 40 ps, mean            +21.5 ps (5 arcs)  +1.2 ps (37 arcs)
=============================================== ================== ==================

The figures apply to clock nets too (their extracted resistance is 1.93 times their guide lengths
times the figures of 1ef0640). On the 100 worst by extraction the estimate is still 20.3 ps
optimistic. Part of that comes from the choice itself, since endpoints picked as the worst once
extracted are those that the extraction happened to slow; the rest is in the cell arcs (sd
13.4 ps over a path) and the clock arrivals, not split here. The guides' own vias still take the platform's 17.2 ohm, so
the estimate counts them twice; they are a few a net against the wires' 11.

The LVT base's global route was run again from its clock-tree checkpoint with these figures
(the flow of 60be72c, ``make groute``; the stages before it unchanged). Its report, against the
same stage with the figures of 1ef0640:

=============================== ================== ===================
                                Figures of 1ef0640 Vias in the figures
=============================== ================== ===================
setup at SS (endpoints failing) +9.2 ps (0)        -10.5 ps (19)
setup TNS at SS                 0                  -75.7 ps
hold at FF                      +4.0 ps            +5.0 ps
hold buffers                    879                933
utilization                     49.7%              49.8%
slew misses on the guides       9                  36 (worst 599 ps)
SRAM lead / spread at FF        56.5 / 7.9 ps      41.1 / 28.3 ps
flop spread SS / FF (p1-p99)    43.9 / 28.6 ps     45.0 / 28.4 ps
=============================== ================== ===================

The timing repair started from 2,501 failing endpoints and stopped at -10.3 ps (RSZ-0062); the
worst paths left are input paths from ``cq0_ready`` into the completion port's slice and
register paths into ``cq1_cqn``. On the guides the SRAM pins lay 21 ps apart before the trims;
the stage put 20 trim buffers at 9.5 ps each, and the pins came out 28.3 ps apart with the lead
under the 45 ps needed, probably because a trim adds more delay with the new figures than the
9.5 ps step that the stage assumes (not measured). The ECO stage sets the lead and the spread again on the extracted wires. The slew misses
are counted after the timing repair, which runs after the design-rule repair (which nets it
changed was not read); the ECO stage repairs design rules on the extracted wires.

The drop's global route was run again the same way from its clock-tree checkpoint (LVT clock
gates and leaves, ``make em-groute`` at 54b84c6). It came out far worse: -279.0 ps at SS (133
endpoints, TNS -4.01 ns), hold +4.8 ps with 2,099 hold buffers (860 after its clock tree), 52.2%,
79 slew and 2 capacitance misses. From ``build/rxd_em/logs/groute.log``: on the guides its SRAM
pins lay up to 38.5 ps apart and 31.8 ps ahead of the flop mean at FF; the stage put 48 trim
buffers on the early pins, which brought them to the latest and the lead down to 18.6 ps; the
branch already hung from the earliest tap with no delay buffer left to take off, so the lead stayed
at 18.6 ps (48 wanted) with the pins 46.0 ps apart. The timing repair stopped at -74.3 ps on the
response slice's gate enables, and the hold repair then put 669 buffers on SRAM write data
(``wd_in``), after which the worst path, ``u_steer.g_stage_bank[2].slot[173]`` into
``u_steer.u_rotator.coarse[109]``, shows the flop driving 50.7 fF at 661 ps slew and an
``AND2x2`` 54.0 fF at 300 ps. Which change loaded those nets was not read. The SRAM branch's
trims, which take the early pins to the latest and so spend the lead, and the hold repair on
SRAM inputs behind a short lead are the first causes to look at; the drop is not routed with
these figures.

Routed with the via-carrying figures
------------------------------------

The base of 60be72c (the global route above) was routed (``make droute``, 8 threads, jemalloc:
0 violations, 1 hour 39 minutes of routing, 35.0 GB at most by the router's lines), and
``make correlate`` and ``make probe-wire-delay`` ran on it (``build/rxd_l`` of a worktree at
54b84c6; the stages up to the clock tree are those of the LVT base). Extracted, it misses setup by
51.4 ps at SS (estimated -10.5 ps), against -71.7 ps (estimated +9.2 ps) for the LVT base with
the figures of 1ef0640. The fit of this route's table gives the same figures within 0.5%. From
``reports/probe_wire_delay.txt`` (578 endpoints, 498 paths through the same pins in both views):

=============================================== ==================
slack, extracted less estimated (mean / sd)     -0.5 / 26.0 ps
the same, 100 worst by extraction               -26.0 / 21.0 ps
wire arcs, a path's sum (mean / sd)             -2.2 / 8.6 ps
cell arcs, a path's sum (mean / sd)             -2.0 / 11.3 ps
=============================================== ==================

The estimate no longer leans either way; what is left is a spread of about 26 ps an endpoint. The
worst endpoint, ``u_steer.u_rotator.coarse[469]`` from ``u_steer.high_select[1]``, was estimated
at +21.6 ps: its clock pair lost 10 ps (launch 23 ps and capture 33 ps earlier extracted) and its
data path 64 ps, of which 30 ps in an ``AO221x1`` (``_089831_``, 3 loads, its output slew 251 ps
estimated and 374 ps extracted), 18 ps on that net's wire to ``_089833_/B`` and 13 ps in
``_089833_`` behind the slower ramp. The largest wire and cell differences of the probe sit on such
weak gates with long nets near the slew limit, but by the estimate's output slew the cell arcs'
mean difference stays within 2 ps in every band up to 250 ps (an uncommitted reading of the same
reports), so a slew target alone would not remove the spread. An ECO stage that repairs on the
extracted wires and gives the nets that it changes an estimate (``runs/eco_carryover.rst``) was
started on this route and had not ended when this record was written.
