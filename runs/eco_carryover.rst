ECO stage on the routed database of the flow of 7104fd1
=======================================================

``make eco``, ``make gds final-slack`` and a partial sign-off ran in a worktree of 7104fd1 on a
copy of the build folder whose routed database is that of ``runs/wire_correlation.rst`` (the
flow before e55d50f: no SRAM delay chain, the platform's layer figures). ``make eco`` ran at 7
threads beside other runs.

ECO repairs on the extracted wires
----------------------------------

From ``build/rxd/logs/eco.log``:

::

    setup worst slack, slow    -53.9 ps     (305 endpoints, TNS -3.93 ns)
    hold worst slack, fast      -2.3 ps
    max slew violations          499
    ECO SRAM lead 51.0 ps at the fast corner on the extracted wires
    ECO 16 SRAM clock trims
    [INFO RSZ-0038] Inserted 249 buffers in 240 nets.
    [INFO RSZ-0051] Resized 162 instances: 57 up, 0 up match, 0 down, 105 VT
    [INFO RSZ-0043] Swapped pins on 31 instances.
    [INFO RSZ-0049] Cloned 2 instances.
       final |       0 |     162 |        0 |      2 |    31 |    +0.0% |    0.065 |   -62903.8 |        0.0 |      0
    [INFO RSZ-0032] Inserted 72 hold buffers.
    ECO 1353 nets changed
    ECO 0 unchanged nets have new guides
    ECO 103091 nets lose their wires and keep their guides

The repairs took about 5 minutes. The route in the kept guides took 3 hours 5 minutes by the
router's count (19 iterations, 40,380 violations after the first, none after the last), and the
whole stage 3 hours 24 minutes with 35.7 GB at most (``/usr/bin/time``).

Finish and final slack
----------------------

``make gds final-slack`` (6 threads) took 12 minutes. The flow's final slack, each corner in a
session of its own:

========== ============================== ==============================
Corner     func                           shift
========== ============================== ==============================
SS         setup -38.7 ps (115, -1.10 ns) setup -2.0 ps (1)
           hold +15.4 ps                  hold +13.0 ps
TT         setup +91.4, hold +9.8 ps      setup +280.6, hold +9.8 ps
FF         setup +141.2, hold +4.5 ps     setup +441.9, hold +3.3 ps
========== ============================== ==============================

The final database has 2,937 hold buffers, 50.2% utilization, 15 slew misses on extracted wires
(499 before the ECO), and the SRAM branch 45.9 ps ahead of the flop mean at FF with its pins 9.1 ps
apart (85.0 and 25.3 ps at SS).

What carried over
-----------------

Setup went from -53.9 ps to +0.1 ps in the repairs' own view and to -38.7 ps after the new route:
about 30% of the repair held, against none on 226d172's database (-39.1 ps in its own view,
-104.8 ps final, ``runs/kept_guides.rst``). Hold, slew and the SRAM lead carried over. The
repairs are sized on one route's extraction; the route that follows them, in the same guides,
gives the unchanged nets other wires, and the paths that were repaired to a few ps lose them
again. The route itself (3 hours) costs about what the detailed route does.

Partial sign-off
----------------

A whole ``signoff run`` started beside the base's detailed route of e55d50f. Its ``design``,
``size`` and ``structure`` checks passed, and ``equiv`` proved every register: its only failure
was the pending row ``rxd:equiv:registers``, under which nothing failed any more (the scan-out
buffer fix of b0275a9 is in this layout). The run was stopped after 7 minutes when the machine's
free memory fell under 3 GB, to keep the detailed route alive; it does not count as a sign-off.

``signoff run --only slack,clocks,electrical -j 1`` then ran on the final database by itself
(beside the detailed route of e55d50f, 1 hour 53 minutes, most of it in the clocks check):

::

    OPEN  electrical   7 of 13 items passed, 2100 s
    FAIL  slack        46 of 49 items passed, 2103 s
    OPEN  clocks       14 of 16 items passed, 5833 s
    figures: period_ns=0.943 setup_slack_ns=-0.038689 hold_slack_ns=0.004517

- slack: -38.7 ps in ``func`` at SS (115 of 47,210 endpoints, 1.097 ns in all), worst
  ``u_qp_lookup.request_fresh`` to ``u_srq_prefetch.u_write_gate.u_cell_copy_7/ENA``; -2.0 ps in
  ``shift`` at SS on one path (``u_regs.held_word[1]`` to ``u_regs.core_rdata[7]``); hold met
  everywhere (+4.5 ps), so the pending row for hold at FF no longer holds anything.
- electrical: 15 pins over the 320 ps slew limit at SS and 2 at TT and FF, worst 373 ps at the
  D pin of ``u_steer.g_stage_bank[1].g_half[0].u_sram.write_data[39]``; no capacitance miss.
- clocks: every port register inside the 47.2 ps window (worst 34.8 ps at SS, 2,559 ``clk``
  port registers); clock-pin slew at TT 66.2 ps, 71 of 21,440 pins over 60 ps, worst
  ``u_steer.g_stage_bank[1].slot[174]``.

The flow's final slack and sign-off's agree to the tenth of a ps at SS in both modes. The lock
check did not run (the worktree has no locked copy beside it).

Wires kept on the unchanged nets (trial, not kept)
--------------------------------------------------

The ECO stage was run again, by hand with ``BUILD_DIR=build/rxd``, on the base's routed database of
e55d50f (-72.4 ps extracted, ``runs/wire_correlation.rst``), with a trial version of
``flow/eco.tcl`` and ``flow/eco_route.tcl`` that took the wires off the changed nets alone and let
the router route them among the kept wires of every other net, as the closing notes of the
sign-off tool describe for an ECO on a routed block. The repairs (10 minutes 32 seconds, 7.0 GB
at most, ``build/rxd/logs/eco.log``): 11 SRAM clock trims, 115 buffers and 11 resized cells for
design rules, 212 resized cells (124 of them by flavour), 6 clones and 62 pin swaps for setup,
which reached +0.2 ps in their own view, and 198 hold buffers. 1,280 nets changed, 950 of them with
wires to take off; no unchanged net got a new guide.

The router's first iteration went over the whole block all the same. It held 15.7 GB at 10% of
it and 29.1 GB at 20% (18.4 GB at 20% in the detailed route of the same database from no wires,
``build/rxd/logs/droute.log``), logged markers on kept wires of unchanged nets (``scan_enable_*``
among them), and was stopped by the memory guard after 20 minutes at 39.3 GB, with 1 GB left
beside the rebuilt base's clock-tree stage. The stage keeps taking every wire off and routing in
the kept guides, which fits (35.7 GB); a route among kept wires would need the machine to itself
and more memory than it has at 8 threads. The trial scripts are not in the repository.

ECO stage on the routed LVT base
--------------------------------

``make eco`` (8 threads) then ``make final-slack`` (4 threads) ran with the flow of 1ef0640 on the
LVT base's routed database (``build/rxd_l``, -71.7 ps extracted, ``runs/clock_gate_flavour.rst``).
From ``build/rxd_l/logs/eco.log``: SRAM lead 49.7 ps at FF on the extracted wires, the root moved
and 19 trims; 95 slew misses mended with 104 buffers; the setup repair resized 188 cells, swapped
pins on 51 and cloned 9, and ended at +0.1 ps in its own view; 294 hold buffers; 1,433 nets
changed, the block routed again in the kept guides in 1 hour 40 minutes (0 violations, 34.7 GB at
most by the router's lines). The finish stage and the flow's final slack, each corner in a session
of its own:

========== ============================== ==============================
Corner     func                           shift
========== ============================== ==============================
SS         setup -63.7 ps (356, -5.87 ns) setup +11.8 ps
           hold +16.7 ps                  hold +16.7 ps
TT         setup +98.9, hold +10.6 ps     setup +287.4, hold +10.6 ps
FF         setup +146.5, hold +3.5 ps     setup +447.1, hold +3.5 ps
========== ============================== ==============================

The final database has 1,173 hold buffers, 49.8% utilization, 15 slew misses (worst 381 ps), and
the SRAM branch 41.5 ps ahead of the flop mean at FF (45 needed) with its pins 10.4 ps apart.
About 11% of the setup repair held (-71.7 to +0.1 to -63.7 ps), and the worst endpoints are the
ones that the repair had met: ``stage_write_data[406]``, ``[411]`` and ``[400]`` from
``beat_data[6]`` at -63.7, -61.2 and -57.4 ps.

The stage's repairs read the SPEF alone, with no wire estimate set up, and the log warns three
times ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``: once before the
design-rule repair, once before the setup repair and once before the hold repair. A net that a
repair makes or changes then has no parasitics from the SPEF and none from an estimate, so its
wire counts as nothing in the repairs' own view.

A probe session on the same routed database (not part of the flow; the flow's layer figures of
60be72c, the incremental global-route state of the ECO stage, the extraction of
``make correlate``, then ``repair_timing -setup -setup_margin 0 -max_passes 20``) compared the
two orders. With the guides' estimate set up before the SPEF was read, the SPEF still gave the
extraction's -71.7 ps; the repair inserted 67 buffers, resized 335 cells and ended at -6.1 ps in
its own view, and every one of the 77 nets that it made had wire capacitance from the estimate
(193.9 fF in all, none at zero), with no EST-0027 warning and none of the stage's 72
``RSZ-0075 makeBufferedNet failed`` warnings. With the SPEF alone, as in the stage, the same
repair printed 31 ``RSZ-0075`` warnings and then stopped with a segmentation fault, so that
order gave no figure to compare.

Fix, first form (fc1cc29): the ECO stage set up the guides' estimate with the global-route
stage's layer figures before it read the extraction, and the stage reruns when those figures
change. Its first run, on the routed base of 60be72c (-51.4 ps extracted; SRAM lead 39.6 ps at FF
on the extracted wires, so the branch root moved), stopped at the next arrival read after the
move with ``[ERROR EST-0104] inconsistent parasitics state``: the move changes the tap nets in the
database under the guides' estimate. The estimates then ran again after the move, with the
extraction read over them (0fcd406). The second run passed that point and stopped at the first
SRAM trim with a floating point exception in ``dpl::Opendp::pointOffMacro`` (under
``rsz::Resizer::insertBufferPostProcess``): with the guides' estimate in use, ``insert_buffer``
legalizes each new buffer through the detailed placer, whose grid had not been set up in this
session; a ``detailed_placement`` now runs ahead of the trims (620c35d; it moved nothing, 0.0 um
in all). The third run placed 37 trims, and its design-rule repair 166 buffers on 100 nets; the
setup repair then started from -86.0 ps (``hw_wdata[414]``) and stopped with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed`` (usage 65535) after
``GRT-0304`` warnings that the guides of two changed nets no longer covered a new buffer's pin:
the incremental global route did not follow the repairs' new buffers.

Second form: the placement estimate instead (the platform's wire figures per micron), before the
extraction and again after the root move. Its run placed the same 37 trims, the design-rule
repair 107 buffers on 100 nets, and the setup repair, starting from -80.7 ps, stopped with
``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` With
any estimate in use the repairs update the incremental global route that the stage starts before
them (for the changed nets' guides), and that route fails on the repairs' new buffers; with no
estimate, as in the stage of 1ef0640, the repairs do not touch it.

Neither form ran through, so the stage is back in its form of 1ef0640 (SPEF alone, EST-0027), which
runs to the end but whose repairs do not count the wires of the nets that they make. Giving those
nets wires needs the guides for the changed nets made in another way (for example the estimate
with no incremental route during the repairs, and the changed nets found and routed afterwards);
that is open.

Third form: the global-route stage's pattern (commits f77da2a and 26fc55f)
---------------------------------------------------------------------------

The stage now sets up the guides' estimate, reads the extraction over it, and holds no
incremental route open across the repairs, which keep the global route up to date themselves
while the guides' estimate is in use (``runs/groute_margins.rst``). Its SRAM trims balance the
macros to a target, taking trims off as well as putting them on, and its setup repair keeps a
10 ps margin for the route that follows.

The base was rebuilt from synthesis with the flow of f77da2a (global route -40.0 ps estimated,
``runs/groute_margins.rst``), routed with ``make droute NUM_THREADS=8`` (no violation, 58
minutes), and ``make eco NUM_THREADS=8`` then ``make final-slack NUM_THREADS=8`` ran on it from a
worktree of 26fc55f, whose ``flow/groute.tcl`` is the one that built that database. From
``build/rxd/logs/eco.log``:

- Routed and extracted, before the repairs: -48.6 ps at SS with 21 endpoints failing (TNS
  -0.27 ns), hold -9.0 ps at FF, 13 slew misses, 50.2%; the SRAM branch 28.3 ps ahead of the
  flop mean at FF.
- SRAM balance: target 216.3 ps at FF (flop mean 266.3 ps, earliest reachable 192.8 ps), 36
  trims taken off and none put on, lead 51.4 ps and spread 8.3 ps at FF on the extracted wires;
  the root did not move.
- Design rules: 9 slew violations, 2 resized cells and 14 buffers in 10 nets.
- Setup: 61 endpoints short of the 10 ps margin, worst -37.1 ps
  (``u_steer.u_rotator.coarse[241]``), repaired to +9.4 ps in the stage's own view with 48
  resized cells, 2 buffers put in and 2 taken out, and 8 pin swaps.
- Hold: 163 endpoints, worst -16.2 ps against the 5 ps margin, 72 hold buffers.
- 535 nets changed; 8,039 unchanged nets got new guides from the repairs' own incremental routes.
  The route in the kept guides ended with no violation in 1 hour 5 minutes (34.9 GB at most by the
  router's lines).

No EST-0027, GRT or EST-0104 error or warning stopped it. The finish stage and the flow's final
slack, each corner in a session of its own:

========== ============================== ==============================
Corner     func                           shift
========== ============================== ==============================
SS         setup -6.1 ps (2, -10.7 ps)    setup +33.3 ps
           hold +2.1 ps                   hold +2.1 ps
TT         setup +108.9, hold +9.2 ps     setup +297.2, hold +9.2 ps
FF         setup +159.2, hold +4.8 ps     setup +450.2, hold +4.0 ps
========== ============================== ==============================

The final database has 1,092 hold buffers, 50.2% utilization, no slew or capacitance miss by the
flow's report, and the SRAM branch 51.0 ps ahead of the flop mean at FF with its pins 9.3 ps apart
(87.5 ps and 47.0 ps at SS), by the finish stage's clock report. The repairs' +9.4 ps in their own
view came out at -6.1 ps routed: the stage now carries most of its repair, where the form of
1ef0640 carried 11%. The two endpoints left are the rotator's ``coarse[248]`` (-6.1 ps) and
``coarse[116]`` (-4.7 ps) from the select registers (``u_steer.low_select[1]``,
``u_steer.high_select[3]``).

``signoff run signoff/rxd.toml --only slack,clocks,electrical,rtl,equiv,routing -j 6`` on this
final database (``runs/signoff_eco_third_partial.txt``): the slack check gives the same -6.1 ps
on the same two endpoints (10.7 ps in all) and passes every other item, hold and ``shift``
included; the electrical check finds no pin over a slew or capacitance limit; ``equiv`` and
``rtl`` prove every item in functional mode. Their only other failures were pending rows that
nothing failed under (``shift`` setup, slew at three corners, ``rtl`` registers), which are
removed. The clocks check passes every item (no clock pin over 60 ps at TT, every port register
inside its window), and its pending row for the TT clock-pin slew is removed; the routing check
passes (1,164,700 um of wire). ``make measure`` on it passes: utilization 50.2% (window 50 to 54%), SLVT 7.6%, the SRAM
branch at least 55.9 ps ahead of the flop mean at FF on the extracted wires with its pins 10.2 ps
apart, and every port register within -27.9 to +17.8 ps of the flop mean at SS.

A second pass of the stage on its own route, for the two endpoints, was tried from the same
worktree with a trial Makefile stage (not committed) that ran ``flow/eco.tcl`` and
``flow/eco_route.tcl`` in a folder of its own whose ``droute`` checkpoint was the first pass's
result. It balanced the SRAM macros (3 trims put on, lead 51.0 ps, spread 6.9 ps at FF) and then
stopped in its design-rule repair with ``[ERROR RSZ-0074] Failed to build tree from global
routes for pin 'load_slew28020/Y' and net 'net28020' at grid (180405, 257355): found route to 2
pins, expected 3``. The net has four pins near the east edge (x = 180.2 to 181.6 um): its driver
and ``fanout28018/A`` about 0.3 um apart at y = 257.4 um, and two loads at y = 273.6 um. The same
stop came with the first pass's guides and with a new global route of every net made ahead of the
pass, so the guides' age is not the cause; the repair's tree builder does not count the two near
pins as reached. Open: the cause of RSZ-0074 on that net, then the second pass.
