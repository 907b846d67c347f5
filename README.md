# Wimereux-RXD

Wimereux-RXD is the datagram receive demultiplexer of one port of a 400G RDMA NIC. It takes
validated RoCEv2 unreliable-datagram packets from a 512-bit AXI4-Stream, checks each against its
QP context, takes a receive descriptor from the QP's shared receive queue, writes the 40-byte GRH
and the message into the host buffer over a 512-bit AXI4 write channel, and reports a 32-byte
completion on one of two completion ports. It is built in ASAP7 for a 943 ps core clock with 20
SRAM macros. The base revision is `rxd`. The revision with CQ event moderation, `rxd_em`, will
keep the same outline and pins.

![Routed base revision](doc/images/routed.png)

The picture is the routed base revision in the derived outline (183.60 x 293.76 um), from the
flow at commit 86546fc (`runs/first_pass.rst`), reduced by `make routed-picture`. Power and ground
are hidden.

## Status

RTL freeze: commit 1846479. Later RTL changes need a reason from a report, a review or a failing
test. The die is 184.95 x 295.92 um (width by height), derived in the plan (section Outline on
the routed base) from the first pass's routed base; the floorplan moved to it after that pass.
The first pass itself ran in the outline of 183.60 x 293.76 um that the plan derives from the
clock-tree database (section Outline at RTL freeze), and every figure below is from that outline.
The flow has not yet been run in the new outline.

The first pass is complete: the flow at commit 86546fc took the frozen RTL through placement, the
clock tree, global and detailed routing (no violations left by the router), fill, extraction and
GDS in the derived outline, and `signoff run signoff/rxd.toml` ran on the result in full, both
modes and all corners. The stages ran one at a time; `make signoff` has not yet been run whole
from a clean checkout. The block is not signed off: three of sign-off's checks fail (slack,
clocks and electrical), and every miss is a row in `signoff/pending` (with which those three
read OPEN), as are the two of the project's own checks that miss
(utilization and the SRAM clock offsets). Routing, DRC, LVS, IR drop, power, equivalence and
the gate-level bench pass. The summary of that run is in
`runs/signoff_first_pass.txt` and its figures in `runs/signoff.csv`. Figures below are from that
run unless a row says otherwise.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle | `bench_rx_beats_per_cycle`, sign-off's goals |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle | `bench_datagrams_per_cycle`, same |
| At most 16 cycles header to first write | 15 (IPv6; 14 for IPv4 at commit 1846479) | `bench_header_to_write_cycles`, sign-off's goal |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | -71.9 ps worst setup slack in `func` at SS, 877 endpoints: open | sign-off's slack check |
| Hold at every corner, 8 ps uncertainty | -29.8 ps at FF (490 endpoints), -19.8 ps at TT, -28.5 ps at SS, in both modes: open | same |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings pass | sign-off's crossings, constrained and sdc checks |
| Modes `func` and `shift` (100 MHz) | both timed at every corner; `shift` meets setup and misses the same hold, slew and clock-pin slew items as `func` | sign-off's slack, electrical and clocks checks |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; 64 of 2,525 port registers more than 47.2 ps from the mean at SS (worst 54.2 ps): open | sign-off's clocks check |
| Clock-pin slew at most 60 ps at TT | 129.6 ps at 89 pins behind one leaf: open | same |
| Liberty slew limits | 1,060 pins over at SS, 40 at TT, 27 at FF, mostly scan nets: open | sign-off's electrical check |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | the routed base fills 55.0% of 183.60 x 293.76 um, window 50 to 54%: open; derived from it, 184.95 x 295.92 um puts the base at 53.6% and the drop at 54.9% | `make measure-utilization`, `doc/plan.rst` |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Signal routing M1 to M7 | routed on M2 to M7, 1,164,981 um of wire, no open, short or rule violation | sign-off's routing check |
| DRC and LVS | the kit's deck finds nothing in the GDS; LVS traced every pin (no device deck in the kit) | sign-off's drc and lvs checks |
| Static IR drop at most 3% per rail | 1.06% on VDD and 1.15% on VSS at 161.6 mW (TT workload) | sign-off's ir and power checks |
| SLVT at most 35% of cells | 6.6% | `make measure-vt-share` on the final database |
| About 48,000 cells | 89,397 synthesized cells at `NUM_CQ` = 48 (the specification plans 96,000); 123,043 instances after routing, fill aside | sign-off's size check, `runs/first_pass.rst` |
| 20 SRAM macros | 20 placed, their LEF, Liberty and models agree | sign-off's macros check |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | 38.6 ps or more ahead, 32.9 ps spread on the routed base: open | `make measure-clock`, `runs/first_pass.rst` |
| Coverage 90% of lines and branches | 100% lines, 99.41% branches | sign-off's coverage check, also in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic | sign-off's mutants check, also in CI |
| Equivalence of layout netlist and RTL | `equiv`, `rtl` and `gatesim` pass on the final netlist | sign-off |
| Every scan chain shifts in `shift` mode | 16 of 16 chains pass on the final netlist | `make scan-sim` |
| No control output unknown after reset | passes on the final netlist | `make reset-sim` |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order: a flop tree with far less spread (516 to 645 ps at SS), which would cut the
hold buffers, the port-register skew and the setup lost on port paths; hold buffers kept off
shared input nets; buffering of the long scan nets; the SRAM branch trimmed again after routing,
as a scripted step on the routed database; the flow run again, from a clean checkout by `make
signoff`, in the outline derived from the routed base; then the event-moderation drop.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxd_pkg.sv` holds sizes and record layouts |
| `sim/` | behavioural models of the three SRAM macros |
| `model/` | reference model used by the testbench as its scoreboard |
| `tb/` | self-checking top-level testbench, 12 runs listed in `design.json`, and the scan shift and reset testbenches for the netlist |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Yosys or OpenROAD Tcl script per stage, settings and the pin order file `rxd.pins` |
| `scripts/` | the floorplan and scan check, the measurements, the outline derivation, the own-check runner, and the netlist simulations with their netlist reader, chain trace and cell model copy |
| `tests/cases/` | bad inputs on which the floorplan check, the constraint check, the measurements and the netlist simulations must fail |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review and integration notes |
| `runs/` | run table and records |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, GNU make, KLayout (for the GDS) and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The netlist
simulations need Icarus Verilog 12 or later and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain. The design is one flat level, so
sign-off's timing is its flat timing and no timing across a hierarchy is needed.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the flow through global placement with its checks; the floorplan check and its failing cases; `signoff --early` on the placed database |
| `make dplace` | synthesis through detailed placement; stages rerun only when their inputs' content changes |
| `make cts`, `make groute`, `make droute`, `make gds` | the flow on through the clock tree, global route, detailed route, and fill, extraction and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/rxd.toml --record` and the project's own checks (`scripts/own_checks.sh`), which fail only on a miss that `signoff/pending` does not list |
| `make views` | the hand-off views of the routed block in `build/rxd/views`: GDS, LEF, a Liberty model for each corner, netlist, SPEF, both SDC files and the pin order (`doc/integration.rst`) |
| `make measure DB=...` | utilization with the outline, SLVT share, and clock insertion and SRAM offsets at each corner; `make measure-selftest` runs them on bad inputs |
| `signoff run signoff/rxd.toml --only design,bench` | the testbench alone |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of `NETLIST` (default `build/rxd/final.v`), about 3 minutes and 1 minute |
| `make scan-sim-selftest`, `make reset-sim-selftest` | the same simulations on the bad inputs, which must fail |
| `make build/rxd/dplace.v` | the placed checkpoint written as Verilog, for `NETLIST` until `final.v` exists |

Build results go to `build/`, which may be a link to a cache folder.

The whole flow to GDS takes about four and a half hours on 12 to 14 threads: detailed routing alone took
1 hour 43 minutes at 14 threads and peaked at 44.5 GB, so give it fewer threads on a machine
with less than 48 GB. A full `signoff run` takes about 50 minutes at `-j 10`.
