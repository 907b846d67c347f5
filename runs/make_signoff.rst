Base revision by make signoff in the derived outline
====================================================

The flow at commit be0a350 ran whole, as one ``make signoff``, from a clean clone into an empty
build folder, in the outline derived from the first pass's routed base (184.95 x 295.92 um,
plan section Outline on the routed base)::

   git clone ... && make signoff NUM_THREADS=12        # commit be0a350, 2026-12-21

Every stage, from synthesis to GDS, sign-off's full run (``-j 12 --record``) and the project's
own checks ran in that one command, with 12 threads throughout; it stopped in the last of the own
checks, a self-test (section Own checks). The RTL is the frozen RTL of commit 1846479. Times are the stage logs' end times.

============== ============ ================================================================
Stage          Took         Result
============== ============ ================================================================
synth          1.6 min      89,417 cells (82,812 without buffers and ties), SLVT 9.8%
floorplan, pdn 0.6 min      outline, pins, SRAM placement, grid
place          6.4 min      global placement
repair         11.3 min     design rules and setup on placement parasitics
dplace         0.8 min      legal placement: setup -29.0 ps, hold -12.8 ps, 98,222 instances
tree           5.6 min      flop tree, gates delayed, 1,119 balance buffers
cts            18.6 min     SRAM branch, tree fixed, repairs (below)
groute         95.2 min     global route and repairs (below), most of it in hold repair
droute         137.2 min    nine rounds, no violation left, peak 43.5 GB
finish, gds    4.9 min      fill, netlist, DEF, SPEF, GDS
signoff        57.9 min     sign-off (47.3 min) and the project's own checks
============== ============ ================================================================

Clock tree
----------

The tree took 20 SRAM clock pins off the flop tree, delayed 72 clock gates toward the balance
target, the 90th percentile of the flops' early arrivals (354.3 ps), and delayed 826 leaf nets
toward it in two passes. The SRAM branch was trimmed in four passes until no macro was more than
6 ps ahead of the latest, its root was moved along the clock's delay chain, and 7,158 clock cells
were then fixed in place. The flow's clock report
after the stage (``build/rxd/reports/cts_clock.txt``, with derates):

=================================== ============ ============
Figure                              Slow         Fast
=================================== ============ ============
flop insertion, mean (ps)           662.5        357.2
flop insertion, range (ps)          577.6-722.5  311.4-395.2
SRAM lead on the flop mean (ps)     103.9        67.8
SRAM spread (ps)                    30.0         7.6
=================================== ============ ============

Repairs after the tree: 148 buffers for setup, then hold at 11,452 endpoints with 13,406
buffers, which stopped with RSZ-0064 (not all within the margin).

Global route
------------

Global routing ended within its 30 rounds and wrote no congestion report. Then 262 buffers on 151
nets for slew, setup repair (1,810 endpoints: 795 cells resized, 183 buffers, 16 cloned, worst
-121.6 to -72.9 ps) and hold repair (3,942 endpoints, from -67.7 ps; RSZ-0064 again).

=============================== ============= ============= ============= =============
Figure                          Placement     Clock tree    Global route  First pass,
                                                                          global route
=============================== ============= ============= ============= =============
setup worst slack, slow (ps)    -29.0         -91.9         -113.9        -89.2
setup TNS, slow (ns)            -2.3          -35.4         -47.5         -33.2
hold worst slack, fast (ps)     -12.8         -34.4         -1.3          +1.0
instances                       98,222        118,894       124,960       123,043
utilization                     46.0%         52.6%         54.1%         55.0%
max slew violations             n/a           252           152           98
=============================== ============= ============= ============= =============

The worst setup path at global route runs from ``hw_wready`` (470 ps budget) to
``hw_wdata[6]``: six hold buffers stand on the input net, 171 ps at the slow corner, before
its fanout tree (``build/rxd/reports/groute_setup_slow.rpt``). The stage reads the
constraints before the global-route parasitics are estimated, so the port budgets count from a
mean arrival taken without wire parasitics; the finish stage's report showed that this order
reads input paths about 40 ps worse (``eco_trial.rst``). The figures of this table are the
flow's; sign-off's come below.

Detailed route, fill and GDS
----------------------------

The ``droute`` stage ran nine rounds of the detailed router in 2 hours 9 minutes, from 41,619
violations after the first round through 6,969, 5,409, 334, 24, 14, 13 and 13 to none after the
ninth, with 1,169,513 um of wire (M3 361,768 um, M5 232,852 um) and 1,269,760 vias. The router
reported a peak of 43.5 GB of the machine's 47 GB at 12 threads; the antenna check found no
violation, so no repair round ran. The ``finish`` stage placed 514,919 fill cells, wrote the
netlist and DEF, extracted the SPEF and read it at both corners before the constraints; ``gds``
streamed the DEF in 25 s.

=============================== ============= ============= =============
Figure (flow's report)          Global route  Routed        First pass,
                                                            routed
=============================== ============= ============= =============
setup worst slack, slow (ps)    -113.9        -152.2        -111.1
setup TNS, slow (ns)            -47.5         -59.0         -48.6
hold worst slack, fast (ps)     -1.3          -20.1         -29.8
max slew violations, slow       152           1,082         1,063
=============================== ============= ============= =============

The first pass's routed figures were read with the SDC before the SPEF, these with the SPEF
first, so the input paths of the two columns are not read alike. The worst routed path now
starts at a register: ``u_steer.g_stage_bank[3].slot[100]`` drives 56.7 fF from its QN, most of it
the scan net to ``stage_write_data[241]/SI`` across the die, with a 743 ps slew that costs its
functional path to ``u_steer.u_rotator.coarse[292]`` about 280 ps in the register and the next
inverter (``build/rxd/reports/final_setup_slow.rpt``). The slew list is led by the same kind of
net (``final_drv.rpt``: ``_088457_/A`` 854 ps, ``stage_write_data[241]/SI`` 743 ps,
``beat_data[90]/SI`` 659 ps). Global route estimated these nets short enough for the slew limit.

Sign-off
--------

``signoff run signoff/rxd.toml -j 12 --record`` ran on the final database as the last step of
``make signoff``, in 47 minutes. Its summary is ``runs/signoff_make_signoff.txt`` and its
figures ``runs/signoff.csv``. The verdict was FAIL: of 34 checks 23 passed, seven had nothing to
judge (lock, since a clean clone has no locked copy beside it to compare; frozen, antenna,
rebuilt, levels, faults and record), ``slack`` read OPEN, and ``rtl``, ``clocks`` and
``electrical`` failed on items that ``signoff/pending`` did not list then. Every miss is now a row
there; the run was not repeated with them. The lock check passed in the working tree, where the
locked copies lie beside the project (``signoff run signoff/rxd.toml --only lock``).

* ``slack``: setup -152.2 ps in ``func`` at SS (1,501 of 45,831 endpoints, -59.1 ns in all),
  worst ``u_steer.g_stage_bank[3].slot[100]`` to ``u_steer.u_rotator.coarse[292]``; hold
  -37.0 ps at SS (4 endpoints), -24.2 ps at TT (18) and -20.1 ps at FF (368), all worst at
  ``beat_data[407]`` to the scan input of ``u_srq_prefetch.oldest_left[39]``, the same in
  ``shift``. ``shift`` meets setup at 10 ns.
* ``electrical``: 1,077 pins over the 320 ps slew limit at SS, 69 at TT and 28 at FF, worst
  ``_088457_/A`` (854 ps at SS); two register outputs over the 46.08 fF capacitance limit at every
  corner, ``u_steer.g_stage_bank[3].slot[100]/QN`` (57.0 fF) and ``beat_data[87]/QN`` (50.9 fF),
  both on scan nets across the die.
* ``clocks``: 514 of 2,520 port registers more than 47.2 ps from the mean arrival at SS (worst
  +71.6 ps at ``cq1_data[142]``) and 58 at TT (worst +52.9 ps at ``hw_wdata[74]``); 75 clock pins
  over 60 ps of slew at TT, worst 237.7 ps at ``u_steer.g_stage_bank[0].g_half[0].u_sram.write_data[229]``.
* ``rtl``: 32 of 1,268 outputs (``cq0_data[79]`` and ``cq0_data[81]`` to ``[95]``, the same on
  ``cq1``) and 1,948 of 21,637 registers' next states were not shown equal to the RTL. The check's
  list of points (``build/signoff/rxd/rtl/points.txt``) has one register of the final netlist
  without its RTL name, ``_149679_``, which the synthesized netlist already has in place of
  ``u_steer.write_first_byte[0]``; the other unpaired registers are in the completion writer
  (slices, indices, ``position``, ``odd_read``, ``read_slot``) and the steerer (``s1_strobe``,
  ``read_left``, ``read_next_start``). ``equiv`` proved the final netlist equal to the synthesized
  one, and ``gatesim`` passed on both. The first pass's final netlist passed ``rtl`` with the same
  RTL and the same synthesized cell count (89,397). Why the pairing failed here has not been found.

Among those that passed: ``routing`` (no open, short or rule violation on 119,500 signal nets,
1,169,513 um of wire, 1,269,760 vias), ``drc`` (the kit's deck, 258 rules, no marker; the GDS
holds every wire and cell of the database), ``lvs`` (traced; the kit has no device deck), ``ir``
(1.14% on VDD and 1.15% on VSS, limit 3%), ``power`` (162.9 mW on the workload at TT),
``equiv``, ``gatesim``, ``bench``, ``goals`` (1 beat and 0.5 datagrams a cycle, 15 cycles from
header to write), ``coverage`` (100% of lines, 99.4% of branches), ``mutants`` (27 of 30, 18 of 20
in control logic; survivors 5, 15, 18, 105 and 107, as in the first pass), ``crossings``, ``sdc``,
``constrained``, ``exceptions``, ``macros``, ``grid`` and ``parasitics``.

Own checks
----------

``scripts/own_checks.sh`` ran after sign-off:

=================================== ============ ============ ==========================
Figure                              Slow         Fast         Target
=================================== ============ ============ ==========================
flop insertion, mean (ps)           588.7        365.8
flop insertion, range (ps)          517 to 660   321 to 412
port registers from the mean (ps)   -63 to +72   -29 to +46   judged by sign-off
SRAM lead on the flop mean (ps)     76.0 or more 57.2 or more 45 or more at fast: met
SRAM spread (ps)                    24.8         20.7         15 at fast: missed
=================================== ============ ============ ==========================

The SRAM clock pins' arrivals and their leads on the flop mean (588.7 ps slow, 365.8 ps fast),
from ``build/rxd/reports/final_clock_slow.txt`` and ``final_clock_fast.txt``, with the extracted
SPEF and no derates:

================================================================ ========== ========== ========== ==========
SRAM                                                             slow (ps)  slow lead  fast (ps)  fast lead
================================================================ ========== ========== ========== ==========
``u_qp_lookup.g_context_bank[0].u_sram.u_macro``                 500.9      87.8       294.6      71.2
``u_qp_lookup.g_context_bank[1].u_sram.u_macro``                 504.6      84.2       298.5      67.3
``u_qp_lookup.g_context_bank[2].u_sram.u_macro``                 497.4      91.4       287.9      77.9
``u_qp_lookup.g_context_bank[3].u_sram.u_macro``                 507.6      81.1       304.9      61.0
``u_srq_prefetch.g_descriptor_bank[0].g_half[0].u_sram.u_macro`` 500.6      88.1       294.7      71.1
``u_srq_prefetch.g_descriptor_bank[0].g_half[1].u_sram.u_macro`` 499.0      89.7       293.2      72.6
``u_srq_prefetch.g_descriptor_bank[1].g_half[0].u_sram.u_macro`` 508.7      80.0       294.7      71.2
``u_srq_prefetch.g_descriptor_bank[1].g_half[1].u_sram.u_macro`` 502.3      86.4       296.1      69.7
``u_srq_prefetch.g_descriptor_bank[2].g_half[0].u_sram.u_macro`` 512.8      76.0       302.7      63.1
``u_srq_prefetch.g_descriptor_bank[2].g_half[1].u_sram.u_macro`` 508.6      80.2       298.4      67.4
``u_srq_prefetch.g_descriptor_bank[3].g_half[0].u_sram.u_macro`` 503.8      84.9       301.5      64.3
``u_srq_prefetch.g_descriptor_bank[3].g_half[1].u_sram.u_macro`` 507.0      81.7       304.5      61.3
``u_steer.g_stage_bank[0].g_half[0].u_sram.u_macro``             495.6      93.1       302.1      63.7
``u_steer.g_stage_bank[0].g_half[1].u_sram.u_macro``             489.3      99.5       290.7      75.1
``u_steer.g_stage_bank[1].g_half[0].u_sram.u_macro``             488.0      100.7      295.2      70.6
``u_steer.g_stage_bank[1].g_half[1].u_sram.u_macro``             497.5      91.3       297.9      67.9
``u_steer.g_stage_bank[2].g_half[0].u_sram.u_macro``             506.8      82.0       308.6      57.2
``u_steer.g_stage_bank[2].g_half[1].u_sram.u_macro``             497.9      90.9       301.8      64.0
``u_steer.g_stage_bank[3].g_half[0].u_sram.u_macro``             505.1      83.7       308.2      57.6
``u_steer.g_stage_bank[3].g_half[1].u_sram.u_macro``             503.7      85.1       306.6      59.2
================================================================ ========== ========== ========== ==========

At the fast corner the pins lie from 287.9 ps (``u_qp_lookup.g_context_bank[2]``) to 308.6 ps
(``u_steer.g_stage_bank[2].g_half[0]``); the staging macros of banks 2 and 3 are the latest. Utilization is 54.1% (17,261.0 of
31,899.4 um², window 50 to 54%), open; the SLVT share is 6.5% of standard cells (limit 35%).
The scan shift simulation passed all 16 chains of ``build/rxd/final.v`` (21,340 scan flops; the 32
left out are the 28 asynchronously reset handshake flops and the 4 reset synchronizer flops), and
the four-state reset simulation passed: the 11 control outputs are known from 4 cycles after
release, ``hw_wlast`` from cycle 2.

``make signoff`` itself ended with status 2 at 16:28 UTC. The self-test of the utilization
measurement wanted the blocked copy of the placed database at 60% or more; in this outline the
blockage takes it to 58.9%, which the measurement failed as it should, but the pattern did not
match, and make stopped before the scan and reset self-tests. Commit 6c97a81 judges the blocked
copy by a figure above the base window, and ``make measure-selftest scan-sim-selftest
reset-sim-selftest`` then ran in the same build folder at that commit (16:32 to 16:37 UTC) and
passed: each measurement failed on its bad input (the blocked copy at 58.9%), the scan shift
simulation on all three bad netlists and the reset simulation on its bad netlist.
