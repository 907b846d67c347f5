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
build of commit 226d172 (`runs/routed_eco.rst`), reduced by `make routed-picture`. Wires and fill
are hidden, so that the four SRAM columns, the west band and south strip of logic, and the
placement density show. The signal pins are marked in red on the west, east, north and south
edges.

## Status

RTL freeze: commit 1846479. Later RTL changes need a reason from a report, a review or a failing
test. The die is 184.95 x 295.92 um (width by height), derived in the plan (section Outline on
the routed base) from the first pass's routed base.

The block is not signed off. The last complete `make signoff NUM_THREADS=12` ran from a clean clone
at commit be0a350 (`runs/make_signoff.rst`) and gave SIGNOFF FAIL. Routing, DRC, LVS, IR drop,
power, the gate-level bench, coverage, mutants and the bench goals passed there, and `make views`
wrote the hand-off views from that build.

The latest layout is the base rebuilt from synthesis in the cached build folder with the flow at
commit 226d172 (`runs/routed_eco.rst`): placement, the flow's own clock tree, global route,
detailed route, the ECO stage on the extracted wires with a whole new route, fill, extraction and
GDS. Its figures below come from the flow's final report, `make final-slack` and a partial sign-off
run (`signoff run --only slack,clocks,electrical,rtl,equiv,routing,antenna,parasitics,placement`)
on it, and the own checks. Rows of the table below that name no commit come from be0a350's run.
Since then both revisions were rebuilt from synthesis with the flow and RTL at commit 289e82e
(`runs/rebuilt_base.rst`): the ungated ingress slice, clock clusters cut at 60 um, the ECO stage
that keeps the routed guides and the shift reading of the final slack (`runs/kept_guides.rst`).
The base reached global route at -38.3 ps (10 endpoints) with 3,317 hold buffers and 50.3%, its
flops within 33.0 ps at SS and 21.2 ps at FF after the clock-tree stage and 42.0 and 21.9 ps at
global route. Its detailed route ended clean after 33 iterations in 3 hours 29 minutes (40.5 GB), most of
it on the last 59 violations; it has not yet been extracted. The drop reached global route
at -4.8 ps (3 endpoints), hold +0.1 ps, 1,277 hold buffers and 51.6%; it has not been routed.
Since commit b89bbd8 the global-route stage trims the SRAM branch on the guides before its timing
repair (`runs/sram_groute.rst`). Rebuilt from synthesis with it, the base reached global route at
-18.0 ps (9 endpoints) with 2,865 hold buffers and 50.2%, its SRAM pins 49.6 ps ahead of the flop
mean and 8.2 ps apart at FF, and the drop at -5.9 ps (4 endpoints) with 1,112 hold buffers and
51.6%, its SRAM pins 41.4 ps ahead and 11.8 ps apart. Neither has been routed with it yet.

What the run at 226d172 found:

- Nets named like their cells lost every wire when the SPEF was read back, in the flow and in
  sign-off alike. This, not the wires, had made the routed clock of 3deb8bc look 83 ps fast and
  the SRAM pins late. Read with every wire, the routed clock follows the estimate on M5 within
  6 ps (`runs/clock_tree.rst`, section Routed). The ECO and finish stages rename such nets, and the
  buffer insertions that made them take distinct names since commit 289bee0.
- After the clock tree the flops lay within 35.2 ps at SS and 26.3 ps at FF (1st to 99th
  percentile), within the aims at SS and 1.3 ps over at FF, with 2,224 hold buffers. Routed, they
  lay within 41.1 and 33.2 ps at global route.
- Routed and extracted, setup missed by 101.5 ps, mostly at the steerer's selects into the
  rotator. The ECO stage repaired it to -39.1 ps in its own view, but it then had to route the
  whole block again (a route among the kept wires ran out of memory at 47.7 GB), and the final
  database misses setup by 85.1 ps at SS. Its SRAM trims overshot on the new route, so the SRAM
  lead fell to 24.3 ps at FF.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle | `bench_rx_beats_per_cycle`, sign-off's goals |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle | `bench_datagrams_per_cycle`, same |
| At most 16 cycles header to first write | 15 (IPv6; 14 for IPv4 at commit 1846479) | `bench_header_to_write_cycles`, sign-off's goal |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | -85.1 ps worst setup slack in `func` at SS, 437 endpoints, on the routed database of 226d172, the flow's and sign-off's slack alike; TT and FF meet setup: open | sign-off's slack check, `make final-slack` |
| Hold at every corner, 8 ps uncertainty | -9.8 ps at FF (108 endpoints, `beat_data` into the parser's hold registers); SS (+3.1 ps) and TT (+2.0 ps) meet hold, on the same database: open | same |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings pass | sign-off's crossings, constrained and sdc checks |
| Modes `func` and `shift` (100 MHz) | both timed at every corner on the routed database of 226d172; `shift` meets setup and misses the same hold (sign-off holds `scan_en` low for hold) and slew items as `func` | sign-off's slack, electrical and clocks checks |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; every port register inside the 47.2 ps window at every corner on the routed database of 226d172 (514 outside at be0a350) | sign-off's clocks check |
| Clock-pin slew at most 60 ps at TT | 151.4 ps, 144 pins over, worst behind a copy of a staging slot gate (`u_steer.g_stage_bank[3].slot[355]`), on the routed database of 226d172 after the ECO's whole new route (32 pins and 63.0 ps at 3deb8bc, 237.7 ps at be0a350); not yet analysed: open | sign-off's clocks check |
| Liberty slew and capacitance limits | 154 pins over the slew limit at SS, 15 at TT and 9 at FF, worst on an `rx_tdata` input net; no pin over the capacitance limit, on the same database: open | sign-off's electrical check |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | the routed base fills 49.6% of 184.95 x 295.92 um, window 50 to 54%: open | `make measure-utilization`, `doc/plan.rst` |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Signal routing M1 to M7 | routed on M2 to M7, 1,163,563 um of wire and 1,187,962 vias, no open, short or rule violation, on the routed database of 226d172 | sign-off's routing check |
| DRC and LVS | the kit's deck finds nothing in the GDS; LVS traced every pin (no device deck in the kit) | sign-off's drc and lvs checks |
| Static IR drop at most 3% per rail | 1.14% on VDD and 1.15% on VSS at 162.9 mW (TT workload) | sign-off's ir and power checks |
| SLVT at most 35% of cells | 8.8% | `make measure-vt-share` on the final database |
| About 48,000 cells (the specification's estimate) | 90,281 synthesized cells at `NUM_CQ` = 48, against the plan's calibrated size of about 90,000; the locked figure (180,000) is only a ceiling; 106,373 instances after routing at 226d172, fill aside | sign-off's size check, `runs/make_signoff.rst` |
| 20 SRAM macros | 20 placed, their LEF, Liberty and models agree | sign-off's macros check |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | 28.3 ps ahead and 44.4 ps apart on the final database, after the ECO's trims and new route (54.5 and 22.8 ps before them): open | `make measure-clock` |
| Coverage 90% of lines and branches | 100% lines, 99.41% branches | sign-off's coverage check, also in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic; the five survivors change no port under the inputs the interface allows (design review, section Surviving mutants). The drop's draw leaves the same five since the `srq` run's sweep of every SRQ (b400630) catches its mutant 95 | sign-off's mutants check, also in CI for the base |
| Equivalence of layout netlist and RTL | `rtl` and `equiv` read the final netlist of 226d172 and prove all but two registers' next states (`hw_wdata[367]`, `u_steer.u_w_slice.hold_data[432]`), which the tree stage's scan reorder changed when it moved a scan-out buffer that repair had shared with functional loads. With the fix (b0275a9), `equiv` proves every register on the tree stage of the same placement; the layout has not been rebuilt past it: open | sign-off, `runs/routed_eco.rst` |
| Every scan chain shifts in `shift` mode | 16 of 16 chains pass on the final netlist of 226d172 | `make scan-sim` |
| No control output unknown after reset | passes on the same final netlist | `make reset-sim` |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order:

- A whole `make signoff` from a clean checkout with the flow's fixes since 226d172 (distinct net
  names for the inserted buffers, the scan-out buffer that keeps `rtl` and `equiv` whole, the
  span cut of clock clusters and the ungated ingress slice, all in main). The copies of the
  steerer's selects and the rotator's step (the worst routed paths at 226d172) are on the branch
  `next-rtl` and have not been placed with the rest; the select copies alone lost 27 ps at
  placement in one trial (`runs/rtl_timing.rst`).
- The detailed route of the rebuilt base took 3 hours 29 minutes, most of it on its last 59
  spacing violations, whose places were not read (`runs/rebuilt_base.rst`).
- The loss from global route to the routed database (-26.7 ps estimated against -101.5 ps
  extracted on the worst path at 226d172, about 38 ps of it on the clock and 34 ps on the data
  wires). `make correlate` compares the global-route estimate with the extraction net by net and
  layer by layer on a routed checkpoint and fits each layer's R and C; it has not yet run on a
  routed database.
- Clock-pin slew after the ECO's new route (144 pins over 60 ps at TT) and slew on an `rx_tdata`
  input net (154 pins at SS), neither analysed yet.
- The ECO stage keeps the routed guides now and routes in a session of its own (38.8 GB at 5
  threads). On 226d172's routed database that carried hold (-1.9 ps) and slew (25 misses) over,
  but setup read -104.8 ps after its route against -39.1 ps in its own view, so the repairs need
  an estimate that agrees with the extraction (`runs/kept_guides.rst`).
- The SRAM branch on the routed and extracted database. Trimmed on the guides, it lies 8.2 ps
  apart at FF (base), but the drop's lead is 41.4 ps, under the 45 ps needed, because no ungated
  tree net near its branch root arrives early enough (`runs/sram_groute.rst`).
- Detailed route memory follows the router's batches, about 30 GB each on this block. jemalloc
  returns each batch's memory and took the peak from 40.5 to 35.2 GB with 8 threads; two detailed
  routes still do not fit side by side (`runs/droute_memory.rst`). The base's route with b89bbd8's
  global route was stopped unfinished at 5 violations.
- Hold buffers: 2,841 of the base's 2,865 come from the clock-tree stage's repair, 1,669 of them on
  the steerer's SRAM read data. They are placed for hold at SS, where the SRAM branch's lead is
  137.9 ps (69.3 ps at FF) while the macros' typical view gives the same read time at both
  corners. A trial of that stage with a 45 ps target left 828 hold buffers, none on SRAM read
  data, but a lead of 43.5 ps at FF, under the 45 ps needed (`runs/sram_groute.rst`). The
  target is not yet changed in the flow.
- Utilization: 49.6% routed, below the base window of 50 to 54%. The outline may be derived once
  more, smaller, from the closed base.
- The surviving mutants 5, 15, 18, 105 and 107 change no port under the inputs that the interface
  allows; the argument is in the design review (section Surviving mutants).
- The event-moderation drop: its RTL and testbench are patches in `eco/` (reviewed plan, design
  review rows E1 to E5). Its testbench passes on the patched RTL in CI, with 100% of lines and
  99.45% of branches, and its mutants run caught 27 of 30 and 18 of 20 with the base's five
  survivors. It adds about 3,900 synthesized cells (95,402 against 91,482 at 289e82e). Rebuilt at
  289e82e in the base's outline (`runs/rebuilt_base.rst`) it placed at -20.6 ps and 48.8%, gave
  -19.4 ps after the clock-tree stage with its flops within 29.2 ps at SS and 14.3 ps at FF, and
  -4.8 ps at global route with 1,277 hold buffers, 51.6% and 37 slew misses; its SRAM pins were
  47.8 ps ahead at FF and 22.2 ps apart. The drop's 20 macros stand where the base's do (`make
  check-floorplan-em`, which fails on a copy with one macro moved). Its routing and sign-off, the
  views of both revisions and release 1.0 are not done.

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
| `make signoff` | the whole flow to GDS, then `signoff run signoff/rxd.toml --record` and the project's own checks (`scripts/own_checks.sh`), which fail only on a miss that `signoff/pending` does not list |
| `make eco` | the ECO stage on the routed database, between `droute` and `finish`: extraction, SRAM lead and spread trims, design rule, setup and hold repair on the extracted wires, new guides for the changed nets alone, and a new route in the kept guides in a session of its own (`runs/kept_guides.rst`) |
| `make hold-sources` | the hold buffers of a checkpoint (`HOLD_STAGE`, default `groute`) counted by the start of their chain: a macro or register output or an input port |
| `make correlate` | on a routed checkpoint (`CORRELATE_STAGE`, default `droute`), each net's wires as the global-route estimate and as the extraction give them, each layer's guide and wire length, the worst setup endpoints in both views, and a fit of each layer's R and C to the extraction; `make correlate-selftest` runs the fit on bad tables |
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
(`runs/make_signoff.rst`). At 226d172 and 8 threads the detailed route took 59 minutes and
39.8 GB at most, and the ECO stage with its whole new route, fill and GDS 1 hour 17 minutes and
42.7 GB (`runs/routed_eco.rst`); both need the 47 GB machine to themselves. A full `signoff run`
took 47 minutes at `-j 12`.
