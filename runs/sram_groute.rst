SRAM branch trimmed on the global-route guides
==============================================

Both revisions were rebuilt from synthesis in empty build folders at commit b89bbd8 with ``make
groute NUM_THREADS=8`` (base) and ``make em-groute NUM_THREADS=6`` (drop) side by side. Synthesis,
placement and the clock tree gave the same figures as in ``runs/rebuilt_base.rst``.

Cause
-----

The clock-tree stage sets the 20 SRAM clock pins within 7.6 ps of each other on placement
estimates. On the global-route guides of the earlier run they lay 54 to 83 ps ahead of the flop
mean at FF (29.3 ps apart), because the guides of the branch's leaves differ from the estimate.
``make hold-sources`` counts each hold buffer by the start of its chain. On that run 2,460 of the
3,317 hold buffers started at SRAM read data (1,932 on the steerer's macros, 387 on the SRQ
descriptor macros, 141 on the QP context macros), and 458 at ``rx_tdata``.

Fix
---

The global-route stage now trims the branch on the guides before its timing repair. A macro pin
more than 5 ps ahead of the latest one gets BUFx2 trims ahead of its leaf (one for each 9.5 ps),
placed in an incremental route and then fixed. The branch root then moves to the ungated tree net,
within the tap distance, that gives a lead of at least 55 ps, or to the earliest such net when none
does. The flow's lines::

  GROUTE SRAM lead 53.7 ps at the fast corner on the guides
  GROUTE 37 SRAM clock trims
  GROUTE SRAM root on clock_trunk_2_clock30370 (54.5 ps, 54.5 wanted): lead 49.6 ps, spread 8.2 ps at the fast corner

Moving the root pin in the database and estimating again from the guides left the two nets stale
for the repairs, and ``repair_timing`` stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. We ran the stage from the clock-tree checkpoint in five variants up to its first setup
pass. Trims alone passed and the root move alone failed. A placement estimate ahead of the guide
estimate passed, so the stage now runs one after the root move.

Results
-------

=============================== ============ ============ ============ ============
Figure                          Base before  Base after   Drop before  Drop after
=============================== ============ ============ ============ ============
SRAM lead, FF                   53.8         49.6         47.8         41.4
SRAM spread, FF                 29.3         8.2          22.2         11.8
SRAM lead and spread, SS        \-           96.8, 27.2   \-           86.6, 34.4
setup, SS                       -38.3 (10)   -18.0 (9)    -4.8 (3)     -5.9 (4)
hold, FF                        +5.0         +5.0         +0.1         +5.0
hold buffers                    3,317        2,865        1,277        1,112
utilization                     50.3%        50.2%        51.6%        51.6%
slew misses                     63           48           37           43
=============================== ============ ============ ============ ============

"Before" is the run at 289e82e. Hold buffers on the base's global-route checkpoint, by the start of
their chain:

=================================== ====== ======
Start                               Before After
=================================== ====== ======
steerer SRAM read data              1,932  1,669
SRQ descriptor SRAM read data       387    249
QP context SRAM read data           141    90
``rx_tdata`` ports                  458    458
``df_rsp_desc`` ports               128    128
=================================== ====== ======

Of the base's 2,865 hold buffers 2,841 were already placed by the clock-tree stage, so global
route now adds 24 (476 before). Those on SRAM read data are placed for the slow corner. We ran the
clock-tree stage again from the tree checkpoint up to its hold repair and read
``u_steer.g_stage_bank[0].g_half[0]``'s ``rd_out[155]`` into ``slot[155]``:

=============================== ========= =========
Hold slack (ps)                 FF        SS
=============================== ========= =========
before the hold repair          +74.3     -16.3
after it                        +127.5    +97.6
=============================== ========= =========

The macros have a typical view only, so their clock-to-output time is 218 ps less the 10% early
derate (196.2 ps) at both corners, while the branch's lead over the flops grows with the corner's
cell delays. The clock-tree stage's target of 60 ps at FF gives 69.3 ps at FF and 137.9 ps at SS,
where the plan counts on about 80 ps.

We then ran the clock-tree stage from the same tree checkpoint with a target of 45 ps
(``SETTINGS_OVERRIDE`` with ``set sram_lead_target 45.0``):

=============================== ============ ============
Clock-tree stage                Target 60    Target 45
=============================== ============ ============
SRAM lead, FF / SS              69.3 / 137.9 43.5 / 87.7
SRAM spread, FF                 7.6          7.6
endpoints with hold misses      3,314        1,298
hold buffers                    2,841        828
on SRAM read data               2,008        0
setup, SS                       -12.0 (3)    -12.0 (3)
utilization                     50.0%        49.4%
=============================== ============ ============

No hold buffer is left on SRAM read data, and the rest sit mostly on ``rx_tdata`` (454),
``df_rsp_desc`` (128) and the input buffers (92). The lead at FF, however, falls under the 45 ps
needed, because the branch root can only move between tree nets.

The drop's lead falls to 41.4 ps, under the 45 ps needed. The earliest ungated tree net within the
tap distance of its branch root arrives at 58.8 ps at FF, later than the 49.4 ps that the lead
asks for. At SS the pins lie 27.2 ps (base) and 34.4 ps (drop) apart. A BUFx2 trim adds 10.6 ps at FF and
19.4 ps at SS on one steerer leaf, so trims set at FF do not balance the branch at SS. Only the FF
figures have an aim.

Not yet checked: the lead and spread on the routed and extracted database, where the ECO stage has
its own trims.

A second trial with a 50 ps target at the clock-tree stage and 50 ps at global route chose the
same tree net at the clock-tree stage (43.5 ps, 828 hold buffers). At global route the pins lay
42.5 ps ahead, and the root moved to the only nearby tree net early enough, which gave 55.5 ps
and 10.9 ps apart at FF. That trial was stopped before its timing repair, so its hold buffer count
is not known. Both trials show that the root's tap alone steps the lead by about 25 ps, so a fine
setting needs a delay at the branch root after the tap is chosen; this is not yet written.

