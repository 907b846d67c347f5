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
test. Since the freeze two faults against the interface specification were mended, each with tests
that fail on the earlier RTL: the completion ports (e6482b4), which now take a completion only
while they present none, so that no completion waits unseen behind a stalled one, and the P_Key
check (eced407), in which a key portion of 0 now matches nothing. The shift mode times `scan_en`
since 43291bb. The die is 184.95 x 295.92 um (width by height), derived in the plan (section
Outline on the routed base) from the first pass's routed base.

The base revision's final database of 3185335 gives SIGNOFF PASS in sign-off's whole run (28
checks passed, `runs/signoff_completion_ports.txt`), made with the configuration of commit 4464ff7
on the databases in the build cache; of the project's own checks on it only utilization fails
(48.8%, listed). The block is not signed off: the drop's whole run gives SIGNOFF FAIL, with slack open on four
hold items (-4.4 ps at FF, listed in `signoff/pending`) and clocks failing on the clock-pin slew
at TT (63.9 ps on 45 clock pins, against 60; listed since); its other 27 checks passed. The last complete `make signoff NUM_THREADS=12` from a clean clone ran at commit
be0a350 on the earlier RTL (`runs/make_signoff.rst`) and gave SIGNOFF FAIL; the current layouts
were made stage by stage in the build cache, not by one `make signoff` from a clean clone.

Both revisions of the current RTL were laid out again from synthesis, with the flow of 43291bb to
the detailed route, the ECO stage of 4826524 and its flavour swaps of 3185335
(`runs/completion_ports.rst`). Rows below that name 3185335 come from those final databases. The
base meets setup and hold at every corner in both modes: +3.9 ps of setup at SS and +2.9 ps of
hold at FF by the flow's final slack, and sign-off's slack check passes all 48 items. The drop
meets setup (+3.9 ps at SS) and misses hold by 4.4 ps at FF and 0.3 ps at TT on two `rx_tdata`
inputs, listed in `signoff/pending`. Rows that name commit 26fc55f come from the final database of
the earlier RTL (`runs/eco_carryover.rst`, section Third form) and stand until a check of the new
layout replaces them. Rows that name no layout hold for the current RTL.

| Target (requirements) | Measured | Source |
|---|---|---|
| 1 beat per cycle sustained | 1.0 beats per cycle, both revisions | `bench_rx_beats_per_cycle`, sign-off's goals |
| 1 datagram every 2 cycles | 0.5 datagrams per cycle, both revisions | `bench_datagrams_per_cycle`, same |
| At most 16 cycles header to first write | 15 (IPv6; 14 for IPv4 at commit 1846479) | `bench_header_to_write_cycles`, sign-off's goal |
| Completions in datagram order at the pins | checked in every run of both revisions, and by `order_held` and `order_port1` | the testbench |
| Core clock 1.06 GHz at SS, 30 ps setup uncertainty | met on both final databases of 3185335: base +3.9 ps at SS (TT +139.3 ps, FF +185.7 ps), drop +3.9 ps at SS (TT +135.0 ps, FF +186.2 ps), by the flow's final slack; sign-off's slack check passes every setup item of both | sign-off's slack check, `make final-slack` (`runs/completion_ports.rst`) |
| Hold at every corner, 8 ps uncertainty | estimate, with typical-only SRAM views. Base: met at every corner in both modes on its final database of 3185335 (+4.1, +7.3 and +2.9 ps at SS, TT and FF by the flow's final slack; sign-off's slack check passes 48 of 48). Drop: -4.4 ps at FF on 2 inputs and -0.3 ps at TT on 1, in both modes, `rx_tdata[505]` and `[504]` to `u_ingress.u_slice.hold_data[570]` and `[569]`, on its final database of 3185335 by the flow's final slack: open (`signoff/pending`) | sign-off's slack check, `make final-slack` |
| `reg_clk` 200 MHz, asynchronous | constrained; crossings pass in both modes, both revisions (the reset synchronizers listed in the shift mode too) | sign-off's crossings, constrained and sdc checks |
| Modes `func` and `shift` (100 MHz) | both timed at every corner. `shift` times `scan_en` against its 2.5 ns budget to every scan enable and clock-gate test enable, and the capture paths at 100 MHz (since 43291bb); on the final databases of 3185335 `shift` meets setup at every corner (+45.4 ps for the base and +27.0 ps for the drop at SS, by the flow's final slack) | sign-off's slack check, `runs/completion_ports.rst` |
| Port budgets (380, 425, 470 ps, 2.0 ns) | in the SDC against the mean clock arrival; every port register inside its window at every corner on both final databases of 3185335 (sign-off's clocks check: 16 of 16 items for the base; for the drop every item but the clock-pin slew) | sign-off's clocks check |
| Clock-pin slew at most 60 ps at TT | no clock pin over 60 ps at TT on the base's final database of 3185335, by sign-off's clocks check. The drop's final database of 3185335 has 45 of 21,807 clock pins over it, at most 63.9 ps (`u_cq_writer.g_slot[6].record[72]`): open | sign-off's clocks check |
| Liberty slew and capacitance limits | no pin over the slew or capacitance limit at any corner on the final databases of 3185335, by sign-off's electrical check (13 of 13 items each) | sign-off's electrical check |
| Outline 1.6 tall to 1 wide, 52% base and 56% with the drop | 1.6000 tall to wide. Base 48.8% of the free core on its final database of 3185335, under the window of 50 to 54% (about 1,800 cells fewer than the RTL that set the outline): open, listed; drop 50.9% | `make measure-utilization`, `doc/plan.rst` |
| Pin edges | ingress west, host write and completions east, fetch north, register port south | floorplan check in CI |
| Drop keeps the base's macro placement | the drop's 20 macros stand where the base's do on the final databases of 3185335, by the drop's own check `rxd_em.base_macros` | `make check-macros-em` |
| Signal routing M1 to M7 | routed on M2 to M7, no open, short or rule violation, on both final databases of 3185335 (5 of 5 items each) | sign-off's routing check |
| DRC and LVS | the kit's deck finds no marker beyond the rules that stock blocks break in the GDS of either final database of 3185335 (drc 3 of 3 items each, on 114 of the die's 570 windows), and lvs traces every pin to the cells (7 of 7 items each; no device deck in the kit) | sign-off's drc, lvs, grid, power and parasitics checks (`runs/signoff_completion_ports.txt`) |
| Static IR drop at most 1.5% per rail in the block (half of the 3%, `doc/integration.rst`, section Power) | estimate, with typical-only SRAM views: at most 1.15% (8.03 mV) at 157.8 mW for the base and 1.19% (8.32 mV) at 158.8 mW for the drop (TT workload) on the final databases of 3185335; the IR-drop goal passes for both. Sign-off holds each revision to 1.5% by a goal on `ir_drop_pct` (the locked limit, 3%, can't be set lower in a configuration) | sign-off's ir and power checks and goals |
| SLVT at most 35% of cells | 8.5% (base) and 9.1% (drop) of standard cells on the final databases of 3185335 | `make measure-vt-share` |
| About 48,000 cells (the specification's estimate) | 88,482 synthesized cells at `NUM_CQ` = 48 (92,076 for the drop), against the plan's calibrated size of about 90,000; the locked figure (180,000) is only a ceiling | sign-off's size check |
| 20 SRAM macros | 20 placed, their LEF, Liberty and models agree | sign-off's macros check |
| SRAM clock at least 45 ps ahead of the flop mean at FF, within 15 ps | estimate, with typical-only SRAM views: base at least 54.6 ps ahead and 11.2 ps apart, drop at least 55.4 ps ahead and 13.1 ps apart, at FF on the extracted wires of the final databases of 3185335 | `make measure-clock` |
| Coverage 90% of lines and branches | 100% lines, 99.43% branches (drop 99.48%) | sign-off's coverage check, also in CI |
| Mutants | 27 of 30, and 18 of 20 in control logic, in both revisions; the five survivors (5, 15, 18, 104 and 106 in the base's draw) change no port under the inputs the interface allows (design review, section Surviving mutants) | sign-off's mutants check, also in CI for the base |
| Equivalence of layout netlist and RTL | `equiv` and `rtl` prove every item of both final databases of 3185335 in functional mode (`scan_en` held at 0) | sign-off's equiv and rtl checks |
| Every scan chain shifts in `shift` mode | 16 of 16 chains passed on both final netlists of 3185335 | `make scan-sim` |
| No control output unknown after reset | passed on both final netlists of 3185335 | `make reset-sim` |

The header-to-write latency and the port-register skew are judged by `signoff` itself (its bench
goal and its clocks check), so no script of the project repeats them. The clock script reports
the port registers' arrivals only.

Open work, in order:

- Drop hold: -4.4 ps at FF and -0.3 ps at TT, in both modes, on `rx_tdata[505]` and `[504]` to
  `u_ingress.u_slice.hold_data[570]` and `[569]`. Every cell on the two paths is already of the
  slowest flavour, so the flavour swaps cannot mend them; a hold buffer needs another ECO pass with
  its route. The cause is the inputs' minimum delay of 0 ps against the mean register arrival,
  with capture clocks up to 52 ps after that mean at FF.
- Drop clock-pin slew: 45 of 21,807 clock pins reach 63.9 ps at TT, against 60 ps, on the
  drop's final database (sign-off's clocks check); the base has none. Listed in `signoff/pending`.
- `make signoff` of both revisions from a clean checkout on the current RTL: the layouts above
  were made stage by stage in the build cache, and sign-off's whole runs were made on them there.
- Utilization: the base fills 48.8% on its final database, under the plan's window of 50 to 54%,
  since the completion ports lost their hold registers; the drop fills 50.9%. The outline stays,
  because the drop shares it and its pins; a smaller outline means laying out both revisions again.
- The flavour swaps stop their hold round at the first endpoint with no cell left to swap, so a
  later endpoint is not tried (`flow/eco_swap.tcl`).
- The global-route stage's SRAM trims chase the latest macro: a trim on a pin 5 to 10 ps ahead
  puts it past the others, and the next round trims every other pin to it
  (`runs/groute_margins.rst`). The ECO stage's balance to a target mends it on the routed wires;
  the global-route stage should balance the same way.
- The views of both revisions and release 1.0.
- The surviving mutants change no port under the inputs that the interface allows; the argument
  is in the design review (section Surviving mutants). Their side-by-side simulation was made
  before e6482b4 and has not been repeated.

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
| `make eco2` | the ECO stage's second pass (`ECO_PASS=2`) on the first pass's route, between `eco` and `finish`: where that route meets setup, hold, slew and capacitance in the stage's view, `eco2` is a copy of `eco`; otherwise the same trims and repairs (design rules only where a miss is left, at no margin) and a new route |
| `make swap` | the ECO stage's last step, between `eco2` and `finish`: the worst setup path at the slow corner under 3 ps and the worst hold path at the fast corner under 2 ps take, one cell at a time, another threshold-voltage flavour of the same cell, which has the same size and pins, so no wire moves; a swap that costs the other check stays undone (`reports/swap.txt`) |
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
| `make em-dplace`, `make em-gds`, ... | any stage of the drop on its patched sources in `build/rxd_em`, with the base's settings, outline, macro placement and pins |
| `make check-floorplan-em`, `make check-floorplan-em-selftest` | the floorplan check on the drop's placed database, with every macro compared with the base's final database; and the same on a copy of the base with one macro moved, which must fail |
| `make check-macros-em`, `make check-macros-selftest` | every macro of the drop's final database compared with the base's final database, the drop's own check `rxd_em.base_macros` in `make signoff`; and the same comparison of the base with a copy that has one macro moved, which must fail |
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
