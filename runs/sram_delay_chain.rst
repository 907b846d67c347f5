SRAM branch delay chain and a 48 ps lead
========================================

Cause
-----

The clock-tree stage of 7104fd1 set the SRAM branch 69.3 ps ahead of the flop mean at FF and
137.9 ps at SS (target 60 ps at FF), and its hold repair put 2,841 buffers in, 1,669 of them on
the steerer's SRAM read data (``runs/sram_groute.rst``). The macros' typical-only view gives the
same read time at both corners, so the slow corner's larger lead is not paid back by a slower
read. A trial with a 45 ps target left 828 hold buffers, none on SRAM read data, but 43.5 ps at
FF, under the 45 ps needed: the root's taps on the flop tree lie about 25 ps apart, and no tap
gave a lead between 45 and 69 ps.

Change (e55d50f)
----------------

``set_sram_lead`` in ``flow/clock_report.tcl``: the branch root takes the latest ungated tree net
within 60 um whose arrival still gives the lead, then buffers (BUFx2, ``sram_clock_delay_*``) go
in ahead of the root, one buffer's delay at a time, until the lead lies between the target and
one buffer above it. The first round uses a guessed step of 8 ps, a second the step measured.
The clock-tree stage sets 48 ps at FF; the global-route stage sets 48 ps again on the guides
after its trims, taking buffers off the chain where the lead fell short and moving the tap only
when the chain alone cannot give the lead. The ECO stage moves the chain's head where the
extracted lead falls short.

Clock-tree stage
----------------

The stage ran in a trial folder on the tree of 7104fd1 (6 threads, 18 minutes, 2.4 GB), and again
in the rebuild from synthesis, with the same lines:

::

    SRAM lead 90.8 ps at the fast corner, 0 delay buffers
    SRAM branch taps clock_trunk_2_clock30370 (75.5 ps, 89.3 wanted, branch 147.5 ps)
    SRAM lead 67.4 ps on the new tap
    SRAM lead 48.3 ps with 2 delay buffers added, 9.6 ps each
    SRAM lead 48.3 ps at the fast corner (48.0 wanted), 2 delay buffers

=============================== ================ ================
Figure (clock-tree stage)       60 ps target     48 ps with chain
=============================== ================ ================
SRAM lead at FF                 69.3 ps          50.1 ps
SRAM lead at SS                 137.9 ps         97.4 ps
SRAM spread at FF / SS          n/a              7.6 / 28.5 ps
hold buffers                    2,841            832
setup, SS                       -12.0 ps (3)     -12.0 ps (3)
hold, FF                        +3.9 ps          +4.2 ps
utilization                     50.0%            49.4%
flops p1 to p99, SS / FF        33.0 / 21.2 ps   33.0 / 21.2 ps
=============================== ================ ================

The lead at FF after the stage's repairs (50.1 ps) is 1.8 ps above the 48.3 ps that the chain
gave: the clock slew repair after it sized two SRAM leaf drivers. Of the 832 hold buffers, 454
start at ``rx_tdata`` ports, 128 at ``df_rsp_desc`` ports, 95 at input buffers and 32 at
``reg_wdata`` ports (``make hold-sources HOLD_STAGE=cts`` on the trial): the input ports' minimum
delay is 0 ps against the mean register arrival, and the ingress registers sit at or after it.

Global route
------------

The rebuild from synthesis with e55d50f (8 threads) reached global route in 55 minutes of that
stage (2 hours 43 minutes at b89bbd8, whose repairs took most of it). This run also estimated the
guides with the fitted layers and repaired setup to 15 ps (``runs/wire_correlation.rst``), so its
figures are those of both changes. The stage's lines:

::

    GROUTE SRAM lead 52.2 ps at the fast corner on the guides
    GROUTE 11 SRAM clock trims
    SRAM lead 47.3 ps at the fast corner, 2 delay buffers
    SRAM lead 57.0 ps with 1 delay buffers taken off
    SRAM lead 47.5 ps with 1 delay buffers added, 9.5 ps each
    SRAM lead 57.0 ps with one taken off again
    SRAM lead 57.0 ps at the fast corner (48.0 wanted), 1 delay buffers
    GROUTE SRAM lead 57.0 ps, spread 9.9 ps at the fast corner; lead 105.0 ps at the slow corner

After the trims the lead was 0.7 ps under the target, so one delay buffer came off, and the lead
rose by a whole buffer to 57.0 ps.

=============================== ================ ================
Figure (global route)           b89bbd8          e55d50f
=============================== ================ ================
setup, SS                       -18.0 ps (9)     +11.8 ps
hold, FF                        +5.0 ps          +5.0 ps
hold buffers                    2,865            1,397
utilization                     50.2%            49.8%
slew misses                     48               31
SRAM lead FF / SS               49.6 / 96.8 ps   57.0 / 105.0 ps
SRAM spread FF / SS             8.2 / 27.2 ps    9.9 / 42.7 ps
flops p1 to p99, SS / FF        n/a              41.0 / 24.8 ps
=============================== ================ ================

The hold buffers by the start of their chain (``make hold-sources``): 476 on the steerer's SRAM
read data, 46 on the context banks' read data, 459 at ``rx_tdata`` ports, 150 at ``df_rsp_desc``
ports, 95 at input buffers. The steerer's macros lie 122 to 148 ps ahead of the flop mean at SS and
58 to 66 ps at FF; the context and descriptor banks that got no trim 105 to 114 ps at SS and 57 to
58 ps at FF. The trims balance the fast corner, and the branches differ in their share of wire,
whose delay does not scale with the corner, so the slow corner is left 42.7 ps apart. Trims
alone cannot balance both corners; the hold buffers that this leaves are within the plan's budget.
