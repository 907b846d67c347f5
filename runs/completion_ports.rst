Completion ports, invalid P_Key and scan_en: layout from synthesis
==================================================================

Three faults changed the RTL and the constraints of a block that had been laid out, so both
revisions were laid out again from synthesis with the flow of commit 43291bb (the global route of
f984779, the ECO stage with its second pass of 58a8503). The RTL changes are e6482b4 (completion
ports) and eced407 (P_Key), and the shift-mode constraints are 43291bb.

- Each completion port was a full register slice whose ``in_ready`` stays high while its hold
  register is empty. The writer chose the port by that ``in_ready``, so a port that presented a
  stalled completion took the next one into its hold register, unseen at the pins, while younger
  completions left on the other port. The slices are now port registers that take a completion
  only while their valid is low, so two hold registers of 278 bits are gone.
- The P_Key compare matched a key portion of 0 (0x0000 against 0x8000), which the InfiniBand
  Architecture Specification, Volume 1 (C10-116) makes the invalid P_Key.
- ``scan_en`` was held at 1 in the shift mode and at 0 in the functional mode, so no mode timed it.
  The shift mode now leaves it free and times it against its 2.5 ns budget.

Bench
-----

The new runs and the order check fail on the earlier RTL (8 of 12 base runs, 10 of 12 drop runs)
and pass on the new one. ``signoff run --only design,bench,coverage,mutants`` on 81599d2:

========================= ================== ==================
Figure                    Base               Drop
========================= ================== ==================
Rate, beats per cycle     1.0                1.0
Datagrams per cycle       0.5                0.5
Header to write, cycles   15                 15
Lines, branches           100%, 99.43%       100%, 99.48%
Mutants (all, control)    27 of 30, 18 of 20 27 of 30, 18 of 20
========================= ================== ==================

The block holds two completions fewer while both ports stall, so the bench's SRQ handoff sweeps
now place 22 to 26 datagrams ahead of the starved one (24 to 28 before), and the drop's
``event_stall`` run counts the events from before the held port's release.

Layout
------

Synthesis gives 88,482 cells for the base (90,281 before) and 92,076 for the drop. On the base's
placed database the shift mode times ``scan_en`` to every ICG test enable and every scan flop
(6.8 ns of setup and 183 ps of hold at SS and FF with ideal clocks), and the CI constraint check
finds no unclocked endpoint in either mode without setting any aside.

============== ============= ============= ============= =============
Stage          Base, old RTL Base          Drop, old RTL Drop
               (f984779)     (43291bb)     (f984779)     (43291bb)
============== ============= ============= ============= =============
Clock tree     n/a           +7.6 ps       n/a           +2.9 ps
Global route   -9.5 ps       -19.6 ps      -69.4 ps      -48.8 ps
  failing      6             9             n/a           5
  hold buffers 930           891           n/a           1,027
  utilization  50.2%         48.7%         52.3%         50.8%
Routed         -37.9 ps      -28.7 ps      not routed    waiting
  failing      33            14
  hold         -10.6 ps      -9.8 ps
ECO pass 1     not finished  -17.5 ps
  failing                    3
  hold                       -3.0 ps
Final          not finished  -3.2 ps
  failing                    1
  hold                       -1.0 ps
============== ============= ============= ============= =============

Routed and ECO rows are the extracted figures at SS (setup) and FF (hold). The old RTL's base ran
in the same flow, and its ECO stage had not finished.

The base routed clean in 60.6 minutes (34.7 GB at most). Its ECO stage's first pass then stopped at
once in the design-rule repair with RSZ-0074 on net ``_058791_`` ("found route to 5 pins, expected
6"), with no EST-0026 before it, so the net's guides miss a pin from the global route itself. The
guard that the second pass already had (the net and its driver set dont-touch and the repair run
again) now serves both passes (``flow/eco_repairs.tcl``, 4826524), and the first pass went on:

- SRAM balance: 43 trims taken off, lead 51.8 ps and spread 9.3 ps at FF (28.7 ps lead before).
- Setup repair: -28.7 to -9.2 ps in its own view (80 cells resized, 1 buffer), short of its 10 ps
  margin on the SRQ response slice's output clock-gate enable; hold repair 42 buffers.
- Route: clean, 34.5 GB at most. Extracted: -17.5 ps on 3 endpoints (TNS -20.3 ps), hold -3.0 ps,
  no slew or capacitance miss.

The worst path runs from ``u_steer.low_select[1]`` through its buffer tree (seven buffers, 429 ps
from the flop's output) to ``u_steer.u_rotator.coarse[82]``, as on the earlier RTL. The second pass
added 3 SRAM trims (lead 51.2 ps, spread 7.9 ps), took setup from -17.5 to -12.7 ps in its own
view, again short on the same clock-gate enable, added 26 hold buffers, and changed 121 nets. Its
route ended clean after about 70 minutes.

The finish stage and ``make final-slack`` (each corner in a session of its own) give, with the
failing endpoints in brackets:

====== ====== ============== ==============
Mode   Corner Setup          Hold
====== ====== ============== ==============
func   SS     -3.2 ps (1)    +1.9 ps
func   TT     +139.3 ps      -0.0 ps (1)
func   FF     +185.7 ps      -1.0 ps (1)
shift  SS     +45.4 ps       +1.9 ps
shift  TT     +323.2 ps      -0.0 ps (1)
shift  FF     +469.4 ps      -1.0 ps (1)
====== ====== ============== ==============

The setup miss is ``u_steer.low_select[1]`` to ``u_steer.u_rotator.coarse[82]``, the hold miss
``rx_tdata[32]`` to ``u_ingress.u_slice.hold_data[97]`` (an input with a minimum delay of 0 ps
against the mean register arrival). The shift mode now includes ``scan_en`` and the capture paths.
No slew or capacitance miss is left, utilization is 48.8%, there are 1,096 hold buffers, and the
finish stage's clock report puts the SRAM pins 49.3 ps ahead of the flop mean at FF and 10.5 ps
apart (estimates, with typical-only SRAM views).

Own checks on it: ``make measure-clock`` passes (SRAM pins at least 54.6 ps ahead and 11.2 ps
apart at FF on the extracted wires), ``make measure-vt-share`` passes (8.5% SLVT), and
``make measure-utilization`` fails at 48.8%. ``make check-macros-selftest`` fails on the moved copy
of this database, as it must.

Sign-off's timing checks on it (``runs/signoff_completion_ports_timing.txt``) give the flow's
figures: setup/func/SS -3.2 ps on the same endpoint, and hold at TT (-0.04 ps) and FF (-1.0 ps) in
both modes on the same input, the only items of 48 that fail. The shift mode, with ``scan_en``
timed, passes setup at every corner. The clocks (port registers and clock-pin slew), electrical,
sdc, constrained and exceptions checks pass. The logic, layout and bench checks were not run on
it.

The base now fills 48.7% of the free core at global route, under the window of 50 to 54% that the
plan derives for the outline, because the RTL lost about 1,800 cells. The outline stays, since the
drop shares it and its pins.

Flavour swaps on the base
-------------------------

Both misses were a few ps, on paths with cells of a slower or faster flavour at hand, so the ECO
stage got a last step (``flow/eco_swap.tcl``, ``make swap``, f5ddad3) that swaps cells between
the platform's L, R and SL flavours, whose cell LEFs differ only in their implant layers. The route
stays as the second pass left it. Its report (``reports/swap.txt``) on the base's second-pass
database::

   before: setup -3.2 ps at slow, hold -1.1 ps at fast, 1 setup and 1 hold endpoints under 0
   setup: _095580_ AND2x2_ASAP7_75t_R to L, u_steer.u_rotator.coarse[82]$_DFF_P_/D -3.2 ps +18.0, hold through it 117.4 ps
   hold: input22511 BUFx2_ASAP7_75t_L to R, u_ingress.u_slice.hold_data[97]$_DFFE_PP_/D -1.1 ps +3.9, setup through it 298.5 ps
   hold: input22478 BUFx2_ASAP7_75t_L to R, u_ingress.u_slice.hold_data[67]$_DFFE_PP_/D 0.2 ps +4.4, setup through it 290.5 ps
   after: setup 3.9 ps at slow, hold 2.8 ps at fast, 0 setup and 0 hold endpoints under 0

The stage's two-corner session gave the figures of ``make final-slack`` before the swaps (-3.2 ps
at SS, -1.05 ps at FF).

The first form of the stage saved the database on which it had run the extraction. Sign-off's
whole run on that GDS (``signoff run signoff/rxd.toml -j 7``, stopped in its routing check) failed
drc and lvs::

   fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 49.797 um, ...
   fail rule/M2.S.6: 491 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   fail rule/M3.S.6: 2573 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
   fail rule/V1.M2.EN.2: 28644 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/V1.S.3: 17 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...

The markers lay on stacked VIA12 and VIA23 over cell pins with no M2 beyond the vias' own pads
(28 by 18 nm, under the layer's minimum area of 0.000666 um2), where the router puts a patch. The
DEF of the second pass's database holds 171,762 patch rectangles, that of the first form's final
database 27: the extraction takes them off the database, as the finish stage's comment already
said of its own extraction. The stage now chooses the swaps in one session and writes them to
``swap_list.txt``; a second session (``flow/eco_swap_apply.tcl``) makes them on the second pass's
database as the router left it. The final DEF then holds the 171,762 rectangles again, and the GDS
stream gives no joined-path warning (26 before). After the finish stage, ``make final-slack``:

====== ====== ============== ==============
Mode   Corner Setup          Hold
====== ====== ============== ==============
func   SS     +3.9 ps        +4.1 ps
func   TT     +139.3 ps      +7.3 ps
func   FF     +185.7 ps      +2.9 ps
shift  SS     +45.4 ps       +4.1 ps
shift  TT     +323.2 ps      +7.3 ps
shift  FF     +469.4 ps      +2.9 ps
====== ====== ============== ==============

Utilization (48.8%), hold buffers (1,096) and the slew and capacitance figures are those of the
database before the swaps.

Own checks on the base's final database
---------------------------------------

``scripts/own_checks.sh rxd`` on the final database of 3185335 (flavour swaps as made on the
router's database): utilization 48.8% (open, listed), SLVT 8.5%, clock tree (SRAM pins at least
54.6 ps ahead of the flop mean at FF and 11.2 ps apart), scan shift (16 chains) and reset unknowns
passed. The self-tests failed: ``scan-sim-selftest`` reported ``scan_enable_low passed``. Its bad
input, ``tests/cases/scan_enable_low.sed``, ties low the scan enable of the instance
``\beat_data[0]$_DFF_P_``, which the current RTL makes ``\beat_data[0]$_DFFE_PP_``, so the sed
changed nothing and the scan simulation passed on a good netlist. The case now matches the flop
whatever its type, and both netlist self-tests fail first where their sed leaves the netlist as it
was (seen to fail so on the old case: ``tests/cases/scan_enable_low.sed changed nothing in the
netlist``).

The drop through the ECO stage
------------------------------

The drop's detailed route ended clean in 59.1 minutes (35.5 GB at most at 8 threads). Extracted:
-42.3 ps on 7 endpoints (TNS -152.4 ps), hold -13.5 ps, 14 slew misses.

- ECO pass 1: 9 SRAM trims taken off (lead 50.1 ps, spread 9.7 ps at FF); design-rule repair
  (7 buffers, 2 cells resized), setup repair on 8 endpoints (6 cells resized, 2 buffers), 6 hold
  buffers; 397 nets changed. Route clean in 58.3 minutes (35.2 GB at most). Extracted: -13.4 ps on
  1 endpoint, hold -6.9 ps, no slew or capacitance miss.
- ECO pass 2: 3 trims taken off (lead 50.3 ps, spread 8.9 ps), setup repair on 5 endpoints
  (5 cells resized), 8 hold buffers; 37 nets changed. Its route was killed by the kernel for memory
  at 08:11 (``Out of memory: Killed process ... anon-rss:34882660kB``) while the base's sign-off
  ran beside it, and was run again alone on the saved repair: clean in 73.7 minutes (35.2 GB at
  most).
- Flavour swaps (``reports/swap.txt``)::

     before: setup -0.9 ps at slow, hold -8.6 ps at fast, 1 setup and 2 hold endpoints under 0
     setup: _110220_ AO221x2_ASAP7_75t_L to SL, stage_write_data[434]$_DFF_P_/D -0.9 ps +16.9, hold through it 65.0 ps
     hold: input23337 BUFx2_ASAP7_75t_L to R, u_ingress.u_slice.hold_data[570]$_DFFE_PP_/D -8.6 ps +4.0, setup through it 300.0 ps
     hold: input23336 BUFx2_ASAP7_75t_L to R, u_ingress.u_slice.hold_data[569]$_DFFE_PP_/D -5.5 ps +3.6, setup through it 305.0 ps
     hold: u_ingress.u_slice.hold_data[570]$_DFFE_PP_/D at -4.6 ps has no cell left to swap
     after: setup 3.9 ps at slow, hold -4.6 ps at fast, 0 setup and 2 hold endpoints under 0

``make final-slack`` on the drop's final database:

====== ====== ============== ==============
Mode   Corner Setup          Hold
====== ====== ============== ==============
func   SS     +3.9 ps        +3.1 ps
func   TT     +135.0 ps      -0.3 ps (1)
func   FF     +186.2 ps      -4.4 ps (2)
shift  SS     +27.0 ps       +3.1 ps
shift  TT     +302.5 ps      -0.3 ps (1)
shift  FF     +454.6 ps      -4.4 ps (2)
====== ====== ============== ==============

The two hold misses are ``rx_tdata[505]`` to ``u_ingress.u_slice.hold_data[570]`` (-4.4 ps) and
``rx_tdata[504]`` to ``hold_data[569]`` (-1.8 ps): an input buffer (now RVT) and an AO21x1 (RVT)
ahead of a flop whose clock arrives 52 ps after the mean register arrival at FF, against which the
inputs' minimum delay of 0 ps is set. A probe on this database (one FF session, the cell replaced
and the path timed again) gave -5.4 ps with the capture flop in RVT and -4.5 ps in SLVT (-4.4 ps
in LVT), and -8.4 and -9.6 ps with the AO21x1 in LVT and SLVT. No flavour mends them; a hold
buffer needs a new route. Utilization 50.9%, 1,204 hold buffers, SLVT 8.5%, no slew or
capacitance miss.

Clock-pin slew and the drop's last hold misses
----------------------------------------------

Sign-off's clocks check holds every register clock pin to 60 ps at TT, a corner at which the flow
built and repaired nothing. On the drop's final database of 3185335, 45 pins reached 63.9 ps, all
behind three ICGx2 gates of ``u_cq_writer`` with 15 flops each. The flow's extraction and timer
give sign-off's figure on every pin: a probe at TT on the 21,827 register clock pins (flow's
``final.spef`` against sign-off's ``TT.spef``) found no pin that differs by 0.1 ps. An ICGx2 in
SLVT in place of LVT drives the same net with a faster edge (63.9 to 57.3 ps).

The two hold misses had no data cell left to slow, and their capture flops sit on a leaf 52 ps
after the mean register arrival at FF. A faster leaf buffer brings that capture edge earlier at
the 16 flops it drives; a probe on the second pass's database gave +3.8 ps for
``clock_leaf_198`` in SLVT, with the setup into its flops at 137.8 ps and the hold out of them at
13.0 ps.

The swap stage (commit e17de25) therefore has a first session, ``flow/eco_swap_clock.tcl``, that
loads TT alone, extracts the second pass's route and swaps the driver of each clock net with a
pin over 60 ps one flavour faster. The timing session reads that SPEF and makes those swaps first.
Where a hold endpoint has no data cell left, it tries the cells of the capture clock's path, up to
three levels above the register, one flavour faster, and keeps a swap only where the setup paths
into the registers below it (and the enables of clock gates there) and the hold paths out of them
stay above the margins or do not fall. Both loops now pass over an endpoint with nothing left to
try, where they stopped before. On the drop (``reports/swap_clock.txt`` and ``swap.txt``)::

   before: worst clock-pin slew 63.9 ps at typical (u_cq_writer.g_slot[6].record[72]$_DFF_P_/CLK), 45 pins over 60 ps
   clock: u_cq_writer.g_slot\[6\].u_gate.u_cell ICGx2_ASAP7_75t_L to SL, worst pin on its net 63.9 ps to 57.3
   clock: u_cq_writer.g_slot\[19\].u_gate.u_cell ICGx2_ASAP7_75t_L to SL, worst pin on its net 62.0 ps to 55.6
   clock: u_cq_writer.g_slot\[0\].u_gate.u_cell ICGx2_ASAP7_75t_L to SL, worst pin on its net 61.4 ps to 55.0
   after: worst clock-pin slew 59.2 ps at typical (u_cq_writer.g_slot[5].record[138]$_DFF_P_/CLK), 0 pins over 60 ps
   before: setup -0.9 ps at slow, hold -8.6 ps at fast, 1 setup and 2 hold endpoints under 0
   hold: clock clock_leaf_198 BUFx4_ASAP7_75t_L to SL, u_ingress.u_slice.hold_data[570]$_DFFE_PP_/D -4.6 ps +3.8, setup into its 16 registers 137.8 ps, hold out of them 13.0 ps
   hold: clock clock_leaf_195 BUFx4_ASAP7_75t_L to SL, u_ingress.u_slice.hold_data[569]$_DFFE_PP_/D -2.0 ps +3.6, setup into its 16 registers 140.1 ps, hold out of them 14.7 ps
   hold: clock clock_tree_0_71 BUFx12_ASAP7_75t_L to SL, u_ingress.u_slice.hold_data[570]$_DFFE_PP_/D -0.8 ps +2.1, setup into its 221 registers 55.2 ps, hold out of them 13.1 ps
   hold: clock clock_tree_1_72 BUFx12_ASAP7_75t_L to SL, u_ingress.u_slice.hold_data[570]$_DFFE_PP_/D 1.2 ps +1.1, setup into its 403 registers 26.5 ps, hold out of them 7.0 ps
   after: setup 3.9 ps at slow, hold 2.3 ps at fast, 0 setup and 0 hold endpoints under 0

The data-cell swaps of the earlier form (one setup, two hold) are made as before, and the loop,
which no longer stops at an endpoint with no cell left, goes on to one more (``input22997`` to
RVT, ``hold_data[84]`` at +1.5 ps, +3.6). Eleven swaps in all are made on the second pass's
database as the router left it. ``make final-slack`` on the new final
database:

====== ====== ============== ============== ==============
Mode   Corner Setup          Hold           Hold before
====== ====== ============== ============== ==============
func   SS     +3.9 ps        +3.1 ps        +3.1 ps
func   TT     +135.7 ps      +10.1 ps       -0.3 ps
func   FF     +186.3 ps      +2.5 ps        -4.4 ps
shift  SS     +27.0 ps       +3.1 ps        +3.1 ps
shift  TT     +302.5 ps      +10.1 ps       -0.3 ps
shift  FF     +454.6 ps      +2.5 ps        -4.4 ps
====== ====== ============== ============== ==============

The base's swap stage ran again with the new scripts: its worst clock pin is 59.4 ps at TT, so
the first session swaps nothing, and the timing session makes the same three swaps. Its final
DEF, netlist, GDS and SPEF have the checksums of 3185335's, so its sign-off run stands.

Own checks on the drop's new final database (``scripts/own_checks.sh rxd_em``): utilization
50.9%, SLVT 9.1%, SRAM pins at least 55.3 ps ahead of the flop mean at FF and 13.1 ps apart, port
registers -14.6 to +10.9 ps from the flop mean at FF, 16 scan chains shift, no control output
unknown after reset, and the 20 macros stand where the base's do: all passed.

Sign-off's whole run on the drop's new final database (``signoff run signoff/rxd_em.toml -j 7
--record``, 13:55 to 15:25 UTC, the pending list without the drop's rows): SIGNOFF PASS rxd_em,
29 passed. Slack 48 of 48 (hold +2.5 ps at FF, +10.1 ps at TT), clocks 16 of 16 (clock-pin slew
59.2 ps at TT at most), drc 3 of 3, lvs 7 of 7, routing 5 of 5, IR drop 1.19% (8.32 mV) at
158.8 mW (``runs/signoff_completion_ports.txt``). A first start of the run was stopped after its
slack check had failed the four hold rows of the pending list as stale ("nothing fails under the
pending row"), and the rows were removed.

Views and mutants
-----------------

``make views`` and ``make em-views`` (4 threads) wrote the views of both final databases; the
abstract and the three timing models of each are committed in ``views/``, and
``signoff run --only rebuilt`` passed 4 of 4 items for each revision.

``make mutant-compare`` ran each surviving mutant beside the unmutated design over the bench's
twelve runs and six more random seeds (Verilator, 6 jobs, 11.6 minutes, of which 10.2 for the
builds):

========== ================= ================================
Revision   Mutants           Runs the same as the design
========== ================= ================================
base       5, 15, 18, 104,   18 of 18 each
           106
drop       6, 16, 19, 106,   18 of 18 each
           108
========== ================= ================================

``make mutant-compare-selftest`` failed as it must: a changed completion status differed in 18 of
18 runs, SLVERR reported as DECERR differed in the errors run (clk cycle 2346, ``cq0_data``), and
a patch that does not apply and one that changes only a comment were refused. Probes added to a
scratch copy of the base's benches showed that mutants 5, 15, 104 and 106 change internal state in
these runs and mutant 18 never does, so the comparison says nothing about 18 (and, unprobed,
presumably about the drop's 19). The comparison is two-state, so power-up unknowns are not seen.
