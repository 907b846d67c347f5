Wimereux-RXD integration notes
==============================

The block is delivered as one flat hard macro, ``rxd``, for the chip's top level, in two revisions
with the same module name, outline, macro placement and pins. The base revision leaves the CQ event
port tied off. The revision with event moderation drives it and adds three registers (interface
specification, section CQ events). The chip instantiates one of them for each port. A chip that
does not read ``ev_valid`` should take the base, which is smaller and closes with more margin. Software
tells the two apart by the ID register (0x52584401 for the base, 0x52584402 with event
moderation). These notes give what the top needs beyond the interface specification.

Views
-----

``make views`` writes the views of the routed base into ``build/rxd/views`` after the flow has
reached GDS, and ``make em-views`` those of the revision with event moderation into
``build/rxd_em/views``. File names are the same in both folders. The abstract and the three
timing models of each revision are also committed, in ``views/rxd`` and ``views/rxd_em``, and
sign-off's ``rebuilt`` check holds them equal to the ones the flow builds. Each timing model is written in an
OpenROAD session of its own, because with several corners loaded the fast model was given the slow
corner's clock-to-output times.

======================== ===============================================================
File                     Content
======================== ===============================================================
``rxd.gds``              layout, standard cells and SRAMs as instances of their libraries
``rxd.lef``              abstract, pins on M4 and M5, M1 to M7 blocked, supply pins on M7
``rxd_slow.lib``         timing model at SS (0.63 V, 100 C), arcs from ``clk`` and ``reg_clk``
``rxd_typical.lib``      timing model at TT (0.70 V, 25 C)
``rxd_fast.lib``         timing model at FF (0.77 V, 0 C)
``rxd.v``                final netlist, fill and decap cells left out
``rxd_slow.spef``        parasitics extracted from the routed block, also given as
                         ``rxd_typical.spef`` and ``rxd_fast.spef``
``rxd_func.sdc``         constraints of the functional mode
``rxd_shift.sdc``        constraints of the scan mode
``rxd.pins``             pin order, by edge, in the format the flow reads
======================== ===============================================================

The PDK's extraction rules have one RC corner, so the three SPEF files hold the same extraction.

The timing models are written from the functional constraints without the input driving cell,
because the top supplies its own drivers, and with the source latency of both clocks set to zero.
The clock tree's insertion delay is therefore inside every arc. The SRAMs have a typical view only,
so every arc that passes through a macro is an estimate at both corners.

The committed views (final databases of the flow of e17de25) give the clock tree on ``clk`` (the
models' minimum and maximum clock-tree paths) and ``clk`` to ``cq0_valid`` into 1.44 fF as:

============ ===================== ===================== ==================== ====================
Revision     Clock tree, FF        Clock tree, SS        ``cq0_valid``, FF    ``cq0_valid``, SS
============ ===================== ===================== ==================== ====================
base         204 to 333 ps         325 to 535 ps         359 ps               618 ps
moderation   212 to 336 ps         345 to 540 ps         393 ps               693 ps
============ ===================== ===================== ==================== ====================

Both SDC files source ``sdc.tcl`` of the installed sign-off command, which places the port budgets
against the mean clock arrival at the block's registers. A top that reads them needs the same
file, or it must replace the two ``at_mean_arrival`` lines with the latency of its own clock.

Timing at the boundary
----------------------

The block is closed with a minimum outside delay of 0 ps at every port, counted from the mean clock
arrival at its registers, and with 8 ps of hold and 30 ps of setup uncertainty. The top should
time the paths to and from the block's pins against the models with at least the same
uncertainty, and it must not count on hold slack inside the block. The port registers' own clock
arrivals are inside the models' arcs, so the top adds no skew term of its own for them.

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

The static IR-drop limit is 3% on each rail from the bumps to the cells, and the drops of the chip's
grid and the block's grid add. The block takes 1.5% of it, counted from the crossings of the chip's
M8 straps with the block's M7 straps, and the chip's grid must hold the other 1.5% at those
crossings. Sign-off measured 1.06% on VDD and 1.15% on VSS on the base's final database of
3185335, and 1.19% and 1.15% on the final database of the revision with event moderation of
e17de25 (``runs/signoff_completion_ports.txt``), with 3 mW for each active SRAM and 157.8 and
158.8 mW in all at TT.

Test
----

Scan uses 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` high during
shift. Chain 15 holds the ``reg_clk`` flops alone, so both clocks must pulse during shift. Each
chain inverts, because the ASAP7 scan flop has only an inverted output, and the chain lengths and
inversions are found by ``make scan-sim``. In functional operation ``scan_en`` must be held low.

The scan mode (``rxd_shift.sdc``) runs both clocks at 100 MHz and times ``scan_en`` like the other
ports, with an input budget of 0 to 2.5 ns after the rising edge of ``clk``, to every scan enable
and every clock-gate test enable, for setup and hold at every corner. A change of ``scan_en`` that
reaches the pin inside that budget has settled at every flop before the next rising edge, so the
tester can switch between shift and capture on any cycle. The capture paths are timed at the same
period.
