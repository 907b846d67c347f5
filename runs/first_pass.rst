First pass of the base revision
===============================

The first pass took the RTL at its freeze (commit 1846479) through the flow in the trial outline
of 180 x 288 um, with the clock tree stages of commit 7e9cb00. It reached the clock tree and stopped
in global routing, which had not removed its overflow after 40 minutes. Sign-off's logic checks,
the project's own measurements and both netlist simulations were run on the clock-tree
database. The flow then ran again in the derived outline, where it routed without overflow and
went on through detailed routing, fill, extraction and GDS, and the full sign-off run was made on
that result (sections Derived outline to Sign-off below)::

   make groute NUM_THREADS=12                                  # commit ed1d4e9
   make droute NUM_THREADS=14                                  # commit cafd48c
   make finish gds NUM_THREADS=14                              # commit 86546fc
   signoff run signoff/rxd.toml -j 10 --record
   NUM_THREADS=2 scripts/own_checks.sh
   DB=build/rxd/final.odb openroad -exit scripts/derive_outline.tcl

The first attempt in the trial outline ran:

::

   make groute NUM_THREADS=8                                   # stopped in global_route
   signoff run signoff/rxd.toml -D stage=cts --only structure,crossings,equiv,rtl
   make measure DB=build/rxd/cts.odb
   make scan-sim reset-sim NETLIST=build/rxd/cts.v

Placement
---------

The RTL changes of ``runs/rtl_timing.rst``, the reset of the W stage's last flag and the
functional case analysis on ``scan_en`` (which the flow lifts again) gave these figures after
detailed placement, with ideal clocks::

   setup worst slack, slow     -25.4 ps
   setup TNS, slow           -3261.6 ps
   hold worst slack, fast      -13.4 ps

The worst paths are still the completion ports' ready inputs to their output registers, for
example ``cq0_ready`` to ``cq0_index[4]``.

Clock tree
----------

The tree stages of ``runs/clock_tree.rst`` ran with the balance target taken once, before the
gates were delayed. That took 261 buffers at the gates and 585 at the leaves, against 2,561 when
each step took its own target. Right after the tree the flow read these arrivals, derated, with
clock wires estimated on M5::

   slow flops  21286  mean  657.0  min  565.9  max  752.6 ps
   slow srams     20  lead  117.4  spread  30.9 ps
   fast flops  21286  mean  351.1  min  309.9  max  421.2 ps
   fast srams     20  lead   69.4  spread   9.9 ps

Setup and hold were then repaired at both corners, and the stage ended far from closure::

   [INFO RSZ-0046] Found 12397 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15078 hold buffers.

=============================== ============= ============= =============
Figure                          Placement     Clock tree    Change
=============================== ============= ============= =============
setup worst slack, slow (ps)    -25.4         -117.9        -92.5
setup TNS, slow (ns)            -3.3          -30.5
hold worst slack, fast (ps)     -13.4         -41.1
hold TNS, fast (ns)             -11.8         -12.3
instances                       98,290        120,349       +22,059
cell area (um²)                 14,744        16,940        +14.9%
utilization                     50.8%         58.4%
max slew violations             n/a           269
=============================== ============= ============= =============

Of the hold misses left, 3,829 are data inputs, 3,263 scan inputs and 192 scan enables. The scan
reorder puts flops in steps of 15 ps of arrival, so within a step a flop can still shift into one
clocked up to 15 ps later, and a scan input needs its data only about 2 ps after the clock to
miss. The setup misses grew because hold repair was allowed to cost setup.

The project's clock script, which removes the derates, read the database after repair:

=================================== ============ ============ ==========================
Figure                              Slow         Fast         Target
=================================== ============ ============ ==========================
insertion delay, mean (ps)          617.0        374.4
insertion delay, range (ps)         532 to 707   330 to 449
port registers from the mean (ps)   -68 to +90   -36 to +75   judged by sign-off
SRAM                                                               lead on the flop mean (ps)     96 or more   60 or more   45 or more at fast
SRAM                                                               spread (ps)                    47.4         28.6         15 at fast
=================================== ============ ============ ==========================

The SRAM clock pins' arrivals and their leads on the flop mean (617.0 ps slow, 374.4 ps fast),
from ``build/rxd/reports/cts_clock_slow.txt`` and ``cts_clock_fast.txt``:

================================================================== ========== ========== ========== ==========
SRAM                                                               slow (ps)  slow lead  fast (ps)  fast lead
================================================================== ========== ========== ========== ==========
``u_qp_lookup.g_context_bank[0].u_sram.u_macro``                   496.6      120.4      294.5      79.9
``u_qp_lookup.g_context_bank[1].u_sram.u_macro``                   489.6      127.3      287.8      86.6
``u_qp_lookup.g_context_bank[2].u_sram.u_macro``                   507.7      109.3      295.6      78.8
``u_qp_lookup.g_context_bank[3].u_sram.u_macro``                   495.8      121.2      290.0      84.4
``u_srq_prefetch.g_descriptor_bank[0].g_half[0].u_sram.u_macro``   496.4      120.6      294.7      79.7
``u_srq_prefetch.g_descriptor_bank[0].g_half[1].u_sram.u_macro``   495.6      121.4      293.6      80.8
``u_srq_prefetch.g_descriptor_bank[1].g_half[0].u_sram.u_macro``   499.4      117.5      290.6      83.8
``u_srq_prefetch.g_descriptor_bank[1].g_half[1].u_sram.u_macro``   487.6      129.4      285.5      88.9
``u_srq_prefetch.g_descriptor_bank[2].g_half[0].u_sram.u_macro``   503.8      113.2      292.9      81.5
``u_srq_prefetch.g_descriptor_bank[2].g_half[1].u_sram.u_macro``   507.8      109.2      294.4      80.0
``u_srq_prefetch.g_descriptor_bank[3].g_half[0].u_sram.u_macro``   508.9      108.0      296.7      77.7
``u_srq_prefetch.g_descriptor_bank[3].g_half[1].u_sram.u_macro``   493.3      123.6      288.7      85.7
``u_steer.g_stage_bank[0].g_half[0].u_sram.u_macro``               473.5      143.5      286.2      88.2
``u_steer.g_stage_bank[0].g_half[1].u_sram.u_macro``               511.8      105.2      308.2      66.2
``u_steer.g_stage_bank[1].g_half[0].u_sram.u_macro``               497.0      120.0      297.6      76.8
``u_steer.g_stage_bank[1].g_half[1].u_sram.u_macro``               520.8      96.1       314.1      60.3
``u_steer.g_stage_bank[2].g_half[0].u_sram.u_macro``               491.6      125.4      293.2      81.2
``u_steer.g_stage_bank[2].g_half[1].u_sram.u_macro``               489.2      127.7      290.9      83.5
``u_steer.g_stage_bank[3].g_half[0].u_sram.u_macro``               492.3      124.7      295.8      78.6
``u_steer.g_stage_bank[3].g_half[1].u_sram.u_macro``               489.4      127.6      292.9      81.6
================================================================== ========== ========== ========== ==========

The SRAM spread had been 9.9 ps when the branch was built. Repair's legalization moves the leaf
and trim buffers that sit beside the macro pins, where the rows are full, and that undoes the trim.
The latest port register is ``u_parser.hold_data[60]``: its gate was delayed by the 10th
percentile of its branch, which pushed the branch's late flops past the others.

Global route
------------

The flow's global route ran with 100 congestion rounds and printed nothing in 40 minutes, so it was
stopped. A probe on the same database with 20 rounds and ``-allow_congestion`` was still removing
overflow after its rounds, and had written no congestion report when this record was written. The
flow now stops after 30 rounds and keeps its database and congestion report.

The cell density of the clock-tree database in 10 um columns shows where the overflow is likely to
be. The west band, 10 um wide, is filled to 83% on average and its bins reach the full row area.
The east band, about 40 um wide, is filled to 62 to 71%, and the column at the staging high pins
to 82%:

============= ========= ========= ========= ========= ========= ========= =========
Column (um)   0-10      10-20     60-70     70-80     130-140   140-150   170-180
============= ========= ========= ========= ========= ========= ========= =========
density       83%       49%       70%       60%       82%       71%       62%
============= ========= ========= ========= ========= ========= ========= =========

The derived outline therefore widens the west band to 15 um, and the east band keeps about 37 um.

Logic checks
------------

Sign-off's ``equiv`` and ``rtl`` checks passed on the clock-tree netlist (4 of 68,486 compare points
rest on random cycles). ``structure`` found 12 constant outputs (the status field's bits 7 to 2 on
both completion ports) and 67 unread inputs (``rx_tkeep``, ``ev_ready``, ``reg_addr[1:0]``), which
the design intends, and ``crossings`` found the register handshake and the two resets unlisted.
All are now entries in ``signoff/rxd.toml``.

Netlist simulations
-------------------

The scan shift simulation passed all 16 chains of the clock-tree netlist after the reorder (21,340
scan flops, 32 left out as before). The four-state reset simulation passed: every control output
is known from four cycles after release, ``hw_wlast`` from cycle 2.

Derived outline
---------------

The flow then ran again in the derived outline of 183.60 x 293.76 um with the 15 um west band
(commit e606ae9), where the clock tree's cells are fixed in place once the SRAM branch is trimmed
and each gate is delayed by its branch's median arrival.

=============================== ============= ============= ============= =============
Figure                          Placement     Clock tree    Trial outline Change
                                                            clock tree
=============================== ============= ============= ============= =============
setup worst slack, slow (ps)    -20.7         -89.4         -117.9        +28.5
setup TNS, slow (ns)            -2.6          -26.1         -30.5
hold worst slack, fast (ps)     -12.9         -41.0         -41.1
hold buffers                    n/a           12,900        15,078        -2,178
instances                       98,247        117,832       120,349
utilization                     47.2%         53.6%         58.4%
=============================== ============= ============= ============= =============

The clock script read the clock-tree database at both corners:

=================================== ============ ============ ==========================
Figure                              Slow         Fast         Target
=================================== ============ ============ ==========================
insertion delay, mean (ps)          589.2        362.0
insertion delay, range (ps)         524 to 656   319 to 403
port registers from the mean (ps)   -42 to +63   -20 to +41   judged by sign-off
SRAM lead on the flop mean (ps)     85 or more   66 or more   45 or more at fast
SRAM spread (ps)                    36.0         8.5          15 at fast
=================================== ============ ============ ==========================

With the tree's cells fixed, the SRAM spread at the fast corner stayed at 8.5 ps through repair,
against 7.9 ps as built. Utilization (53.6%, window 50 to 54%) and the SLVT share (6.7%) pass on
this database. The hold repair still stops with RSZ-0064 and leaves -41.0 ps, most of it on scan
inputs, so hold remains the first item of closure. Global routing of this database started as
this record was written.

The hold figures depend on how the clock wires are estimated. Read again with the platform's own
clock wire estimate (51 ohm/um) in place of M5, the same database has -123.8 ps of hold. A second
``repair_timing -hold`` on it, with up to 40% buffers, found 11,576 endpoints, inserted 16,280
more buffers and ended at -102.0 ps, again with RSZ-0064. The worst endpoints are scan inputs
(``u_steer.carry[429]`` and the like). Global-route parasitics will show which estimate is
nearer, and the repair should wait for them before it spends more buffers.

Derived outline: global route
-----------------------------

The global route of the derived outline at commit e606ae9 gave up after its rounds. A probe on its
clock-tree database, without pin access, with 8 rounds and ``-allow_congestion``, ended in
10.5 minutes with 262 overflowing edges: 224 on M6, 21 on M4, 14 on M2, 2 on M7 and 1 on M5. Every
one lay between x = 10 and 30 um and y = 60 and 180 um, that is over the west band and the west
edge of the low staging SRAMs (x from 20.2 um), whose pins face west and whose nets cross the
macros to the steerer. Overall, M6 was 27% used and M7 20%, against 53% on M3.

Global routing kept a flat quarter of every layer back for the detailed router. The upper layers
carry no pin access, so commit ed1d4e9 keeps back 0.25 on M2 to M4, 0.15 on M5 and 0.10 on M6 and
M7 (then ``flow/route_settings.tcl``, now in ``flow/settings.tcl``). The same probe then ended with no overflow in 2.2 minutes, with
M3 at 49.7% and 30.3% of all resources used.

The flow's ``groute`` stage at that commit (``NUM_THREADS=12``) routed with no overflow, then
repaired design rules (258 buffers on 144 nets), setup and hold with global-route parasitics:

=============================== ============= ============= =============
Figure                          Clock tree    Global route  Change
=============================== ============= ============= =============
setup worst slack, slow (ps)    -89.4         -89.2         +0.2
setup TNS, slow (ns)            -26.1         -33.2
hold worst slack, fast (ps)     -41.0         +1.0          +42.0
hold buffers added              12,900        4,840
instances                       117,832       123,043       +5,211
utilization                     53.6%         55.0%
max slew violations             201           98
=============================== ============= ============= =============

With global-route parasitics the database read -145.6 ps of setup and -71.5 ps of hold (3,516
endpoints). Setup repair took it to -58.4 ps, and hold repair, which may cost setup, closed hold
to the 5 ps margin and left setup at -89.2 ps. So the clock wires on M5 had been the nearer
estimate, and the hold repair at the clock tree was not wasted.

The worst setup path runs from ``cq0_ready`` (470 ps budget) to ``cq0_data[208]``. Four hold
buffers stand in series on the input net, 119 ps at the slow corner, and the capturing register is
clocked 56 ps ahead of the register that the budget counts from. The buffers serve the fast path
to ``completion_events[0]``, which is clocked 44 ps after the flop mean at the fast corner and now
has 27.5 ps of hold slack. The flops' arrivals span 310 to 390 ps at the fast corner and 574 to
719 ps at the slow one (``build/rxd/reports/groute_clock.txt``), and that spread costs the port
paths at both ends: late registers take hold buffers on shared input nets, early ones lose setup.
The 98 slew misses left are mostly scan nets from a flop's QN to the next SI, which the arrival
order of the chains stretches across the die.

At global route the SRAM pins were at least 50.8 ps ahead of the flop mean at the fast corner and
19.1 ps apart, on the flow's report with derates; the routed database decides.

Derived outline: detailed route, fill and GDS
---------------------------------------------

The ``droute`` stage (``NUM_THREADS=14``) took 1 hour 43 minutes and nine rounds of the detailed
router, from 40,903 violations after the first round to none after the ninth, with 1,164,981 um of
wire. Its peak memory was 44.5 GB of the machine's 47, so later runs take fewer threads. There are
no antenna rules in the kit. The ``finish`` stage placed 493,750 fill cells, wrote the netlist and
DEF, and extracted the SPEF; ``gds`` streamed the DEF with the platform's layer map, the cells as
instances and the SRAMs as empty cells. Two faults stopped them on the way and were mended at
commit 86546fc: the filler placer needs fill of every Vt flavour in the rows, and KLayout names
the format from the file's extension.

The flow's report of the final database, with the extracted SPEF at both corners, read setup at
-111.1 ps (TNS -48.6 ns), hold at -29.8 ps (TNS -2.0 ns) and 1,063 pins over the 320 ps slew
limit at the slow corner, against -89.2 ps, +1.0 ps and 98 at global route. The slew misses are the
scan nets of global route, now with their extracted length, and more gate inputs on long nets.

The project's clock script read the final database (``build/rxd/reports/final_clock_*.txt``):

=================================== ============ ============ ==========================
Figure                              Slow         Fast         Target
=================================== ============ ============ ==========================
insertion delay, mean (ps)          573.6        354.7
insertion delay, range (ps)         516 to 645   319 to 402
port registers from the mean (ps)   -54 to +50   -31 to +34   judged by sign-off
SRAM lead on the flop mean (ps)     63.9 or more 38.6 or more 45 or more at fast: missed
SRAM spread (ps)                    46.1         32.9         15 at fast: missed
=================================== ============ ============ ==========================

At the fast corner, 18 SRAM pins lie between 283 and 304 ps; the two low staging macros of banks
2 and 3, whose pins face the crowded west band, lie at 316.2 and 313.3 ps. The branch was trimmed
on wire estimates before routing, and routing moved those two by about 15 ps.

Sign-off
--------

``signoff run signoff/rxd.toml -j 10 --record`` on the final database at commit 86546fc is in
``runs/signoff_first_pass.txt`` (the command's summary) and ``runs/signoff.csv``. Its misses are
rows in ``signoff/pending``; run again with that file in place (``--only slack,clocks,electrical``),
the three checks read OPEN. The full run took 48 minutes. Of 34 checks, 25 passed, six had nothing to
judge, and three failed:

* ``slack``: setup -71.9 ps in ``func`` at SS (877 endpoints, -17.6 ns in all), worst from
  ``u_qp_lookup.bank_context[87]`` to the enable of the response slice's clock gate; hold -29.8 ps
  at FF (490 endpoints), -19.8 ps at TT (89) and -28.5 ps at SS (15), the same in ``shift``, mostly
  scan inputs. ``shift`` meets setup at 10 ns.
* ``clocks``: 64 of 2,525 port registers lie more than 47.2 ps (5% of the period) from the mean
  arrival at SS, worst 54.2 ps early at ``u_ingress.u_slice.hold_data[0]``; 89 clock pins have more
  than 60 ps of slew at TT, worst 129.6 ps, behind one leaf of the bank-2 slot clock.
* ``electrical``: 1,060 pins over the 320 ps slew limit at SS, 40 at TT and 27 at FF.

Among those that passed: ``routing`` (no open, short or rule violation, 1,164,981 um of wire and
1,250,567 vias), ``drc`` (the kit's deck, 258 rules, no marker), ``lvs`` (every pin and port on its
net; the kit has no device deck), ``ir`` (1.06% on VDD and 1.15% on VSS, limit 3%), ``power``
(161.6 mW on the workload at TT, 120.1 mW of it in the SRAMs), ``equiv``, ``rtl`` and ``gatesim`` on
the final netlist, ``crossings``, ``sdc``, ``constrained`` and ``exceptions``. The project's own
checks (``scripts/own_checks.sh``) passed the SLVT share (6.6%), the scan shift simulation of all
16 chains (21,340 scan flops; the 32 flops left out are the 28 asynchronously reset handshake flops
and the 4 reset synchronizer flops) and the four-state reset simulation of ``build/rxd/final.v``,
and their self-tests, and
missed the base utilization (55.0%, window 50 to 54%) and the SRAM lead and spread above; both are
rows in ``signoff/pending``.

Open
----

* The flop tree's leaves spread 129 ps at SS and 83 ps at FF. That costs hold buffers (about
  17,700 in all), the port-register skew, and setup on port paths where hold repair padded
  shared input nets such as ``cq0_ready``.
* Hold misses after extraction, mostly scan inputs between flops up to 15 ps apart in the chains'
  arrival order.
* Slew on long scan nets, which no repair after detailed routing has buffered yet.
* The SRAM branch, trimmed on wire estimates, moved in routing: it is to be trimmed again on the
  routed database as a scripted step.
* The floorplan moved to the outline derived from the routed base, 184.95 x 295.92 um, after this
  pass; the flow has not run in it yet.
