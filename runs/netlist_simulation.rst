Netlist simulations on the placed netlist
=========================================

The scan shift and four-state reset simulations are meant for ``final.v``, which the flow does not
write yet. They ran on the netlist of the placed, scan-stitched checkpoint instead, written by
``make build/rxd/dplace.v`` from the ``dplace.odb`` of the trial placement (commit d5becca). It
has 98,747 instances, of which 6,556 are tap cells, and the 20 SRAM macros. Icarus 13.0 ran every
simulation, and Icarus 12.0 gave the same results.

::

   make scan-sim NETLIST=build/rxd/dplace.v
   make reset-sim NETLIST=build/rxd/dplace.v
   make scan-sim-selftest NETLIST=build/rxd/dplace.v
   make reset-sim-selftest NETLIST=build/rxd/dplace.v

How the simulations work
------------------------

Both simulations read the ASAP7 models of the platform from ``$FLOW_HOME``, and
``scripts/sim_cells.py`` writes a copy of them under ``build/rxd/sim``. The copy differs from the
platform's files in three ways:

* Every cell is written under its LVT, RVT and SLVT name, because the platform has RVT models only.
* The delayed inputs of the timing checks are assigned from the pins, and the specify blocks are
  removed. Icarus 12 leaves those inputs undriven, which breaks every flop.
* Flop outputs switch 20 ps after the clock edge. With zero delay, a flop whose clock passes a
  clock gate or more tree buffers would capture the value that its neighbour launched on the same
  edge.

The kit's ``ICGx2_ASAP7_75t_R`` model works as it is, so the project has no clock gate model of its own.
The SRAMs use the models in ``sim/``.

``scripts/sim_netlist.py`` parses the netlist and stops on any statement it does not understand.
Physical-only cells are empty modules. The scan check traces each chain from ``scan_in[n]``
through the SI pins, buffers and inverters to ``scan_out[n]``. The chain must reach its own
``scan_out``, contain only flops clocked by its own clock, and every scan flop must be in exactly
one chain. The testbench then shifts 128 random bits into each chain with ``scan_en`` high and
both resets low, and compares ``scan_out`` at each falling edge with the bit driven the traced
length of edges earlier, inverted for an odd number of inversions.

The reset check holds ``rst_n`` and ``reg_rst_n`` low for 40 ``clk`` cycles (10 ns) and 8.5
``reg_clk`` cycles (47 ns), with ``scan_en`` low, every valid low and every ready low, and then
runs 600 ``clk`` cycles. Each control output is sampled on the falling edge of its clock and must
be 0 or 1 from four cycles after release. Readies are low so that a valid flop without reset
keeps its X instead of loading a known value.

Scan shift
----------

All 20,890 scan flops are in the 16 chains, and every chain passed. No chain contains an inverter
besides its flops, so a chain with an odd length inverts.

========== ========= ======== ============= ========
Chains     Clock     Flops    Polarity      Result
========== ========= ======== ============= ========
0 to 6     clk       1,387    inverting     pass
7          clk       1,388    non-inverting pass
8 to 13    clk       1,387    inverting     pass
14         clk       1,388    non-inverting pass
15         reg_clk   83       inverting     pass
========== ========= ======== ============= ========

The netlist took 11 s to parse and trace, Icarus 17 s to compile and 156 s to simulate, about
3 minutes in all.

Four-state reset
----------------

Cycles are counted in rising edges of the output's own clock from time 0. Reset is released at
``clk`` cycle 40 and ``reg_clk`` cycle 9.

================ ======== ================ ====================
Output           Clock    Known from cycle First high at cycle
================ ======== ================ ====================
``rx_tready``    clk      0                299
``hw_awvalid``   clk      0                never
``hw_wvalid``    clk      0                never
``hw_wlast``     clk      X to the end     never
``hw_bready``    clk      0                43
``cq0_valid``    clk      0                never
``cq1_valid``    clk      0                never
``ev_valid``     clk      0                never
``df_req_valid`` clk      0                300
``df_rsp_ready`` clk      0                43
``reg_ack``      reg_clk  0                never
================ ======== ================ ====================

``rx_tready`` rises 259 cycles after release, once the context clear is done. The check fails on
``hw_wlast``:

::

   hw_wlast      clk     FAIL, X at cycle 44, 4 after release, unknown in 597 of 597 checked cycles
   reset-sim: FAIL, 1 of 11 control outputs unknown after reset

``hw_wlast`` is a data bit of the W output slice, which has no reset, and it is loaded from
``s1_last``, a clock-gated register that sees no edge until the first beat is emitted. The RTL
has no reset there either. AXI reads WLAST only while WVALID is high, so the bus is not at fault, but
``hw_wlast`` is unknown until the first W beat. A reset of ``s1_last`` and of the slice's last
bit would clear it. The simulation took 18 s to compile and 22 s to run.

Data outputs are only reported. At the end of the run these bits were still unknown: 52 of
``hw_awaddr``, every bit of ``hw_wdata``, ``hw_wstrb`` and ``reg_rdata``, 232 of ``cq0_data`` and
``cq1_data``, and 13 of the 16 ``scan_out`` bits. Each is qualified by a valid or ``reg_ack``.

Bad inputs
----------

Each case under ``tests/cases`` is a sed script applied to a copy of the netlist. The self-tests
took 204 s and 46 s.

================================= ========================================================
Case                              Message
================================= ========================================================
``scan_swapped_outputs.sed``      ``FAIL chain 3: ends on scan_out[4] after ...``
``scan_enable_low.sed``           ``chain  0 clk length 1387: FAIL, 72 of 128 bits wrong``
``netlist_unparsed.sed``          ``FAIL netlist: ...: unparsed statement starting 'specparam'``
``reset_cq0_valid_unreset.sed``   ``cq0_valid clk FAIL, X at cycle 44``
================================= ========================================================

Weaknesses
----------

* The scan-enable buffer tree of ``flow/scan_stitch.tcl`` gives each buffer and the net it drives
  the same name. Verilog forbids that, and Icarus rejects the netlist for its 1,401 pairs. The copy
  for simulation renames the instances, but ``final.v`` will carry the same clash to every other
  reader until the stitch names its nets apart.
* 32 flops have an asynchronous reset and no scan twin, so they are outside the chains: the four
  reset synchronizer flops and 28 handshake flops (the slices' valid, ready and hold flags,
  ``reg_ack``, ``rx_tready``, ``hw_bready``, ``df_rsp_ready``). Scan neither sets nor observes them.
* Timing is not simulated. The flops' 20 ps delay hides the clock skew between tree branches, so
  the shift simulation says nothing about hold on the chains.
* The shift ran with both resets low. The scan check does not cover capture mode, nor shift with the
  resets high.
* The netlist had ideal clocks. ``final.v`` adds the clock tree and hold buffers, which the chain
  trace follows but which have not been simulated yet.
