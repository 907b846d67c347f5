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
final database of the flow of commit 3185335 on the current RTL (`runs/completion_ports.rst`),
reduced by `make routed-picture`. Wires and fill are hidden, so that the four SRAM columns, the
west band and south strip of logic, and the placement density show. The signal pins are marked in
red on the west, east, north and south edges.

## Status

RTL freeze: commit 1846479. Later RTL changes need a reason from a report, a review or a failing
test. The RTL differs from the freeze in the completion ports, which take a completion only while
they present none, and in the P_Key check, in which a key portion of 0 matches nothing
(`runs/completion_ports.rst`). The die is 184.95 x 295.92 um (width by height), derived in the plan
(section Outline on the routed base).

The final databases are the base's of 3185335, which the flow of e17de25 makes again with the same
checksums, and the drop's of e17de25 (`runs/completion_ports.rst`). Both were laid out from
synthesis with the flow of 43291bb to the detailed route, the ECO stage of 4826524 and the flavour
swaps of e17de25, and the rows below that name a layout come from them. Every ECO script of the flow
is part of this layout.

Both final databases give SIGNOFF PASS in sign-off's whole runs (`runs/signoff_completion_ports.txt`),
made on the databases in the build cache: the base with the configuration of 4464ff7 (28 checks
passed), the drop with that of e10d05e (29 checks passed). The hand-off views of both are
committed in `views/` and pass sign-off's rebuilt check (`--only rebuilt`, 4 of 4 items each). Both
revisions meet setup and hold at every corner in both modes by the flow's final slack (base +3.9 ps
of setup at SS and +2.9 ps of hold at FF, drop +3.9 ps and +2.5 ps). Of the project's own checks
only the base's utilization fails (48.8%, listed in `signoff/pending`). The last complete
`make signoff NUM_THREADS=12` from a clean clone ran at commit be0a350 on the earlier RTL
(`runs/make_signoff.rst`) and gave SIGNOFF FAIL; the current layouts were made stage by stage in
the build cache, not by one `make signoff` from a clean clone. Rows that name no layout hold for
the current RTL.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle, both revisions | `bench_rx_beats_per_cycle`, sign-off's goals |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle, both revisions | `bench_datagrams_per_cycle`, same |
| At most 16 cycles header to first write | 15 (IPv6), both revisions | `bench_header_to_write_cycles`, sign-off's goal |
| Completions in datagram order at the pins | checked in every run of both revisions, and by `order_held` and `order_port1` | the testbench |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | met on both final databases: base +3.9 ps at SS (TT +139.3 ps, FF +185.7 ps), drop +3.9 ps at SS (TT +135.7 ps, FF +186.3 ps), by the flow's final slack; sign-off's slack check passes every setup item of both | sign-off's slack check, `make final-slack` (`runs/completion_ports.rst`) |
| Hold at every corner, 8 ps uncertainty | estimate, with typical-only SRAM views. Base: met at every corner in both modes on its final database of 3185335 (+4.1, +7.3 and +2.9 ps at SS, TT and FF by the flow's final slack; sign-off's slack check passes 48 of 48). Drop: met at every corner in both modes on its final database of e17de25 (+3.1, +10.1 and +2.5 ps at SS, TT and FF by the flow's final slack; sign-off's slack check passes 48 of 48) | sign-off's slack check, `make final-slack` |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings pass in both modes, both revisions (the reset synchronizers listed in the shift mode too) | sign-off's crossings, constrained and sdc checks |
| Modes `func` and `shift` (100 MHz) | both timed at every corner. `shift` times `scan_en` against its 2.5 ns budget to every scan enable and clock-gate test enable, and the capture paths at 100 MHz; on both final databases `shift` meets setup at every corner (+45.4 ps for the base and +27.0 ps for the drop at SS, by the flow's final slack) | sign-off's slack check, `runs/completion_ports.rst` |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; every port register inside its window at every corner on both final databases (sign-off's clocks check: 16 of 16 items each) | sign-off's clocks check |
| Clock-pin slew at most 60 ps at TT | no clock pin over 60 ps at TT on either final database, by sign-off's clocks check: at most 59.4 ps for the base and 59.2 ps for the drop | sign-off's clocks check |
| Liberty slew and capacitance limits | no pin over the slew or capacitance limit at any corner on both final databases, by sign-off's electrical check (13 of 13 items each) | sign-off's electrical check |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | 1.6000 tall to wide. Base 48.8% of the free core on its final database of 3185335, under the window of 50 to 54% (about 1,800 cells fewer than the RTL that set the outline): open, listed; drop 50.9% | `make measure-utilization`, `doc/plan.rst` |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Drop keeps the base's macro placement | the drop's 20 macros stand where the base's do on both final databases, by the drop's own check `rxd_em.base_macros` | `make check-macros-em` |
| Signal routing M1 to M7 | routed on M2 to M7, no open, short or rule violation, on both final databases (5 of 5 items each) | sign-off's routing check |
| DRC and LVS | the kit's deck finds no marker beyond the rules that stock blocks break in the GDS of either final database (drc 3 of 3 items each, on 114 of the die's 570 windows), and lvs traces every pin to the cells (7 of 7 items each; no device deck in the kit) | sign-off's drc, lvs, grid, power and parasitics checks (`runs/signoff_completion_ports.txt`) |
| Static IR drop at most 1.5% per rail in the block (half of the 3%, `doc/integration.rst`, section Power) | estimate, with typical-only SRAM views: at most 1.15% (8.03 mV) at 157.8 mW for the base and 1.19% (8.32 mV) at 158.8 mW for the drop (TT workload) on the final databases; the IR-drop goal passes for both. Sign-off holds each revision to 1.5% by a goal on `ir_drop_pct` (the locked limit, 3%, can't be set lower in a configuration) | sign-off's ir and power checks and goals |
| SLVT at most 35% of cells | 8.5% (base) and 9.1% (drop) of standard cells on the final databases | `make measure-vt-share` |
| About 48,000 cells (the specification's estimate) | 88,482 synthesized cells at `NUM_CQ` = 48 (92,076 for the drop), against the plan's calibrated size of about 90,000; the locked figure (180,000) is only a ceiling | sign-off's size check |
| 20 SRAM macros | 20 placed, their LEF, Liberty and models agree | sign-off's macros check |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | estimate, with typical-only SRAM views: base at least 54.6 ps ahead and 11.2 ps apart, drop at least 55.3 ps ahead and 13.1 ps apart, at FF on the extracted wires of the final databases | `make measure-clock` |
| Coverage 90% of lines and branches | 100% lines, 99.43% branches (drop 99.48%) | sign-off's coverage check, also in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic, in both revisions; the five survivors (5, 15, 18, 104 and 106 in the base's draw) change no port under the inputs the interface allows (design review, section Surviving mutants), and none changed an output beside the unmutated design in 18 runs of either revision (mutant 18's stale state never arose in them) | sign-off's mutants check, also in CI for the base; `make mutant-compare` |
| Equivalence of layout netlist and RTL | `equiv` and `rtl` prove every item of both final databases in functional mode (`scan_en` held at 0) | sign-off's equiv and rtl checks |
| Every scan chain shifts in `shift` mode | 16 of 16 chains passed on both final netlists | `make scan-sim` |
| No control output unknown after reset | passed on both final netlists | `make reset-sim` |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order:

- Utilization: in this outline the base fills 48.8% and the drop 50.9% of the free core, against
  the requirements' 52% and 56%. The derivation on both final databases
  (`DB=build/rxd/final.odb DROP_DB=build/rxd_em/final.odb openroad -exit scripts/derive_outline.tcl`)
  gives a die of 180.90 x 289.44 um, where the base would sit at 52.6% and the drop at 54.9%. Both
  revisions must be laid out again in it, with the same pins on each.
- `make signoff` of both revisions from a clean checkout on the current RTL: the layouts above
  were made stage by stage in the build cache, and sign-off's whole runs were made on them there.
  At the stage times of this layout the flow takes about six hours a revision to GDS, and the two
  routes can't run side by side, so the whole command takes about 15 hours. A clean clone of
  20ffcfb, started as `make signoff NUM_THREADS=8` in an empty build folder, remade synthesis
  through the clock tree with checkpoints equal byte for byte to the build cache's; its global
  route gave the same log and summary, but its checkpoint differs in bytes from the cache's, and
  the run was stopped in the detailed route.
- Release 1.0 (`signoff run --release`), which needs the utilization above closed.
- The global-route stage's SRAM trims chase the latest macro: a trim on a pin 5 to 10 ps ahead
  puts it past the others, and the next round trims every other pin to it
  (`runs/groute_margins.rst`). The ECO stage's balance to a target mends it on the routed wires;
  the global-route stage should balance the same way.
- Mutant 18 (19 in the drop's draw) never changes internal state in the bench's runs, so its
  side-by-side simulation shows nothing; only the design review's argument covers it.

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
| `views/` | the hand-off abstract and timing models of both revisions, as `make views` and `make em-views` write them |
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
| `make eco2` | the ECO stage's second pass (`ECO_PASS=2`) on the first pass's route, between `eco` and `finish`: where that route meets setup, hold, slew and capacitance in the stage's view, `eco2` is a copy of `eco`; otherwise the same trims and repairs (design rules only where a miss is left, at no margin) and a new route |
| `make swap` | the ECO stage's last step, between `eco2` and `finish`, in three sessions. At TT alone, the driver of each clock net with a register clock pin over 60 ps goes one threshold-voltage flavour faster (`flow/eco_swap_clock.tcl`, `reports/swap_clock.txt`). At the slow and fast corners, the worst setup path under 3 ps and the worst hold path under 2 ps take, one cell at a time, another flavour of the same cell, and a hold path with no data cell left takes a faster flavour on up to three cells of its capture clock (`flow/eco_swap.tcl`, `reports/swap.txt`); a swap that costs the other check stays undone. The flavours of a cell have the same size and pins, so no wire moves, and the swaps are made on the second pass's database as the router left it (`flow/eco_swap_apply.tcl`) |
| `make hold-sources` | the hold buffers of a checkpoint (`HOLD_STAGE`, default `groute`) counted by the start of their chain: a macro or register output or an input port |
| `make correlate` | on a routed checkpoint (`CORRELATE_STAGE`, default `droute`), each net's wires as the global-route estimate and as the extraction give them, each layer's guide and wire length, the worst setup endpoints in both views, and a fit of each layer's R and C to the extraction; `python3 scripts/correlate_rc.py TABLE --write flow/layer_rc.tcl` writes the fit for the global-route stage's estimate; `make correlate-selftest` runs the fit and the clock probe's scripts on bad inputs |
| `make probe-clock-estimate` | after `make correlate`: the clock nets' own layer figures (`scripts/correlate_rc.py --nets clock`), the flop clock arrivals with the global-route estimate, with the clock nets estimated with their own figures, and extracted, and the error that each stage of the tree adds (`runs/wire_correlation.rst`) |
| `make probe-wire-delay` | after `make correlate`: the worst setup paths of the extraction read again in the global-route estimate with each layer-figure file of `PROBE_LAYER_RC`, split into wire and cell arcs (`scripts/wire_delay_arcs.py`, `runs/wire_correlation.rst`) |
| `make probe-clock-flavour` | after `make correlate`: the routed timing with the clock gates and leaf buffers in the regular flavour and swapped to the flops' (`runs/clock_gate_flavour.rst`) |
| `make final-slack` | setup and hold at every corner and mode on the final database, each corner in a session of its own as sign-off times it; part of `make signoff` |
| `make views`, `make em-views` | the hand-off views of the routed block in `build/rxd/views` or `build/rxd_em/views`: GDS, LEF, a Liberty model for each corner, netlist, SPEF, both SDC files and the pin order (`doc/integration.rst`); the LEF and Liberty files are committed in `views/rxd` and `views/rxd_em`, and sign-off's rebuilt check holds them equal to the built ones |
| `make measure DB=...` | utilization with the outline, SLVT share, and clock insertion and SRAM offsets at each corner; `make measure-selftest` runs them on bad inputs |
| `signoff run signoff/rxd.toml --only design,bench` | the testbench alone |
| `make em-src` | the final RTL drop's sources in `build/rxd_em/src`: the base's `rtl`, `tb`, `sim`, `model` and `design.json` with every `eco/rxd_em_*.patch` applied in name order; `signoff run signoff/rxd_em.toml --only design,bench` then runs the testbench on them |
| `make em-dplace`, `make em-gds`, ... | any stage of the drop on its patched sources in `build/rxd_em`, with the base's settings, outline, macro placement and pins |
| `make check-floorplan-em`, `make check-floorplan-em-selftest` | the floorplan check on the drop's placed database, with every macro compared with the base's final database; and the same on a copy of the base with one macro moved, which must fail |
| `make check-macros-em`, `make check-macros-selftest` | every macro of the drop's final database compared with the base's final database, the drop's own check `rxd_em.base_macros` in `make signoff`; and the same comparison of the base with a copy that has one macro moved, which must fail |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of `NETLIST` (default `build/rxd/final.v`), about 3 minutes and 1 minute |
| `make scan-sim-selftest`, `make reset-sim-selftest` | the same simulations on the bad inputs, which must fail |
| `make mutant-compare`, `make mutant-compare-selftest` | each surviving mutant of `tests/cases/mutants` simulated beside the unmutated design over the bench's runs and six more random seeds, every output compared at both edges of both clocks (about 12 minutes at 6 jobs); and the same on bad mutants, which must fail |
| `make build/rxd/dplace.v` | the placed checkpoint written as Verilog, for `NETLIST` until `final.v` exists |

Build results go to `build/`, which may be a link to a cache folder.

The whole flow to GDS took 4 hours 42 minutes at 12 threads from a clean clone at be0a350
(`runs/make_signoff.rst`). With the flow of 7104fd1 at 8 threads the detailed route took 2 hours
25 minutes of routing and 35.2 GB at most with jemalloc (`runs/droute_memory.rst`), and the ECO
stage with its new route 3 hours 24 minutes and 35.7 GB at 7 threads (`runs/eco_carryover.rst`);
neither fits beside another detailed route on the 47 GB machine. The global-route stage of
e55d50f took 55 minutes. A full `signoff run` took 47 minutes at `-j 12`.
