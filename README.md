# Wimereux-RXD

Wimereux-RXD is the datagram receive demultiplexer of one port of a 400G RDMA NIC. It takes
validated RoCEv2 unreliable-datagram packets from a 512-bit AXI4-Stream, checks each against its
QP context, takes a receive descriptor from the QP's shared receive queue, writes the 40-byte GRH
and the message into the host buffer over a 512-bit AXI4 write channel, and reports a 32-byte
completion on one of two completion ports. It is built in ASAP7 for a 943 ps core clock with 20
SRAM macros. The base revision is `rxd`. The revision with CQ event moderation, `rxd_em`, will
keep the same outline and pins.

![Placed base revision](doc/images/placed.png)

The picture is the trial placement of the base revision (180 x 288 um die) at commit d5becca,
from the run in `runs/trial_placement.rst`, reduced by `make picture`.

## Status

The base revision is at its trial netlist: full RTL, testbench, constraints and the flow through
detailed placement. It is not routed and not signed off. Nothing below has passed `signoff` as a
whole; only the groups named in the table were run.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle | `bench_rx_beats_per_cycle`, `signoff --only design,bench`, commit f29a29e |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle | `bench_datagrams_per_cycle`, same run |
| At most 16 cycles header to first write | 15 (IPv6), 14 (IPv4) | `bench_header_to_write_cycles`, `test=latency`, same run |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | -26.1 ps worst setup slack after detailed placement (scan enable paths; -24.9 ps in `clk`), ideal clocks, 5% OCV | `runs/rtl_timing.rst`, commit 0aea6b4 (not yet routed: open) |
| Hold at FF, 8 ps uncertainty | not measured after a clock tree | open |
| `reg_clk` 200 MHz, asynchronous | constrained, crossings bounded | `constraints/func.sdc`, `signoff --early` in CI |
| Modes `func` and `shift` (100 MHz) | both SDCs written | `constraints/`; shift timing not yet measured |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival | `signoff --early` in CI |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | trial die 180 x 288 um, 50.7% after placement | `runs/trial_outline.rst`, `runs/trial_placement.rst`; outline derived at RTL freeze (open) |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Signal routing M1 to M7 | set in the flow, not yet routed | floorplan check in CI |
| Static IR drop at most 3% per rail | not measured | open |
| SLVT at most 35% of cells | 10.0% after placement | `runs/trial_placement.rst` |
| About 48,000 cells | 89,891 synthesized cells at `NUM_CQ` = 48 | `runs/synth_calibration.rst`, `runs/rtl_timing.rst` |
| 20 SRAM macros | 20 placed | floorplan check in CI |
| Coverage 90% of lines and branches | 100% lines, 99.41% branches | `signoff --only coverage` |
| Mutants | 27 of 30, and 18 of 20 in control logic | `signoff --only mutants` |
| Every scan chain shifts in `shift` mode | 16 of 16 chains pass on the placed netlist (15 of 1,387 or 1,388 flops on `clk`, 83 on `reg_clk`) | `make scan-sim`, `runs/netlist_simulation.rst` |
| No control output unknown after reset | 10 of 11 known from the first cycle of reset; `hw_wlast` stays X until the first W beat (open) | `make reset-sim`, same record |

Open work, in order: the flow from the placed database through the clock tree, routing and GDS;
a full `signoff` run in both modes with every miss listed in `signoff/pending`; a reset for
`hw_wlast` and names apart for the scan-enable buffers and their nets; the project's own scripts
for utilization, SLVT share, port-register skew and latency;
RTL freeze and the outline derived from the routed base; then the event-moderation drop. Known
weaknesses are listed in the run records, the largest being the cell count (almost twice the
estimate) and the scan enable net, whose paths to the east band are the worst placed paths.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxd_pkg.sv` holds sizes and record layouts |
| `sim/` | behavioural models of the three SRAM macros |
| `model/` | reference model used by the testbench as its scoreboard |
| `tb/` | self-checking top-level testbench, 12 runs listed in `design.json`, and the scan shift and reset testbenches for the netlist |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Yosys or OpenROAD Tcl script per stage, settings and the pin order file `rxd.pins` |
| `scripts/` | the floorplan and scan check, and the netlist simulations with their netlist reader, chain trace and cell model copy |
| `tests/cases/` | bad inputs on which the floorplan check, the constraint check and the netlist simulations must fail |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification and design review |
| `runs/` | run table and records |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The netlist simulations need Icarus Verilog
12 or later and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the flow through global placement with its checks; the floorplan check and its failing cases; `signoff --early` on the placed database |
| `make dplace` | synthesis through detailed placement; stages rerun only when their inputs' content changes |
| `signoff run signoff/rxd.toml --only design,bench` | the testbench alone |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of `NETLIST` (default `build/rxd/final.v`), about 3 minutes and 1 minute |
| `make scan-sim-selftest`, `make reset-sim-selftest` | the same simulations on the bad inputs, which must fail |
| `make build/rxd/dplace.v` | the placed checkpoint written as Verilog, for `NETLIST` until `final.v` exists |

Build results go to `build/`, which may be a link to a cache folder.
