# Wimereux-RXD

Wimereux-RXD is the datagram receive demultiplexer of one port of a 400G RDMA NIC. It takes
validated RoCEv2 unreliable-datagram packets from a 512-bit AXI4-Stream, checks each against its
QP context, takes a receive descriptor from the QP's shared receive queue, writes the 40-byte GRH
and the message into the host buffer over a 512-bit AXI4 write channel, and reports a 32-byte
completion on one of two completion ports. It is built in ASAP7 for a 943 ps core clock with 20
SRAM macros. The base revision is `rxd`. The revision with CQ event moderation, `rxd_em`, will
keep the same outline and pins.

![Routed base revision](doc/images/routed.png)

The picture is the routed base revision in the derived outline (184.95 x 295.92 um), from the
final database of the flow of commit 7104fd1 (`runs/eco_carryover.rst`), reduced by `make
routed-picture`. Wires and fill are hidden, so that the four SRAM columns, the west band and south
strip of logic, and the placement density show. The signal pins are marked in red on the west,
east, north and south edges.

## Status

RTL freeze: commit 1846479. Later RTL changes need a reason from a report, a review or a failing
test. The die is 184.95 x 295.92 um (width by height), derived in the plan (section Outline on
the routed base) from the first pass's routed base.

The block is not signed off. The last complete `make signoff NUM_THREADS=12` ran from a clean clone
at commit be0a350 (`runs/make_signoff.rst`) and gave SIGNOFF FAIL. Routing, DRC, LVS, IR drop,
power, the gate-level bench, coverage, mutants and the bench goals passed there, and `make views`
wrote the hand-off views from that build.

The latest layout with sign-off figures is the base built with the flow of commit 7104fd1 in the
cached build folder (a later one, the LVT base through the ECO and finish stages of 1ef0640, has
only the flow's own figures, given below and in the target rows): detailed route (no violation, `runs/droute_memory.rst`), the ECO stage on its extracted
wires with a new route in the kept guides, fill, extraction and GDS (`runs/eco_carryover.rst`).
Its figures in the table below come from the flow's final report, `make final-slack`, and
`signoff run --only slack,clocks,electrical` on it; rows that name another commit come from the
runs they name. Its routed database before the ECO gave the wire correlation of
`runs/wire_correlation.rst`: -18.0 ps estimated against -53.9 ps extracted, lost on long nets of
M3, M5 and M7, whose capacitance per micron the fit puts 15 to 47% above the platform's.

Since commit e55d50f the SRAM branch takes a delay chain ahead of its root and a 48 ps lead
(`runs/sram_delay_chain.rst`), and the global-route stage estimates wires with the fitted layers
and repairs setup to 15 ps. Rebuilt from synthesis with it, the base's clock-tree stage gave
-12.0 ps with 832 hold buffers (2,841 before), and its global route +11.8 ps at SS, hold +5.0 ps,
1,397 hold buffers (2,865), 49.8% and 31 slew misses on the guides, with the SRAM pins 57.0 ps
ahead of the flop mean and 9.9 ps apart at FF. Its detailed route ended clean in 9 iterations,
but extracted it misses setup by 72.4 ps at SS. The tree's nets carry less capacitance than the
signal nets' layer figures give them, which puts the estimated clock 26 ps late on average at SS;
with figures of their own (`make probe-clock-estimate`) the mean agrees within 2 ps, but the worst
slack does not move (+10.6 ps), because the paths are lost elsewhere: on weak gates that drive long
nets near the slew limit (65 ps on the worst path), and on flops at the two ends of the routed
tree's spread, 62.5 ps at SS between the 1st and 99th percentiles against 41 ps estimated
(`runs/wire_correlation.rst`). The drop, rebuilt with it, reached global route at -49.2 ps (19
endpoints, clock-gate enables), hold +5.2 ps, 761 hold buffers and 51.6%.

Since commit d4639b1 the clock gates and leaf buffers are LVT like the tree buffers and the flops
(`runs/clock_gate_flavour.rst`): on the routed base of e55d50f the swap alone raised the enables'
worst setup from -33.8 to -1.9 ps. The base rebuilt from synthesis with it reached global route at
+9.2 ps at SS, hold +4.0 ps, with 879 hold buffers (1,397), 49.7% and 9 slew misses, the SRAM pins
56.5 ps ahead and 7.9 ps apart at FF (33.4 ps apart at SS, 42.7 before); its detailed route ended
clean (1 hour 57 minutes of routing, 35.8 GB), and extracted it misses setup by 71.7 ps at SS,
on the staging write data from `beat_data[6]`; the SRQ write gate's enables still miss by
33.3 ps, their routed capture clock about 40 ps earlier than estimated (its ECO stage is below). The
drop's rebuild with it did not reach the end of its global route. An ECO route
among the kept wires of unchanged nets ran out of memory in its first iteration
(`runs/eco_carryover.rst`), so the ECO stage still routes the whole block again in the kept
guides.

Since commit 60be72c the global-route estimate's layer resistance carries the detailed wires'
vias (11 a net, which the guides lack; `runs/wire_correlation.rst`, section Resistance and the
detailed wires' vias). On the LVT base's routed database this took the estimate from +9.2 to
-49.3 ps against -71.7 ps extracted, and its mean error on the worst endpoints to under 1 ps.
Rebuilt from the clock-tree checkpoint with it, the base's global route gave -10.5 ps at SS, hold
+5.0 ps, 933 hold buffers and 49.8%, and its detailed route (clean, 1 hour 39 minutes, 35.0 GB)
-51.4 ps extracted: the error left is a spread of about 26 ps an endpoint, not a bias. The drop,
rebuilt the same way, reached global route at -279.0 ps, its SRAM lead spent by the branch's trims
and its hold repair then loading nets on the rotator's paths: open, not routed.

The ECO stage of 1ef0640 on the routed LVT base repaired to +0.1 ps in its own view and came out
at -63.7 ps after its new route, with hold met at every corner in both modes, `shift` setup at
+11.8 ps and the SRAM lead at 41.5 ps (45 needed) (`runs/eco_carryover.rst`). Its repairs read the
SPEF with no wire estimate set up (EST-0027), so the nets that they made or changed counted with
no wire. Setting up an estimate before the extraction, first from the guides (fc1cc29)
and then from the placement, stopped the stage four times on the routed base of 60be72c, the last
two in the incremental global route that the repairs update (GRT-0228, GRT-0703;
`runs/eco_carryover.rst`), so the stage is back in its form of 1ef0640 and this cause is open.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle | `bench_rx_beats_per_cycle`, sign-off's goals |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle | `bench_datagrams_per_cycle`, same |
| At most 16 cycles header to first write | 15 (IPv6; 14 for IPv4 at commit 1846479) | `bench_header_to_write_cycles`, sign-off's goal |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | -38.7 ps worst setup slack in `func` at SS, 115 of 47,210 endpoints (TNS -1.10 ns), worst `u_qp_lookup.request_fresh` into the enables of the SRQ write gate's copies, on the final database of the flow of 7104fd1, sign-off's slack and the flow's final slack alike; TT (+91.4 ps) and FF (+141.2 ps) meet setup. Global route of e55d50f: +11.8 ps at SS estimated, -72.4 ps extracted once routed. The flow's final slack on the LVT base after the ECO stage of 1ef0640: -63.7 ps at SS (356 endpoints), +98.9 ps at TT, +146.5 ps at FF. The base of 60be72c routed: -51.4 ps extracted at SS (flow's report, not through the ECO stage): open | sign-off's slack check, `make final-slack` |
| Hold at every corner, 8 ps uncertainty | met in both modes at every corner on the final database of the flow of 7104fd1: +15.4, +9.8 and +4.5 ps at SS, TT and FF in `func`, +3.3 ps at FF in `shift` | sign-off's slack check |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings pass | sign-off's crossings, constrained and sdc checks |
| Modes `func` and `shift` (100 MHz) | both timed at every corner on the final database of the flow of 7104fd1; `shift` misses setup at SS by 2.0 ps on one path (`u_regs.held_word[1]` to `u_regs.core_rdata[7]`) and meets hold; on the LVT base after the ECO stage of 1ef0640 `shift` meets setup (+11.8 ps at SS) and hold (+3.5 ps at FF) by the flow's final slack, not by sign-off: open | sign-off's slack check |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; all 2,559 `clk` port registers inside the 47.2 ps window at every corner in `func` on the final database of the flow of 7104fd1 (worst 34.8 ps at SS), and the 82 `reg_clk` ones inside 250 ps | sign-off's clocks check |
| Clock-pin slew at most 60 ps at TT | 66.2 ps, 71 of 21,440 pins over, worst `u_steer.g_stage_bank[1].slot[174]`, on the final database of the flow of 7104fd1 (144 pins and 151.4 ps at 226d172); not analysed yet: open | sign-off's clocks check |
| Liberty slew and capacitance limits | 15 pins over the 320 ps slew limit at SS and 2 at TT and FF, worst 373 ps at the D pin of `u_steer.g_stage_bank[1].g_half[0].u_sram.write_data[39]`; no pin over the capacitance limit, on the final database of the flow of 7104fd1: open | sign-off's electrical check |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | 50.2% of the free core of 184.95 x 295.92 um on the final database of the flow of 7104fd1, by the flow's final report (window 50 to 54%; `make measure-utilization` not run on it); 49.8% at the global route of e55d50f | the flow's final report, `doc/plan.rst` |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Signal routing M1 to M7 | routed on M2 to M7, 1,163,563 um of wire and 1,187,962 vias, no open, short or rule violation, on the routed database of 226d172 | sign-off's routing check |
| DRC and LVS | the kit's deck finds nothing in the GDS; LVS traced every pin (no device deck in the kit) | sign-off's drc and lvs checks |
| Static IR drop at most 3% per rail | 1.14% on VDD and 1.15% on VSS at 162.9 mW (TT workload) | sign-off's ir and power checks |
| SLVT at most 35% of cells | 6.5% by the flow's final report on the final database of the flow of 7104fd1 (8.8% by `make measure-vt-share` at 226d172) | the flow's final report |
| About 48,000 cells (the specification's estimate) | 90,281 synthesized cells at `NUM_CQ` = 48, against the plan's calibrated size of about 90,000; the locked figure (180,000) is only a ceiling; 106,373 instances after routing at 226d172, fill aside | sign-off's size check, `runs/make_signoff.rst` |
| 20 SRAM macros | 20 placed, their LEF, Liberty and models agree | sign-off's macros check |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | 45.9 ps ahead and 9.1 ps apart at FF (85.0 and 25.3 ps at SS) on the final database of the flow of 7104fd1, by the finish stage's clock report; `make measure-clock` not run on it | the finish stage's clock report |
| Coverage 90% of lines and branches | 100% lines, 99.41% branches | sign-off's coverage check, also in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic; the five survivors change no port under the inputs the interface allows (design review, section Surviving mutants). The drop's draw leaves the same five since the `srq` run's sweep of every SRQ (b400630) catches its mutant 95 | sign-off's mutants check, also in CI for the base |
| Equivalence of layout netlist and RTL | `equiv` proved every register of the final database of the flow of 7104fd1 against the synthesized netlist (its only failure was a pending row that nothing failed under); `rtl` was not run on it: open | sign-off's equiv check, `runs/eco_carryover.rst` |
| Every scan chain shifts in `shift` mode | 16 of 16 chains pass on the final netlist of 226d172 | `make scan-sim` |
| No control output unknown after reset | passes on the same final netlist | `make reset-sim` |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order:

- The routed tree's spread at SS (62.5 ps between the 1st and 99th percentiles, 41 ps
  estimated; aim 40): each stage of the tree adds 1 to 2.4 ps of error once routed, with one sign
  along a branch (`runs/wire_correlation.rst`). Then the ECO stage, finish and a whole
  `make signoff` from a clean checkout.
- The clock gates and leaf buffers move to the flops' flavour (`runs/clock_gate_flavour.rst`):
  on the routed base the enables' worst setup goes from -33.8 to -1.9 ps. The base is being
  rebuilt with it.
- Setup after the ECO: its repairs took the base from -53.9 ps to +0.1 ps in their own view, but
  the new route that follows them, in the same guides, left -38.7 ps (`runs/eco_carryover.rst`),
  and the route costs about 3 hours. A route among the kept wires of the unchanged nets passed
  39 GB in its first iteration and was stopped. The worst routed paths run through weak gates
  driving long nets near the slew limit, where a few fF of extraction cost tens of ps.
- Slew at the D pins of two staging write registers (`write_data[39]` of banks 0 and 1), 373 ps at
  SS, and the `shift` path `u_regs.held_word[1]` to `u_regs.core_rdata[7]` (-2.0 ps at SS).
- The clocks check (clock-pin slew at TT, port-register skew) on a routed database of the current
  flow; at 226d172 144 clock pins were over 60 ps at TT.
- The SRAM branch at SS: the trims balance the fast corner, and the steerer's branches, with more
  wire, lie up to 42.7 ps earlier at SS than the others (`runs/sram_delay_chain.rst`), which puts
  about 520 hold buffers on SRAM read data at global route. The total (1,397) is within the aim of
  3,000.
- Input hold: 459 hold buffers on `rx_tdata` and 150 on `df_rsp_desc`, whose minimum input delay
  is 0 ps against the mean register arrival.
- Utilization: 49.8% at global route of e55d50f, at the bottom of the base window of 50 to 54%.
  The outline may be derived once more, smaller, from the closed base.
- The surviving mutants 5, 15, 18, 105 and 107 change no port under the inputs that the interface
  allows; the argument is in the design review (section Surviving mutants).
- The event-moderation drop: its RTL and testbench are patches in `eco/` (reviewed plan, design
  review rows E1 to E5). Its testbench passes on the patched RTL in CI, with 100% of lines and
  99.45% of branches, and its mutants run caught 27 of 30 and 18 of 20 with the base's five
  survivors. It adds about 3,900 synthesized cells (95,402 against 91,482 at 289e82e). At b89bbd8
  it reached global route at -5.9 ps with 1,112 hold buffers and 51.6% in the base's outline, its
  SRAM pins 41.4 ps ahead at FF (under 45). Its 20 macros stand where the base's do (`make
  check-floorplan-em`, which fails on a copy with one macro moved). `make signoff` now signs off
  both revisions. The drop's routing and sign-off, the views of both revisions and release 1.0
  are not done.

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
| `eco/` | the final RTL drop as patches on the base: `rxd_em_rtl.patch` for the RTL, and the bench's patch beside it |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review and integration notes |
| `runs/` | run table and records |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, GNU make, KLayout (for the GDS) and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The detailed route
and the ECO route run with jemalloc, from the Debian package `libjemalloc2`. The netlist
simulations need Icarus Verilog 12 or later and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain. The design is one flat level, so
sign-off's timing is its flat timing and no timing across a hierarchy is needed.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the flow through global placement with its checks; the floorplan check and its failing cases; `signoff --early` on the placed database. The goals (the bench figures and the outline) are judged in the whole run, because the outline's goal needs a legal placement |
| `make dplace` | synthesis through detailed placement; stages rerun only when their inputs' content changes |
| `make cts`, `make groute`, `make droute`, `make gds` | the flow on through the clock tree, global route, detailed route, and the ECO stage, fill, extraction and GDS |
| `make signoff` | both revisions: the whole flow to GDS for the base and then for the drop, `signoff run signoff/rxd.toml --record` and `signoff run signoff/rxd_em.toml --record`, and the project's own checks on each (`scripts/own_checks.sh rxd`, `scripts/own_checks.sh rxd_em`), which fail only on a miss that `signoff/pending` does not list |
| `make eco` | the ECO stage on the routed database, between `droute` and `finish`: extraction, SRAM lead and spread trims, design rule, setup and hold repair on the extracted wires, new guides for the changed nets alone, and a new route in the kept guides in a session of its own (`runs/kept_guides.rst`) |
| `make hold-sources` | the hold buffers of a checkpoint (`HOLD_STAGE`, default `groute`) counted by the start of their chain: a macro or register output or an input port |
| `make correlate` | on a routed checkpoint (`CORRELATE_STAGE`, default `droute`), each net's wires as the global-route estimate and as the extraction give them, each layer's guide and wire length, the worst setup endpoints in both views, and a fit of each layer's R and C to the extraction; `python3 scripts/correlate_rc.py TABLE --write flow/layer_rc.tcl` writes the fit for the global-route stage's estimate; `make correlate-selftest` runs the fit and the clock probe's scripts on bad inputs |
| `make probe-clock-estimate` | after `make correlate`: the clock nets' own layer figures (`scripts/correlate_rc.py --nets clock`), the flop clock arrivals with the global-route estimate, with the clock nets estimated with their own figures, and extracted, and the error that each stage of the tree adds (`runs/wire_correlation.rst`) |
| `make probe-wire-delay` | after `make correlate`: the worst setup paths of the extraction read again in the global-route estimate with each layer-figure file of `PROBE_LAYER_RC`, split into wire and cell arcs (`scripts/wire_delay_arcs.py`, `runs/wire_correlation.rst`) |
| `make probe-clock-flavour` | after `make correlate`: the routed timing with the clock gates and leaf buffers in the regular flavour and swapped to the flops' (`runs/clock_gate_flavour.rst`) |
| `make final-slack` | setup and hold at every corner and mode on the final database, each corner in a session of its own as sign-off times it; part of `make signoff` |
| `make views` | the hand-off views of the routed block in `build/rxd/views`: GDS, LEF, a Liberty model for each corner, netlist, SPEF, both SDC files and the pin order (`doc/integration.rst`) |
| `make measure DB=...` | utilization with the outline, SLVT share, and clock insertion and SRAM offsets at each corner; `make measure-selftest` runs them on bad inputs |
| `signoff run signoff/rxd.toml --only design,bench` | the testbench alone |
| `make em-src` | the final RTL drop's sources in `build/rxd_em/src`: the base's `rtl`, `tb`, `sim`, `model` and `design.json` with every `eco/rxd_em_*.patch` applied in name order; `signoff run signoff/rxd_em.toml --only design,bench` then runs the testbench on them |
| `make em-dplace`, `make em-gds`, ... | any stage of the drop on its patched sources in `build/rxd_em`, with the base's settings, outline, macro placement and pins; built through global route so far |
| `make check-floorplan-em`, `make check-floorplan-em-selftest` | the floorplan check on the drop's placed database, with every macro compared with the base's final database; and the same on a copy of the base with one macro moved, which must fail |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of `NETLIST` (default `build/rxd/final.v`), about 3 minutes and 1 minute |
| `make scan-sim-selftest`, `make reset-sim-selftest` | the same simulations on the bad inputs, which must fail |
| `make build/rxd/dplace.v` | the placed checkpoint written as Verilog, for `NETLIST` until `final.v` exists |

Build results go to `build/`, which may be a link to a cache folder.

The whole flow to GDS took 4 hours 42 minutes at 12 threads from a clean clone at be0a350
(`runs/make_signoff.rst`). With the flow of 7104fd1 at 8 threads the detailed route took 2 hours
25 minutes of routing and 35.2 GB at most with jemalloc (`runs/droute_memory.rst`), and the ECO
stage with its new route 3 hours 24 minutes and 35.7 GB at 7 threads (`runs/eco_carryover.rst`);
neither fits beside another detailed route on the 47 GB machine. The global-route stage of
e55d50f took 55 minutes. A full `signoff run` took 47 minutes at `-j 12`.
