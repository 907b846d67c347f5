DESIGN := rxd
BUILD_DIR ?= build/$(DESIGN)
NUM_THREADS ?= 8
RTL_DIR ?= rtl
SETTINGS_OVERRIDE ?=

# The package comes first; every other RTL file follows it.
RTL_FILES ?= $(RTL_DIR)/rxd_pkg.sv $(sort $(filter-out $(RTL_DIR)/rxd_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export BUILD_DIR NUM_THREADS RTL_FILES SETTINGS_OVERRIDE

# STAGE RUNNER
# A stage runs again only when the content of one of its inputs changed. The
# hash of its inputs is kept beside the checkpoint, and dates play no part.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/stamps
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	stamp=$(BUILD_DIR)/stamps/$(1); \
	if [ -f $(3) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  if ! $(4) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 20 $(BUILD_DIR)/logs/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  echo $$hash > $$stamp; \
	fi
endef

COMMON := flow/settings.tcl flow/open.tcl $(SETTINGS_OVERRIDE)
FUNC_SDC := constraints/func.sdc

# LIBRARIES
LIB_ARCHIVES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib.gz)))
LIB_COPIES := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(BUILD_DIR)/lib/%,$(LIB_ARCHIVES))

$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

.PHONY: libs
libs: $(LIB_COPIES)

# STAGES
.PHONY: synth floorplan pdn place repair dplace tree cts groute droute eco eco2 swap finish gds

synth: libs
	$(call run_stage,synth,flow/synth.tcl flow/settings.tcl $(SETTINGS_OVERRIDE) $(RTL_FILES),$(BUILD_DIR)/synth.v,yosys -c flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.txt

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/scan_swap.tcl flow/pin_plan.tcl flow/rxd.pins $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/synth.v,$(BUILD_DIR)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,flow/pdn.tcl $(COMMON) $(BUILD_DIR)/floorplan.odb,$(BUILD_DIR)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,flow/place.tcl flow/scan_stitch.tcl flow/measure.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/pdn.odb,$(BUILD_DIR)/place.odb,$(OPENROAD) flow/place.tcl)

repair: place
	$(call run_stage,repair,flow/repair.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/place.odb,$(BUILD_DIR)/repair.odb,$(OPENROAD) flow/repair.tcl)

dplace: repair
	$(call run_stage,dplace,flow/dplace.tcl flow/measure.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/repair.odb,$(BUILD_DIR)/dplace.odb,$(OPENROAD) flow/dplace.tcl)
	@cat $(BUILD_DIR)/reports/dplace_summary.txt

REPORT_TCL := flow/measure.tcl flow/clock_report.tcl flow/clock_clusters.tcl

tree: dplace
	$(call run_stage,tree,flow/tree.tcl flow/scan_reorder.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/dplace.odb,$(BUILD_DIR)/tree.odb,$(OPENROAD) flow/tree.tcl)

cts: tree
	$(call run_stage,cts,flow/cts.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/tree.odb,$(BUILD_DIR)/cts.odb,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD_DIR)/reports/cts_summary.txt

groute: cts
	$(call run_stage,groute,flow/groute.tcl flow/layer_rc.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/cts.odb,$(BUILD_DIR)/groute.odb,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD_DIR)/reports/groute_summary.txt

# The detailed router keeps every worker of a batch until the batch ends, about
# 20 GB on this block. The default allocator keeps what they free, and the
# process grew to 40 GB. jemalloc gives it back after each batch.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER := LD_PRELOAD=$(JEMALLOC) $(OPENROAD)

.PHONY: jemalloc
jemalloc:
	@test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing: install the package libjemalloc2"; exit 1; }

droute: groute jemalloc
	$(call run_stage,droute,flow/droute.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/groute.odb,$(BUILD_DIR)/droute.odb,$(ROUTER) flow/droute.tcl)

# WIRE CORRELATION
# The global-route estimate against the extraction on a routed checkpoint
# (CORRELATE_STAGE, default droute), by net and by layer, and the worst setup
# endpoints in both views.
CORRELATE_STAGE ?= droute
.PHONY: correlate correlate-selftest
correlate: libs
	@mkdir -p $(BUILD_DIR)/logs
	CORRELATE_STAGE=$(CORRELATE_STAGE) $(OPENROAD) flow/correlate_rc.tcl > $(BUILD_DIR)/logs/correlate.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/correlate.log; exit 1; }
	python3 scripts/correlate_rc.py $(BUILD_DIR)/reports/correlate_nets.csv | tee $(BUILD_DIR)/reports/correlate_fit.txt

# The clock tree's nets in the estimate: figures fitted on the clock nets of
# make correlate's table, the clock arrivals in the estimate with and without
# them against the extraction, and the error that each stage of the tree adds.
.PHONY: probe-clock-estimate
probe-clock-estimate: libs
	@mkdir -p $(BUILD_DIR)/logs
	python3 scripts/correlate_rc.py $(BUILD_DIR)/reports/correlate_nets.csv --nets clock \
	  --write $(BUILD_DIR)/reports/layer_rc_clock.tcl > $(BUILD_DIR)/reports/correlate_fit_clock.txt
	PROBE_CLOCK_RC=$(BUILD_DIR)/reports/layer_rc_clock.tcl $(OPENROAD) flow/probe_clock_estimate.tcl \
	  > $(BUILD_DIR)/logs/probe_clock_estimate.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/probe_clock_estimate.log; exit 1; }
	@grep '^PROBE' $(BUILD_DIR)/logs/probe_clock_estimate.log
	python3 scripts/clock_error_levels.py $(BUILD_DIR)/reports | tee $(BUILD_DIR)/reports/probe_clock_levels.txt

# The cluster drivers' flavour on the routed checkpoint of make correlate.
.PHONY: probe-clock-flavour
probe-clock-flavour: libs
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/probe_clock_flavour.tcl > $(BUILD_DIR)/logs/probe_clock_flavour.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/probe_clock_flavour.log; exit 1; }
	@grep '^PROBE' $(BUILD_DIR)/logs/probe_clock_flavour.log
	@cat $(BUILD_DIR)/reports/probe_flavour_spread_regular.txt $(BUILD_DIR)/reports/probe_flavour_spread_lvt.txt

# Wire and cell delay of the extraction's worst paths against the global-route
# estimate, with each layer-figure file of PROBE_LAYER_RC (default
# flow/layer_rc.tcl), on the routed checkpoint of make correlate.
PROBE_LAYER_RC ?= flow/layer_rc.tcl
.PHONY: probe-wire-delay
probe-wire-delay: libs
	@mkdir -p $(BUILD_DIR)/logs
	PROBE_LAYER_RC="$(PROBE_LAYER_RC)" $(OPENROAD) flow/probe_wire_delay.tcl > $(BUILD_DIR)/logs/probe_wire_delay.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/probe_wire_delay.log; exit 1; }
	@grep '^PROBE' $(BUILD_DIR)/logs/probe_wire_delay.log
	python3 scripts/wire_delay_arcs.py $(BUILD_DIR)/reports/probe_wire_delay_extracted.rpt \
	  $$(n=0; for f in $(PROBE_LAYER_RC); do echo $(BUILD_DIR)/reports/probe_wire_delay_estimate_$$n.rpt; n=$$((n+1)); done) \
	  | tee $(BUILD_DIR)/reports/probe_wire_delay.txt

# HOLD BUFFER SOURCES
# The hold buffers of a checkpoint (HOLD_STAGE, default groute) counted by the
# start of their chain.
HOLD_STAGE ?= groute
.PHONY: hold-sources
hold-sources:
	HOLD_STAGE=$(HOLD_STAGE) $(OPENROAD) flow/hold_sources.tcl > $(BUILD_DIR)/logs/hold_sources.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/hold_sources.log; exit 1; }
	@cat $(BUILD_DIR)/reports/$(HOLD_STAGE)_hold_sources.txt

# The fit must refuse a table with a column missing and one with a line that
# does not parse; the clock probe's scripts a missing view and a missing net.
correlate-selftest:
	@for case in correlate_missing_column correlate_unparsed; do \
	  if python3 scripts/correlate_rc.py tests/cases/$$case.csv > /dev/null 2>&1; then \
	    echo "correlate-selftest: $$case passed"; exit 1; \
	  fi; \
	done; echo "correlate-selftest: the fit failed on both bad tables"
	@if python3 scripts/clock_error_levels.py tests/cases/probe_clock_missing_view > /dev/null 2>&1; then \
	  echo "correlate-selftest: clock_error_levels.py passed with a view missing"; exit 1; fi
	@if python3 scripts/merge_spef.py tests/cases/merge_spef_missing_net/base.spef tests/cases/merge_spef_missing_net/other.spef \
	    tests/cases/merge_spef_missing_net/names.txt /tmp/merge_spef_selftest.spef > /dev/null 2>&1; then \
	  echo "correlate-selftest: merge_spef.py passed with a listed net missing"; exit 1; fi
	@echo "correlate-selftest: the clock probe's scripts failed on a missing view and a missing net"
	@if python3 scripts/wire_delay_arcs.py tests/cases/wire_delay_no_slack/extracted.rpt \
	    tests/cases/wire_delay_no_slack/estimate.rpt > /dev/null 2>&1; then \
	  echo "correlate-selftest: wire_delay_arcs.py passed with a path that has no slack"; exit 1; fi
	@echo "correlate-selftest: the wire delay probe's script failed on a path without its slack"

# The ECO stage repairs the routed database on its extracted wires: the SRAM
# branch's lead, design rules, setup and hold, with new guides for the changed
# nets; then, in a session of its own, routes the block again in those guides.
.PHONY: eco
eco: droute jemalloc
	$(call run_stage,eco,flow/eco.tcl flow/eco_repairs.tcl flow/eco_route.tcl flow/extract.tcl flow/layer_rc.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/droute.odb,$(BUILD_DIR)/eco.odb,bash -ec '$(OPENROAD) flow/eco.tcl; $(ROUTER) flow/eco_route.tcl')
	@cat $(BUILD_DIR)/reports/eco_routed_summary.txt

# The second pass repairs the first pass's route in the same way, and routes
# again only where it changed something; otherwise eco2 is a copy of eco
# (flow/eco_pass2.tcl, reports/eco2_outcome.txt).
.PHONY: eco2
eco2: eco jemalloc
	$(call run_stage,eco2,flow/eco.tcl flow/eco_repairs.tcl flow/eco_pass2.tcl flow/eco_route.tcl flow/extract.tcl flow/layer_rc.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/eco.odb,$(BUILD_DIR)/eco2.odb,bash -ec 'ECO_PASS=2 $(OPENROAD) flow/eco.tcl; if [ -f $(BUILD_DIR)/eco2_repaired.odb ]; then ECO_PASS=2 $(ROUTER) flow/eco_route.tcl; fi')
	@cat $(BUILD_DIR)/reports/eco2_routed_summary.txt $(BUILD_DIR)/reports/eco2_outcome.txt

# The last clock-pin slew misses at the typical corner, then the last setup
# and hold misses, of the second pass's route are mended by swapping cells for
# another threshold-voltage flavour of the same size and pins, which moves no
# wire (flow/eco_swap_clock.tcl and flow/eco_swap.tcl, reports/swap_clock.txt
# and swap.txt); the swaps are made on the database as the router left it
# (flow/eco_swap_apply.tcl).
swap: eco2 libs
	$(call run_stage,swap,flow/eco_swap_clock.tcl flow/eco_swap.tcl flow/eco_swap_apply.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/eco2.odb,$(BUILD_DIR)/swap.odb,bash -ec '$(OPENROAD) flow/eco_swap_clock.tcl; $(OPENROAD) flow/eco_swap.tcl; $(OPENROAD) flow/eco_swap_apply.tcl')
	@cat $(BUILD_DIR)/reports/swap_clock.txt $(BUILD_DIR)/reports/swap.txt

finish: swap
	$(call run_stage,finish,flow/finish.tcl flow/extract.tcl $(REPORT_TCL) $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/swap.odb,$(BUILD_DIR)/final.odb,$(OPENROAD) flow/finish.tcl)
	@cat $(BUILD_DIR)/reports/final_summary.txt

# The final slack at each corner and mode, each corner in a session of its own
# as sign-off times it, beside sign-off's own figures.
.PHONY: final-slack
final-slack: finish libs
	$(call run_stage,final_slack,flow/final_slack.sh flow/corner_slack.tcl flow/settings.tcl constraints/shift.sdc $(FUNC_SDC) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef,$(BUILD_DIR)/reports/final_slack.txt,flow/final_slack.sh $(BUILD_DIR))
	@cat $(BUILD_DIR)/reports/final_slack.txt

# GDS
# Cells stay instances of the platform's libraries; the SRAM abstracts have no
# layout, so their cells are left empty. LEF paths in the layer technology
# count from the DEF's folder.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: finish
	$(call run_stage,gds,flow/stream.sh $(BUILD_DIR)/final.def,$(BUILD_DIR)/final.gds,flow/stream.sh $(BUILD_DIR) "$(KLAYOUT_LEFS)" "$(CELL_GDS)")

# HAND-OFF VIEWS
# A timing model for each corner, each written in a session of its own, with
# the abstract and netlist from the first, and parasitics, GDS, constraints and
# pin order beside them.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_INPUTS := flow/views.tcl $(COMMON) $(FUNC_SDC) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef

# The kit's extraction rules have one RC corner, so the one extraction is
# given under each timing corner's name.
.PHONY: views
views: gds libs
	$(call run_stage,view_slow,$(VIEW_INPUTS),$(VIEW_DIR)/$(DESIGN)_slow.lib,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,view_typical,$(VIEW_INPUTS),$(VIEW_DIR)/$(DESIGN)_typical.lib,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call run_stage,view_fast,$(VIEW_INPUTS),$(VIEW_DIR)/$(DESIGN)_fast.lib,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	for corner in slow typical fast; do cp $(BUILD_DIR)/final.spef $(VIEW_DIR)/$(DESIGN)_$$corner.spef; done
	cp constraints/func.sdc $(VIEW_DIR)/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
	cp flow/$(DESIGN).pins $(VIEW_DIR)/$(DESIGN).pins
	@ls -l $(VIEW_DIR)

# CHECKS
.PHONY: ci-place check-floorplan check-floorplan-selftest ci-checks-selftest

ci-place: place
	MODE=func $(OPENROAD) flow/ci_checks.tcl
	MODE=shift $(OPENROAD) flow/ci_checks.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on each bad input under tests/cases, for the reason planted there.
check-floorplan-selftest: place
	@if PIN_FILE=tests/cases/pins_wrong_edge.pins $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/selftest_pins.log 2>&1; then \
	  echo "check-floorplan-selftest: a pin on the wrong edge passed"; exit 1; \
	fi
	@grep -E 'FAIL +pin +rx_tlast on the west edge, planned east' $(BUILD_DIR)/logs/selftest_pins.log
	@if SETTINGS_OVERRIDE=tests/cases/top_layer_m8.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/selftest_layers.log 2>&1; then \
	  echo "check-floorplan-selftest: routing up to M8 passed"; exit 1; \
	fi
	@grep -E 'FAIL +routing layers +signal routing M2 to M8' $(BUILD_DIR)/logs/selftest_layers.log
	@echo "check-floorplan-selftest: the check failed on both bad inputs"

# The constraint check must fail on a name that matches nothing.
ci-checks-selftest: place
	@if MODE=func SDC_FILE=tests/cases/func_unmatched_name.sdc $(OPENROAD) flow/ci_checks.tcl > $(BUILD_DIR)/logs/selftest_sdc.log 2>&1; then \
	  echo "ci-checks-selftest: an unmatched name passed"; exit 1; \
	fi
	@grep -E 'FAIL +func sdc read' $(BUILD_DIR)/logs/selftest_sdc.log
	@echo "ci-checks-selftest: the check failed on the bad input"

# NETLIST SIMULATIONS
# Icarus runs on a written netlist with the platform's cell models.
NETLIST ?= $(BUILD_DIR)/final.v
SIM_DIR := $(BUILD_DIR)/sim
.PHONY: scan-sim reset-sim scan-sim-selftest reset-sim-selftest

scan-sim:
	scripts/netlist_sim.sh scan $(NETLIST) $(SIM_DIR)/scan

reset-sim:
	scripts/netlist_sim.sh reset $(NETLIST) $(SIM_DIR)/reset

# Until final.v exists, the placed checkpoint serves: NETLIST=build/rxd/dplace.v.
$(BUILD_DIR)/dplace.v: $(BUILD_DIR)/dplace.odb
	STAGE=dplace $(OPENROAD) scripts/write_netlist.tcl

# Each check must fail on its bad inputs under tests/cases, edits of NETLIST,
# for the reason planted there.
scan-sim-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	@for case in scan_swapped_outputs scan_enable_low netlist_unparsed; do \
	  sed -f tests/cases/$$case.sed $(NETLIST) > $(SIM_DIR)/selftest/$$case.v; \
	  if cmp -s $(NETLIST) $(SIM_DIR)/selftest/$$case.v; then \
	    echo "scan-sim-selftest: tests/cases/$$case.sed changed nothing in the netlist"; exit 1; \
	  fi; \
	  if scripts/netlist_sim.sh scan $(SIM_DIR)/selftest/$$case.v $(SIM_DIR)/selftest/$$case > $(SIM_DIR)/selftest/$$case.log 2>&1; then \
	    echo "scan-sim-selftest: $$case passed"; exit 1; \
	  fi; \
	done
	@grep -E '^FAIL chain 3: ends on scan_out\[4\]' $(SIM_DIR)/selftest/scan_swapped_outputs.log
	@grep -E '^chain +[0-9]+ clk +length +[0-9]+: FAIL, [0-9]+ of 128 bits wrong' $(SIM_DIR)/selftest/scan_enable_low.log
	@test $$(grep -c '^chain .*: pass,' $(SIM_DIR)/selftest/scan_enable_low.log) -eq 15
	@grep -E '^FAIL netlist: .*unparsed statement starting .specparam.' $(SIM_DIR)/selftest/netlist_unparsed.log
	@echo "scan-sim-selftest: the check failed on all three bad inputs"

reset-sim-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	@sed -f tests/cases/reset_cq0_valid_unreset.sed $(NETLIST) > $(SIM_DIR)/selftest/reset_cq0_valid_unreset.v
	@if cmp -s $(NETLIST) $(SIM_DIR)/selftest/reset_cq0_valid_unreset.v; then \
	  echo "reset-sim-selftest: tests/cases/reset_cq0_valid_unreset.sed changed nothing in the netlist"; exit 1; \
	fi
	@if scripts/netlist_sim.sh reset $(SIM_DIR)/selftest/reset_cq0_valid_unreset.v $(SIM_DIR)/selftest/reset_cq0_valid_unreset > $(SIM_DIR)/selftest/reset_cq0_valid_unreset.log 2>&1; then \
	  echo "reset-sim-selftest: a valid flop without reset passed"; exit 1; \
	fi
	@grep -E '^cq0_valid +clk +FAIL, X at cycle' $(SIM_DIR)/selftest/reset_cq0_valid_unreset.log
	@echo "reset-sim-selftest: the check failed on the bad input"

# MEASUREMENTS
# The targets of the plan that sign-off does not measure, on the database DB.
# Each prints one line per figure and leaves it in $(BUILD_DIR)/reports.
DB ?= $(BUILD_DIR)/final.odb
REVISION ?= base
SELFTEST_DB ?= $(BUILD_DIR)/dplace.odb
SELFTEST_DIR := $(BUILD_DIR)/selftest
SELFTEST_CASES := outline_1p5 core_blockage slvt_half fill_and_decap

.PHONY: measure measure-utilization measure-vt-share measure-clock measure-selftest

# Every measurement runs, and the target fails after them if any failed.
measure:
	@failed=""; \
	for target in utilization vt-share clock; do \
	  $(MAKE) --no-print-directory measure-$$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi

measure-utilization:
	DB=$(DB) REVISION=$(REVISION) $(OPENROAD) scripts/measure_utilization.tcl

measure-vt-share:
	DB=$(DB) $(OPENROAD) scripts/measure_vt_share.tcl

measure-clock:
	@status=0; \
	for corner in slow fast; do \
	  DB=$(DB) CORNER=$$corner $(OPENROAD) scripts/measure_clock.tcl || status=1; \
	done; \
	exit $$status

# Each measurement must fail on its bad input, for the reason planted there.
# The databases are copies of SELFTEST_DB edited by the cases in tests/cases.
measure-selftest:
	@mkdir -p $(SELFTEST_DIR) $(BUILD_DIR)/logs
	@for case in $(SELFTEST_CASES); do \
	  if ! DB=$(SELFTEST_DB) CASE=tests/cases/$$case.tcl COPY=$(SELFTEST_DIR)/$$case.odb \
	      $(OPENROAD) scripts/copy_with_case.tcl > $(BUILD_DIR)/logs/selftest_copy_$$case.log 2>&1; then \
	    tail -n 20 $(BUILD_DIR)/logs/selftest_copy_$$case.log; \
	    echo "measure-selftest: the copy for $$case failed"; exit 1; \
	  fi; \
	done
	@if DB=$(SELFTEST_DIR)/outline_1p5.odb $(OPENROAD) scripts/measure_utilization.tcl > $(BUILD_DIR)/logs/selftest_outline.log 2>&1; then \
	  echo "measure-selftest: a die 1.5 tall to 1 wide passed"; exit 1; \
	fi
	@grep -E 'FAIL +height over width +1\.5000' $(BUILD_DIR)/logs/selftest_outline.log
	@if DB=$(SELFTEST_DIR)/core_blockage.odb $(OPENROAD) scripts/measure_utilization.tcl > $(BUILD_DIR)/logs/selftest_blockage.log 2>&1; then \
	  echo "measure-selftest: a blocked core passed for the base"; exit 1; \
	fi
# The placed database sits below the window, so a figure above it is the blockage's doing.
	@grep -E 'FAIL +utilization +(5[4-9]|[6-9][0-9])\.[0-9] % for base' $(BUILD_DIR)/logs/selftest_blockage.log
# Fill and decap must leave the figure as it was.
# Either may miss the base window; the figures are compared below.
	@DB=$(SELFTEST_DB) $(OPENROAD) scripts/measure_utilization.tcl > $(BUILD_DIR)/logs/selftest_unfilled.log 2>&1 || true
	@DB=$(SELFTEST_DIR)/fill_and_decap.odb $(OPENROAD) scripts/measure_utilization.tcl > $(BUILD_DIR)/logs/selftest_filled.log 2>&1 || true
	@grep -E '^(PASS|FAIL) +utilization +[0-9.]+ %' $(BUILD_DIR)/logs/selftest_unfilled.log > $(SELFTEST_DIR)/unfilled.txt
	@grep -E '^(PASS|FAIL) +utilization +[0-9.]+ %' $(BUILD_DIR)/logs/selftest_filled.log > $(SELFTEST_DIR)/filled.txt
	@if ! cmp -s $(SELFTEST_DIR)/unfilled.txt $(SELFTEST_DIR)/filled.txt; then \
	  echo "measure-selftest: fill and decap changed the utilization"; exit 1; \
	fi
	@grep -E 'fill and decap left out' $(BUILD_DIR)/logs/selftest_filled.log
	@if DB=$(SELFTEST_DIR)/slvt_half.odb $(OPENROAD) scripts/measure_vt_share.tcl > $(BUILD_DIR)/logs/selftest_slvt.log 2>&1; then \
	  echo "measure-selftest: half the cells in SLVT passed"; exit 1; \
	fi
	@grep -E 'FAIL +SLVT share +(3[5-9]|[4-9][0-9])\.[0-9] % of standard cells' $(BUILD_DIR)/logs/selftest_slvt.log
	@if DB=$(SELFTEST_DB) CORNER=fast $(OPENROAD) scripts/measure_clock.tcl > $(BUILD_DIR)/logs/selftest_ideal_clock.log 2>&1; then \
	  echo "measure-selftest: an ideal clock passed"; exit 1; \
	fi
	@grep -E 'FAIL +ideal clock' $(BUILD_DIR)/logs/selftest_ideal_clock.log
	@echo "measure-selftest: every measurement failed on its bad input"

# CI
# Sign-off judges the bench and the constraints; the flow places the design and
# holds it to the floorplan.
.PHONY: ci signoff-ci signoff-ci-em signoff-early
ci: signoff-ci signoff-ci-em ci-place check-floorplan-selftest ci-checks-selftest signoff-early

# The goals wait for the whole run, since the outline's goal needs a legal
# placement that CI does not build.
signoff-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci

# The drop's placement against the base's final database, and the same check on
# a copy of the base with one macro moved, which must fail.
.PHONY: check-floorplan-em check-floorplan-em-selftest
check-floorplan-em:
	BASE_DB=$(BUILD_DIR)/final.odb BUILD_DIR=$(EM_BUILD_DIR) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-em-selftest:
	BASE_DB=$(BUILD_DIR)/final.odb MOVED_DB=$(EM_BUILD_DIR)/base_macro_moved.odb $(OPENROAD) tests/cases/macro_moved.tcl
	@if BASE_DB=$(EM_BUILD_DIR)/base_macro_moved.odb BUILD_DIR=$(EM_BUILD_DIR) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(EM_BUILD_DIR)/logs/selftest_macro_moved.log 2>&1; then \
	  echo "check-floorplan-em-selftest: a moved macro passed"; exit 1; \
	fi
	@grep -E 'FAIL +base macros +20 macros compared with .*, 1 differ' $(EM_BUILD_DIR)/logs/selftest_macro_moved.log

# The drop's final database against the base's, macro by macro, one of the
# drop's own checks; and the same check on the base against a copy of itself
# with one macro moved, which must fail.
.PHONY: check-macros-em check-macros-selftest
check-macros-em:
	DB=$(EM_BUILD_DIR)/final.odb BASE_DB=build/$(DESIGN)/final.odb $(OPENROAD) scripts/check_macros.tcl

check-macros-selftest:
	@mkdir -p build/$(DESIGN)/selftest build/$(DESIGN)/logs
	BASE_DB=build/$(DESIGN)/final.odb MOVED_DB=build/$(DESIGN)/selftest/macro_moved.odb $(OPENROAD) tests/cases/macro_moved.tcl
	@if DB=build/$(DESIGN)/final.odb BASE_DB=build/$(DESIGN)/selftest/macro_moved.odb $(OPENROAD) scripts/check_macros.tcl \
	    > build/$(DESIGN)/logs/selftest_check_macros.log 2>&1; then \
	  echo "check-macros-selftest: a moved macro passed"; exit 1; \
	fi
	@grep -E 'FAIL +base macros +20 macros of .* compared with .*, 1 differ' build/$(DESIGN)/logs/selftest_check_macros.log

# The drop's testbench on its patched sources; its mutants run in its whole run.
signoff-ci-em: em-src
	signoff run signoff/rxd_em.toml --only design,bench,coverage -j $(NUM_THREADS) --out build/signoff/ci_em

signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb

# SIGN-OFF
# From a clean checkout: the flow to GDS and the hand-off views, the sign-off
# command with its figures recorded in runs/signoff.csv, then the project's own
# checks. Both always run. Sign-off's rebuilt check compares the views in views/
# with the ones just built.
.PHONY: signoff
# Both revisions: the base, then the drop, which starts from the base's final
# database. Every check runs whatever the others gave.
signoff: gds final-slack views em-gds em-final-slack em-views
	@status=0; \
	signoff run signoff/rxd.toml -j $(NUM_THREADS) --record || status=1; \
	scripts/own_checks.sh rxd || status=1; \
	signoff run signoff/rxd_em.toml -j $(NUM_THREADS) --record || status=1; \
	scripts/own_checks.sh rxd_em || status=1; \
	exit $$status

# FINAL RTL DROP
# The drop builds from a copy of the base sources with every eco/rxd_em_*.patch
# applied in name order. The copy is made again when any of them changes.
EM_BUILD_DIR := build/rxd_em
EM_PATCHES := $(sort $(wildcard eco/rxd_em_*.patch))
EM_INPUTS := scripts/em_sources.sh design.json $(sort $(wildcard rtl/*.sv tb/*.sv sim/*.sv model/*.sv)) $(EM_PATCHES)

.PHONY: em-src
em-src: BUILD_DIR := $(EM_BUILD_DIR)
em-src:
	$(call run_stage,src,$(EM_INPUTS),$(EM_BUILD_DIR)/src/design.json,scripts/em_sources.sh $(EM_BUILD_DIR)/src $(EM_PATCHES))

# Any stage of the drop (make em-dplace, em-gds, ...) runs the base's flow on
# the patched sources in its own build folder, with the same settings, outline,
# macro placement and pins.
em-%: em-src
	$(MAKE) $* BUILD_DIR=$(EM_BUILD_DIR) RTL_DIR=$(EM_BUILD_DIR)/src/rtl \
	  RTL_FILES="$(EM_BUILD_DIR)/src/rtl/rxd_pkg.sv $$(ls $(EM_BUILD_DIR)/src/rtl/*.sv | grep -v /rxd_pkg.sv | sort | tr '\n' ' ')"

# MUTANT COMPARISON
# The surviving mutants of tests/cases/mutants, each beside the unmutated design
# over the bench's runs and six more seeds of the random test. Not part of CI.
MUTANT_BUILD_DIR ?= build/mutants
MUTANT_SELFTEST_CASES := $(foreach case,status decerr stale comment,tests/cases/mutants/selftest_base_$(case).patch)
.PHONY: mutant-compare mutant-compare-selftest
mutant-compare:
	scripts/mutant_compare.sh -j 6 -o $(MUTANT_BUILD_DIR)

# The comparison must fail on a completion status changed from the first cycle,
# on one changed only for SLVERR, on a patch that does not apply and on one that
# changes only a comment.
mutant-compare-selftest:
	@mkdir -p $(MUTANT_BUILD_DIR)/selftest
	@if scripts/mutant_compare.sh -j 6 -o $(MUTANT_BUILD_DIR)/selftest $(MUTANT_SELFTEST_CASES) \
	    > $(MUTANT_BUILD_DIR)/selftest/compare.log 2>&1; then \
	  echo "mutant-compare-selftest: the bad mutants passed"; exit 1; \
	fi
	@grep -E '^selftest_base_status: same in 0 of 18 runs, differed in 18' $(MUTANT_BUILD_DIR)/selftest/compare.log
	@grep -E '^selftest_base_decerr +errors +differed at clk cycle [0-9]+ .* on port cq0_data' $(MUTANT_BUILD_DIR)/selftest/compare.log
	@grep -E '^selftest_base_stale: FAIL, the patch does not apply' $(MUTANT_BUILD_DIR)/selftest/compare.log
	@grep -E '^selftest_base_comment: FAIL, the patch changes nothing' $(MUTANT_BUILD_DIR)/selftest/compare.log
	@echo "mutant-compare-selftest: the comparison failed on all four bad inputs"

# LAYOUT PICTURE
# doc/images/placed.png is this reduction of the dplace stage's picture.
.PHONY: picture
picture: dplace
	convert $(BUILD_DIR)/reports/dplace.png -resize 400x -colors 64 doc/images/placed.png

# doc/images/routed.png is this reduction of the finish stage's picture, with
# each signal pin marked in red at its place on the 800-pixel-wide original.
.PHONY: routed-picture
routed-picture: finish
	convert $(BUILD_DIR)/reports/final.png -fill '#ff3030' -stroke '#ff3030' -draw "$$(awk -v width=$$(identify -format %w $(BUILD_DIR)/reports/final.png) \
	  -v height=$$(identify -format %h $(BUILD_DIR)/reports/final.png) -v die_width=$$(grep '^set die_width' flow/settings.tcl | awk '{print $$3}') \
	  -v die_height=$$(grep '^set die_height' flow/settings.tcl | awk '{print $$3}') \
	  '{x = $$1 / die_width * width; y = (die_height - $$2) / die_height * height; printf "rectangle %d,%d %d,%d ", x - 3, y - 3, x + 3, y + 3}' \
	  $(BUILD_DIR)/reports/final_pins.txt)" -resize 400x -colors 64 doc/images/routed.png

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
