Cluster drivers in the flops' flavour
=====================================

Why
---

The clock-gate enables were the worst class of setup paths left on the base's final database of
the flow of 7104fd1 (-38.7 ps, ``u_qp_lookup.request_fresh`` into the SRQ write gate's copies,
``runs/eco_carryover.rst``) and at the drop's global route of e55d50f (-49.2 ps, into the copies of
the SRQ response slice's output gate). The tree built every gate copy and leaf buffer in the
regular flavour (RVT), one step slower than the tree buffers and the flops (LVT). The kit's
Liberty gives ``ICGx3`` an enable setup at the slow corner, for the smaller clock and data slews of
its table, of 59.6 to 73.9 ps in RVT, 44.5 to 57.3 ps in LVT and 36.1 to 52.6 ps in SLVT
(``asap7sc7p5t_SEQ_*_SS_nldm_220123``, cell ``ICGx3``, pin ``ENA``, ``setup_rising``). The
design review's row C2 notes that gate copies and leaf buffers, being other cells than the tree
buffers, do not keep one delay ratio from SS to FF; in one flavour with the tree they at least
share its threshold.

Probe on the routed base
------------------------

``make probe-clock-flavour`` (``flow/probe_clock_flavour.tcl``) on the base's routed database of
e55d50f and its extraction swaps each of the 1,772 clock gates and leaf buffers of the regular
flavour for the same size in LVT (one footprint, so the extracted wires stand) and reads the
timing before and after (``build/rxd/logs/probe_clock_flavour.log``):

=========================================== ============ ============
Figure                                      RVT drivers  LVT drivers
=========================================== ============ ============
worst setup, SS                             -72.4 ps     -70.9 ps
worst hold, FF                              -15.1 ps     -12.4 ps
worst of the 30 enables among the worst 200 -33.8 ps     -1.9 ps
flop arrivals p1-p99, SS                    62.0 ps      58.6 ps
flop arrivals p1-p99, FF                    30.3 ps      29.5 ps
=========================================== ============ ============

The enables gain about 32 ps: the gate's setup falls, and its output comes earlier while its
clock pin stays. The worst path (``u_steer.u_rotator.coarse[7]``, ``runs/wire_correlation.rst``)
does not pass a gate's enable and moves by 1.5 ps. The flops come 14 ps earlier on average at SS;
in a tree built with these cells the balance passes would place them again.

Change
------

``flow/settings.tcl`` gives the tree LVT gate copies and leaf buffers (``clock_gate_sizes``,
``clock_leaf_sizes``, ``clock_leaf_buffer``). The RTL's clock-gate cell stays ``ICGx2`` in RVT;
the tree swaps each gate to the first size of its ladder when it clones it. The base was rebuilt
from synthesis with it (``make groute BUILD_DIR=build/rxd_l``, 8 threads), beside the base of
e55d50f in its own build folder.

Rebuilt base through global route
---------------------------------

From ``build/rxd_l/reports/*_spread.txt``, ``*_summary.txt`` and ``groute_clock.txt``, against
the same stages of e55d50f (``build/rxd/reports``):

=============================================== ================== ==================
Figure                                          e55d50f (RVT)      LVT drivers
=============================================== ================== ==================
flops p1-p99 after the tree, SS / FF            33.0 / 21.2 ps     33.5 / 18.3 ps
setup after the clock-tree stage, SS            -12.0 ps           -23.2 ps
hold buffers after the clock-tree stage         832                806
global route: setup SS / hold FF                +11.8 / +5.0 ps    +9.2 / +4.0 ps
global route: hold buffers                      1,397              879
global route: utilization, slew misses          49.8%, 31          49.7%, 9
global route: flops p1-p99, SS / FF             41.0 / 24.8 ps     43.9 / 28.6 ps
global route: flop mean, SS                     540.1 ps           520.7 ps
global route: SRAM lead FF, spread FF / SS      57.0, 9.9 / 42.7   56.5, 7.9 / 33.4
=============================================== ================== ==================

The hold buffers fall by 37% and the SRAM pins' spread at SS by 9 ps. The flops' spread on the
guides is 3 to 4 ps wider than before, although the tree stage had it narrower at FF, so the
balance passes, which run on placement estimates, do not hold it on the guides; the routed
spread, which decides the paths (``runs/wire_correlation.rst``), is read once this database is
routed.

Routed
------

``make droute BUILD_DIR=build/rxd_l`` (8 threads, jemalloc) ended with no violation: 1 hour 57
minutes of routing, 2 hours 8 minutes in all, 35.8 GB at most (``/usr/bin/time``). ``make
correlate BUILD_DIR=build/rxd_l`` on it: worst setup at SS +9.2 ps estimated, -71.7 ps extracted
(-72.4 ps on the route of e55d50f), at ``stage_write_data[411]`` from ``beat_data[6]``; its
launch clock came 17.2 ps and its capture clock 6.7 ps earlier than estimated, and its data path
lost the other 78 ps. The staging write data from ``beat_data[6]`` lead the list; the enables of the SRQ write
gate's copies still miss, by 33.3 ps at worst (35th endpoint), about as on the route of e55d50f
(-33.8 ps): their capture clock came 38 to 42 ps earlier extracted than estimated
(``build/rxd_l/reports/correlate_endpoints.txt``); that suggests, without a probe to show it, that the flavour's gain went to the global
route's repairs on a clock that the route then moved. This database has not
been through the ECO stage.
