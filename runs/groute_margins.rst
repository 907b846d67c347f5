Global route with margins, measured SRAM trims, and the ECO stage's estimate
============================================================================

Both revisions were rebuilt from synthesis in empty build folders (the build cache was empty) with
``make cts NUM_THREADS=8`` and ``make em-cts NUM_THREADS=6`` side by side, then ``make groute`` and
``make em-groute``. Synthesis, placement and the clock tree gave the figures of the LVT rows of
the run table (base: clock tree -23.2 ps at SS, hold +4.0 ps, 806 hold buffers, 49.4%; drop:
51.4%), since their inputs had not changed.

Cause
-----

On the routed base of 60be72c (``runs/wire_correlation.rst``) the global-route estimate was
unbiased but spread by about 26 ps an endpoint, and the worst routed paths ran through weak
gates on long nets near the slew limit: an AO221x1 at 251 ps estimated and 374 ps extracted cost
its path 64 ps. The global-route stage repaired design rules with a 10% margin and setup to 15 ps,
and the timing repair's clones and resized cells left 36 slew misses (worst 599 ps). The SRAM
trims went on in one round at a fixed 9.5 ps a trim; the drop's global route with the layer
figures of 60be72c ended with its pins 46 ps apart at FF and its lead spent (-279.0 ps).

Changes (commit f77da2a)
------------------------

- Design rules at global route with a 30% margin (224 ps at SS), so that weak drivers of long
  nets are sized or buffered before the timing repair.
- Setup margin 30 ps at global route (``groute_setup_margin``), a little more than the estimate's
  spread.
- After the setup repair, a design-rule repair for the slew misses that it leaves, then the setup
  repair again, then hold.
- SRAM trims in up to five rounds, each counted with the step that the previous round measured
  and rounded down.
- The branch may tap a trunk net up to 110 um from its root (60 um before).

First run (not committed; setup, design rules and hold in that order)
---------------------------------------------------------------------

The design-rule repair found 1,043 slew violations at the 30% margin and mended them with 640
resized cells and 1,132 buffers in 578 nets (+0.5% area). The setup repair started from
-139.1 ps (3,215 endpoints) and ended at -5.8 ps in its own view. The design-rule repair after it
then mended a fanout miss with a BUFx2 on 24 loads of the ``hw_wready`` enable (``fanout35072``,
243.7 ps slew, 112.6 ps), and the stage ended at -111.1 ps at SS (``hw_wready`` to
``hw_wdata[414]``), 18 slew misses, 894 hold buffers, 50.1%. Hence the second setup repair after
the design rules. The three trim rounds left the SRAM pins 26.0 ps apart and 41.0 ps ahead of the
flop mean at FF: the two macros of the steerer's banks 0 and 1 (first halves) ended 15 to 20 ps
ahead of the rest.

Second run (commit f77da2a)
---------------------------

From ``build/rxd/logs/groute.log``: the same design-rule repair, then the setup repair from
-139 ps (3,218 endpoints) to -6.8 ps in its own view; the design-rule repair after it (60 slew
violations: 22 resized, 84 buffers in 50 nets), the second setup repair (1,063 endpoints, ended at
-6.8 ps), and 123 hold buffers. The stage's report after the last legalization and incremental
route:

============================ ============ ============
Figure                       base         drop
============================ ============ ============
setup at SS                  -40.0 ps     -60.0 ps
failing endpoints at SS      34           39
hold at FF                   +4.8 ps      +5.0 ps
hold buffers                 929          1,162
utilization                  50.2%        52.2%
slew misses                  22           4
SRAM lead at FF              38.4 ps      36.2 ps
SRAM spread at FF            10.8 ps      8.7 ps
SRAM trims placed here       84           62
============================ ============ ============

The repairs meet the estimate to within 7 ps, but the last legalization and incremental route
take the base from -6.8 to -40.0 ps. The worst path (``u_steer.low_select[1]`` to
``u_steer.u_rotator.coarse[49]``) loses 233 ps on an AO21x1 (``_097027_``, at x = 13.9 um) that
drives 31 fF to loads 72 um east, at a slew of 351 ps; its net has 88 guide boxes. The same pins
lead the slew misses of both runs (``_091607_/A``, 553 ps; the D pins of the steerer's
``write_data[200]`` and ``[21]``; the scan hop ``slot[113]`` to ``slot[159]``), so the misses come
from where these cells stand and how their nets are routed there, not from the repairs' order.
Open: a repair after the last legalization, or placing these drivers near their loads.

The drop's global route went from -279.0 ps (one trim round, 60 um tap) to -60.0 ps, with 1,162
hold buffers (2,099) and its SRAM pins 8.7 ps apart (46.0); its worst endpoints are the enables
of the SRQ response slice's output gate copies (``u_out_gate.u_cell_copy_6/ENA``), where the
repair stopped at -56.4 ps.

The trims do not converge on the latest pin: a trim on a pin 5 to 10 ps ahead puts it past the
others, and the next round trims every other pin to it. Each base leaf but the two late ones
carried five to seven trims after the first run, 84 trims were placed in the second, and the
branch grew to 191 ps from its root to the latest macro at FF. The tap moved to
``clock_trunk_1`` (37.7 ps; 43.2 wanted), but the 101 um net to the root cost about 15 ps, and
the lead ended at 38.4 ps against 48 wanted. The ECO stage now balances to a target instead
(below); the global-route stage keeps the rounds of this run, since its database is the one
routed.

ECO stage's estimate and SRAM balance (commit f77da2a)
------------------------------------------------------

The ECO stage's repairs read the extraction with no estimate set up (EST-0027), and an estimate
set up before it stopped the stage in the incremental route that the stage held open across the
repairs (GRT-0228, GRT-0703; ``runs/eco_carryover.rst``). In the global-route stage the repairs
run with the guides' estimate and no incremental route open, and keep the global route up to date
themselves. The ECO stage now does the same: the guides' estimate, then the extraction read over
it; each netlist change of its own (root move, trims) in an incremental route that closes before
the parasitics are read again; the repairs with none open; and an incremental route opened only
for the last legalization.

The SRAM trims now balance to a target: the arrival that gives the wanted lead (50 ps at FF), or
the earliest arrival that every macro can reach with all its trims taken off, whichever is later.
A macro later than the target loses trims and one earlier gains them, counted down to whole
trims. Removals and insertions each have an incremental route of their own: in one, the first
``insert_buffer`` after a removal stopped with ``[ERROR EST-0104] inconsistent parasitics state``.

A probe of the stage's first part (the stage's script with ``open_checkpoint groute``, the
estimate alone in place of the extraction, run on the first run's global-route database, not
part of the flow) ran through the repairs and the last incremental route with no error: 4,865
nets changed, and 7,988 unchanged nets got new guides from the repairs' own incremental routes
(the route that follows takes every wire off in any case). With the SRAM balance: lead 41.0 ps
before, target 232.2 ps (flop mean 282.2 ps), 13 trims taken off and 2 put on, lead 50.1 ps and
spread 7.6 ps at FF after, on the guides' estimate. The routed result is in
``runs/eco_carryover.rst``.

Repair after the last legalization
----------------------------------

A probe on the base's global-route database of f77da2a (not part of the flow: the guides'
estimate, then the same design-rule, setup and hold repairs, a legalization and an incremental
route) found the slew misses mended (14 buffers and 2 resized cells), repaired setup from -6.7 ps
(828 endpoints short of the 30 ps margin) to -3.3 ps in its own view, placed one hold buffer, and
its legalization moved cells by 804 um in all (4,315 um in the stage's); after it the estimate read
-9.2 ps at SS, hold +4.8 ps at FF and no slew miss, against -40.0 ps and 22 misses before. The
global-route stage now ends with that pass (commit f984779; ``flow/groute.tcl``, section
Repair after legalization). The base's routed database of this record was made before it.

The drop's global route rebuilt with it (``make em-groute NUM_THREADS=6``, beside the base's
detailed route): -69.4 ps at SS with 28 endpoints failing (TNS -0.82 ns), hold +5.0 ps, 1,162
hold buffers, 52.3%, no slew miss, against -60.0 ps, 39 endpoints (TNS -1.04 ns) and 4 slew
misses without it. Its worst path runs from ``u_steer.low_select[1]`` through a BUFx2 of the
fanout tree (127 ps) and an OR3x2 that drives 27.8 fF (150 ps slew) into ``coarse[34]`` of the
rotator; the next worst are the enables of the SRQ response slice's output gate copies, where
the setup repair stopped at -51.1 ps. Both are the rotator's and the slice's placement, which the
margins do not reach.

The drop's detailed route on that database (``make em-droute NUM_THREADS=6``, beside sign-off's
checks of the base) was stopped in its second iteration, before it could end: its first iteration
left 38,875 violations in 26 minutes (34.4 GB at most by the router's lines), against 37,882 in
the base's detailed route of f77da2a, which ended clean.
