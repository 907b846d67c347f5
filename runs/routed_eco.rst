Routed base with the ECO stage
==============================

This run rebuilt the base from synthesis in the cached build folder: ``make droute
NUM_THREADS=8`` with the flow at 2bf18cb (the clock-slew guard, the fanout limit and the design
margins after the tree), then ``make gds NUM_THREADS=8`` with the ECO and finish stages at
226d172. Synthesis, placement and detailed placement gave the same figures as 3deb8bc's run
(90,281 cells, -27.8 ps, 46.2%), so the placer repeats exactly at a pinned thread count.

Tree, clock-tree stage and global route
---------------------------------------

The slew guard made 22 cluster and gate drivers one size larger (90 ps at SS). Global route
ended with no overflow.

=============================== ============ ============ ============
Figure                          Tree         Clock tree   Global route
=============================== ============ ============ ============
flops p1-p99, SS / FF           35.2 / 26.3  35.2 / 26.3  41.1 / 33.2
flop mean, SS / FF              546.5 /      514.8 /      517.2 /
                                286.6        267.2        266.7
SRAM lead, FF                   \-           65.2         53.5
SRAM spread, FF                 \-           8.6          27.0
setup, SS                       \-           -46.9 (27)   -26.7 (60)
hold, FF                        \-           +4.0         +4.4
hold buffers                    \-           2,224        2,551
utilization                     \-           49.1%        49.4%
=============================== ============ ============ ============

The worst setup went from -27.8 ps at placement to -46.9 ps after the clock-tree stage, so 19.1
ps were lost, all of them on the ``rx_tvalid`` paths into the ingress slice's gate enables (26
endpoints), because the gates take their clock about 100 ps ahead of their flops. The register
paths went from -27.8 to -0.3 ps with that stage's repair. The scan chains in tree order gave 110,335 um of hops (longest
133.8 um) against 72,638 um (77.3 um) in placement order, and 1,276 hops over 15 um got a buffer.

The detailed route took 59 minutes at 8 threads with no violation left, and
``/usr/bin/time`` gave 39.8 GB at most. The router held 4.6 GB until its first iteration and
33.7 GB at that iteration's end, then kept that level to the last: the memory is the routed
state of the whole block (1.1 million guides, and 2.4 million M1 and 3.6 million V1 shapes in its
region query, most of them the rails and their vias), not the threads, which add about 1.2 GB
each.

More nets named like cells
--------------------------

Three buffer insertions in the flow gave the cell and its output net one name, because
``insert_buffer`` appends the same number to both: the trunk (2 nets), the SRAM trims (62) and
the scan hops (1,276). The SPEF dropped those nets' wires as before, and the first reading of the
routed database put the flop mean 40 ps early at SS with -101.5 ps of setup. The ECO and finish
stages now rename every such net before extraction (1,340 nets here), and the insertions
themselves take distinct net names from the next rebuild on.

Routed, before the ECO
----------------------

Read with every wire, the routed database kept the global route's clock (flop mean 511.9 ps at
SS and 267.1 at FF, against 517.2 and 266.7) but lost 75 ps of setup:

=============================== ===============
Figure                          Routed
=============================== ===============
setup, SS                       -101.5 ps, 828 register endpoints and 39 input endpoints
hold, FF                        -13.8 ps
slew misses                     584
SRAM lead and spread, FF        54.5 and 22.8 ps
=============================== ===============

The worst paths start at the steerer's one-hot selects (``u_steer.low_select[2]``, 13 stages of
fanout buffers, about 440 ps) and end at the rotator's ``coarse`` registers. The launching flop's
leaf sits far from its tap (99.6 ps for a BUFx10 with eight loads), and weak rotator gates drive
long wires (an OAI21x1 at 228 ps of slew).

ECO
---

On the extracted wires the ECO stage trimmed 16 SRAM pins with 20 BUFx2 and repaired design
rules, setup and hold, in the flow's view (new nets have no parasitics until extracted again):

=============================== ================================= =============================
Step                            Change                            Result (flow's view)
=============================== ================================= =============================
``repair_design``               289 buffers on 273 nets,          no slew miss left
                                113 cells resized
``repair_timing -setup``        655 cells resized, 17 cloned,     -101.5 to -39.1 ps, 24
                                106 pin swaps                     endpoints, all ``rx_tvalid``
                                                                  into the ingress gates
``repair_hold``                 205 delay cells                   -13.8 to +5.0 ps
=============================== ================================= =============================

Its first route kept the wires of the 102,511 nets that the repairs left alone and made new
guides for every net. The kept wires then lay outside their new guides, the router's first
iteration filled its log with markers, and the run was stopped by the machine's memory at
47.7 GB. The stage now takes every signal wire off and routes the block again on the new guides,
which is a whole detailed route of about an hour.

After the ECO
-------------

``make gds`` took 1 hour 17 minutes from the routed database (repairs, whole route, fill,
extraction, GDS), and ``/usr/bin/time`` gave 42.7 GB at most for it, 2.9 GB over the detailed
route stage at the same 8 threads, because the ECO session still holds the extracted parasitics
and the timing graph while it routes. The route ended with no violation. The finish stage's own
report on the new extraction:

=============================== =============== ===============
Figure                          Before the ECO  Final
=============================== =============== ===============
setup, SS                       -101.5 ps       -85.1 ps
failing endpoints (clk, inputs) 828, 39         326, 116
hold, FF                        -13.8 ps        -9.8 ps
slew misses                     584             154
SRAM lead, FF                   54.5 ps         24.3 ps
SRAM spread, FF                 22.8 ps         42.1 ps
flop mean, SS / FF              511.9 / 267.1   511.4 / 266.7
hold buffers                    2,551           2,756
utilization                     49.4%           49.6%
=============================== =============== ===============

The ECO did not carry over to the new route. Its repairs were judged with the old wires and
with no wires on the nets that they made, and the whole block was then routed again, so the setup
it reached in its own view (-39.1 ps) became -85.1 ps. The SRAM trims overshot: each BUFx2 had
added 9 to 10 ps on the old wires, but after legalization beside the steerer's macros and a new
route the trimmed pins moved by 28 to 46 ps (``u_steer.g_stage_bank[1].g_half[0]`` from -70.5 to
-24.3 ps against the flop mean, with two trims), and the untrimmed ones by about 10 ps. The lead
fell below the 45 ps that the macros' hold needs.

What this run shows for the next one:

- The repairs on extracted wires need a route that keeps every wire they did not change. Routing
  the changed nets among the kept wires needs guides that hold those wires (incremental global
  routing) or no new guides at all, and a session of its own, so that the extracted parasitics
  are not held during the route.
- The SRAM branch must come out balanced from the clock-tree stage on the routed wires, not be
  trimmed afterwards. Its spread grew from 8.6 ps after the tree to 27.0 at global route and
  22.8 routed, while the flop tree held its mean within 6 ps from global route to routing.
- The worst register paths are the steerer's selects into the rotator and the ``rx_tvalid`` paths
  into the ingress slice's gate enables, both from the RTL. The branch ``next-rtl`` holds the
  changes for them (select and step copies in the steerer and rotator, an ungated ingress slice).
  The bench, coverage and the mutants check pass on it, but it has not been placed, and the drop's mutant draw on it leaves a new survivor
  (95: ``event_valid`` inverted in ``rxd_srq_prefetch`` at line 271) that needs a better test.

Flow and sign-off slack
-----------------------

``make final-slack`` times the final database one corner a session with the SPEF of the finish
stage, and a partial sign-off run (``--only slack,clocks,electrical,rtl,equiv,routing,antenna,
parasitics,placement``, its summary in ``signoff_eco_partial.txt``) timed the same database
with its own extraction:

========== ============================== ==============================
Corner     Flow (``final_slack.txt``)      Sign-off (``report.json``)
========== ============================== ==============================
func SS    setup -85.1 (437), hold +3.1    setup -85.149, hold +3.093
func TT    setup +45.6, hold +2.0          setup +45.592, hold +2.025
func FF    setup +104.3, hold -9.8 (108)   setup +104.257, hold -9.762
shift SS   setup +428.8, hold +0.5         setup +61.052, hold +3.093
shift TT   setup +562.9, hold +1.9         setup +333.867, hold +2.025
shift FF   setup +636.5, hold +2.5         setup +486.270, hold -9.762
========== ============================== ==============================

All figures are in ps. They agree to a tenth of a picosecond in ``func``. In ``shift`` sign-off's
hold figures equal its ``func`` ones and its setup margins are smaller than the flow's reading with
the shift SDC alone; we have not yet looked into why the two readings of that mode differ. The
same agreement in ``func`` held on 3deb8bc's routed database (-44.9 ps and 258 endpoints at SS, -48.0 ps
and 2,231 endpoints at FF in both).

The same partial run's other checks on this database:

=============================== =============================================================
Check                           Result
=============================== =============================================================
clocks                          every port register inside the port-skew window at every corner;
                                144 clock pins over 60 ps at TT, worst 151.4 ps at
                                ``u_steer.g_stage_bank[3].slot[355]/CLK`` behind a slot gate
                                copy (not yet analysed)
electrical                      154 pins over the slew limit at SS, 15 at TT, 9 at FF, worst
                                597 ps on an ``rx_tdata`` input net; no capacitance miss
parasitics, placement           pass
=============================== =============================================================

Equivalence
-----------

Sign-off's ``rtl`` and ``equiv`` read this final netlist, since no net shares a cell's name any
more, and proved every register but two::

   fail registers: 2 of 21440 registers' next states differ from the synthesised netlist:
   hw_wdata[367], u_steer.u_w_slice.hold_data[432]

``equiv`` on each stage's database (renamed where needed) passed on ``dplace`` and failed from
``tree`` on. Between the two netlists the loads of ``u_steer.u_w_slice.hold_data[432]``'s output
had moved to ``u_steer.carry[95]``. The scan reorder moves the input of the last buffer ahead of
each ``scan_out`` port to the chain's new last flop, and repair had made that buffer drive
functional loads too. The reorder now moves the input only where the path to the port carries
nothing else, and otherwise gives the port a buffer of its own (b0275a9). The tree stage run
again on the same placement with that fix, in a build folder of its own, passes ``equiv``:
every register is proved. The stages after the tree have not been run with it.
