Wimereux-RXD integration notes
==============================

The block is delivered as one flat hard macro, ``rxd``, for the chip's top level. These notes give
what the top needs beyond the interface specification: the views, the pins, the clocks, the power
connection and the test ports.

Views
-----

``make views`` writes the views of the routed block into ``build/rxd/views`` after the flow has
reached GDS. The timing models are written in two OpenROAD runs, one corner each, because with both
corners loaded the fast model was given the slow corner's clock-to-output times.

===================== ==================================================================
File                  Content
===================== ==================================================================
``rxd.gds``           layout, standard cells and SRAMs as instances of their libraries
``rxd.lef``           abstract, pins on M4 and M5, M1 to M7 blocked, supply pins on M7
``rxd_slow.lib``      timing model at SS (0.63 V, 100 C), arcs from ``clk`` and ``reg_clk``
``rxd_fast.lib``      timing model at FF (0.77 V, 0 C)
``rxd.v``             final netlist, fill and decap cells left out
``rxd.spef``          parasitics extracted from the routed block
``rxd_func.sdc``      constraints of the functional mode
``rxd_shift.sdc``     constraints of the scan shift mode
``rxd.pins``          pin order, by edge, in the format the flow reads
===================== ==================================================================

The timing models are written from the functional constraints without the input driving cell,
because the top supplies its own drivers, and with the source latency of both clocks set to zero.
The clock tree's insertion delay is therefore inside every arc. The SRAMs have a typical view only,
so every arc that passes through a macro is an estimate at both corners.

The views of the routed base in ``runs/make_signoff.rst`` (flow at commit be0a350) give the clock
tree on ``clk`` as 281 to 437 ps at FF and 475 to 750 ps at SS (the models' minimum and maximum
clock-tree paths), and ``clk`` to ``cq0_valid`` as 463 ps at FF and 793 ps at SS into 1.44 fF.

Both SDC files source ``sdc.tcl`` of the installed sign-off command, which places the port budgets
against the mean clock arrival at the block's registers. A top that reads them needs the same
file, or it must replace the two ``at_mean_arrival`` lines with the latency of its own clock.

Pins
----

The pins lie on the edges that the plan gives (ingress west; host write, completions and events
east; descriptor fetch north; register port, clocks, resets and scan south). Data pins are on M4
on the west and east edges and on M5 on the north and south edges. ``rxd.pins`` lists them in order
from the south-west corner, and the revision with event moderation keeps the same file.

Clocks and resets
-----------------

``clk`` (943 ps) enters at the middle of the south edge and drives the whole tree through one
buffer at the pin. The port must be driven by at least a BUFx2. ``reg_clk`` (5 ns) is asynchronous
to ``clk`` and serves only the register port. Both resets are asserted asynchronously and released
inside the block, each through its own synchronizer. The port budgets are 380 ps on the ingress
port, 425 ps on the fetch port, 470 ps on the host write and completion ports, and 2.0 ns on the
register port, as delays outside the block against the mean register arrival.

Power
-----

The block's supply pins are the M7 straps, 0.544 um wide at a pitch of 10.8 um, VDD and VSS
alternating. The top must cross them with its M8 straps and drop vias at every crossing. The block
has no M8 or M9 shapes.

Test
----

Scan uses 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` high during
shift. Chain 15 holds the ``reg_clk`` flops alone, so both clocks must pulse during shift. Each
chain inverts, because the ASAP7 scan flop has only an inverted output, and the chain lengths and
inversions are found by ``make scan-sim``. In functional operation ``scan_en`` must be held low.
