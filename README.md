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
from the run in `runs/trial_placement.rst`, reduced by `make picture`. The block has not been
routed yet, so there is no picture of a routed layout.

## Status

RTL freeze: commit 1846479. Later RTL changes need a reason from a report, a review or a failing
test. The outline is 183.60 x 293.76 um, derived in the plan (section Outline at RTL freeze) from
the clock-tree database of the first pass, because no routed database exists yet.

The first pass (`runs/first_pass.rst`) took the frozen RTL through the clock tree in the trial
outline of 180 x 288 um and stopped in global routing, which overflows there. The flow then ran
through the clock tree again in the derived outline (commit e606ae9), and its global route had not
finished when these figures were taken. The block is not routed and not signed off: there is no
GDS, no SPEF and no full `signoff` run. Nothing below has passed `signoff` as a whole; only the
groups named in the table were run. The figures come from the commits named in each row.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle | `bench_rx_beats_per_cycle`, `signoff --only design,bench,coverage,mutants,goals`, commit 1846479 |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle | `bench_datagrams_per_cycle`, same run |
| At most 16 cycles header to first write | 15 (IPv6), 14 (IPv4) | `bench_header_to_write_cycles`, sign-off's goal, same run |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | -89.4 ps worst setup slack after the clock tree and hold repair, placement parasitics (-20.7 ps after placement with ideal clocks): open | `runs/first_pass.rst`, derived outline, commit e606ae9 |
| Hold at FF, 8 ps uncertainty | -41.0 ps after repair, 12,900 hold buffers: open | same run |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings listed in `signoff/rxd.toml` | `signoff --early` in CI |
| Modes `func` and `shift` (100 MHz) | both SDCs written; `scan_en` held at 0 in `func` | `constraints/`; shift timing not yet measured |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; port registers -20 to +41 ps from the mean at FF and -42 to +63 ps at SS, to be judged by sign-off's clocks check | `runs/first_pass.rst`, commit e606ae9 |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | 183.60 x 293.76 um, base 54.4% and drop 55.8% by the derivation; 53.6% after the clock tree in it | `doc/plan.rst`, `scripts/derive_outline.tcl`, `make measure-utilization`, commit e606ae9 |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Signal routing M1 to M7 | set in the flow; global route overflowed in the trial outline, running in the derived one: open | `runs/first_pass.rst` |
| Static IR drop at most 3% per rail | not measured | open |
| SLVT at most 35% of cells | 6.7% after the clock tree | `make measure-vt-share`, `runs/first_pass.rst`, commit e606ae9 |
| About 48,000 cells | 89,417 synthesized cells at `NUM_CQ` = 48, 117,832 instances after the tree | `runs/synth_calibration.rst`, `runs/first_pass.rst` |
| 20 SRAM macros | 20 placed | floorplan check in CI |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | 66 ps or more ahead, 8.5 ps spread after repair; not yet routed | `make measure-clock`, `runs/first_pass.rst`, commit e606ae9 |
| Coverage 90% of lines and branches | 100% lines, 99.41% branches | `signoff --only coverage`, in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic | `signoff --only mutants`, in CI |
| Equivalence of layout netlist and RTL | `equiv` and `rtl` pass on the clock-tree netlist | `runs/first_pass.rst` |
| Every scan chain shifts in `shift` mode | 16 of 16 chains pass on the clock-tree netlist (21,340 scan flops) | `make scan-sim`, `runs/first_pass.rst` |
| No control output unknown after reset | all 11 known from four cycles after release on the clock-tree netlist | `make reset-sim`, same record |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order: a flop tree whose skew needs far fewer hold buffers, since hold repair
stops short at -41 ps; global routing without overflow in the derived outline; detailed routing,
fill, GDS, SPEF and the final netlist; the full `signoff` run in both modes with every miss in
`signoff/pending`; the outline derivation repeated on the routed base; then the event-moderation
drop. There is no `signoff/pending` yet: no full `signoff` run has been made, and the project's
own checks pass on the latest clock-tree database.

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
| `doc/` | plan, interface specification and design review |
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
| `make cts`, `make groute`, `make gds` | the flow on through the clock tree, global route, and detailed route, fill and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/rxd.toml --record` and the project's own checks (`scripts/own_checks.sh`), which fail only on a miss that `signoff/pending` does not list |
| `make measure DB=...` | utilization with the outline, SLVT share, and clock insertion and SRAM offsets at each corner; `make measure-selftest` runs them on bad inputs |
| `signoff run signoff/rxd.toml --only design,bench` | the testbench alone |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of `NETLIST` (default `build/rxd/final.v`), about 3 minutes and 1 minute |
| `make scan-sim-selftest`, `make reset-sim-selftest` | the same simulations on the bad inputs, which must fail |
| `make build/rxd/dplace.v` | the placed checkpoint written as Verilog, for `NETLIST` until `final.v` exists |

Build results go to `build/`, which may be a link to a cache folder.
