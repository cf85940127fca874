# Piddock-TDM build: RTL checks, bench, synthesis, layout stages and sign-off.
# Every stage reads only committed files and the installed tools; results go to build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/eco.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/piddock_tdm.toml

.PHONY: help lint bench bench-sim early signoff ci check-grid-em check-route check-leaves

help:
	@echo "targets: lint bench bench-sim synth floorplan place report-place picture"
	@echo "         check-floorplan check-scan check-four-state check-utilization check-clocks"
	@echo "         cts global-route route final gds picture-final power-sources"
	@echo "         check-route check-grid-em equiv-synth equiv-final early ci signoff"
	@echo "         views REVISION=base|eco1|eco2, report-overflow REVISION=base|eco1|eco2"

# rtl lint at the built size and at both ends of the SLOTS range
lint:
	@for slots in 8 26 36; do \
	    verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -GSLOTS=$$slots --top-module piddock_tdm \
	        +define+FUNCTIONAL -y $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	        $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	        -v $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	        $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	        $(RTL_FILES) > build/lint_$$slots.log 2>&1 || { cat build/lint_$$slots.log; exit 1; }; \
	    echo "lint SLOTS=$$slots: $$(grep -c '%Warning' build/lint_$$slots.log) warnings"; \
	done

bench:
	scripts/run_bench.sh

bench-sim:
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" scripts/run_bench.sh --simulator

# constraints and taps of the placed design
early: $(FLOW_BUILD)/6_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_place.def --out build/signoff-early

# everything to GDS, one whole sign-off run of each revision and the project's own checks
# Every step runs even when one before it fails, and the target fails at the end if any did.
# A revision whose change is over its cell limit is still signed off (its goals then fail), so
# that it can be delivered from its routed database. RELEASE=1 applies the release bars to each
# sign-off run, under which an open item fails.
# SIGNOFF_JOBS caps the checks that run at once: a whole run of eco2 at sign-off's default
# parallelism used all 47 GiB of a 15-core machine (runs/09_release.rst), and one of eco1 with the
# bench of release 1.2 ran out of memory on 8 (runs/10_acquisition.rst).
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) -j $(SIGNOFF_JOBS)
signoff:
	@status=0; \
	$(MAKE) gds power-sources || exit 1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) -k check-floorplan check-route check-scan check-four-state check-utilization \
	    check-clocks check-grid-em check-leaves equiv-final || status=1; \
	for revision in 1 2; do \
	    $(MAKE) build/eco$$revision/flow/final/$(DESIGN).gds eco-frozen N=$$revision || { status=1; break; }; \
	    $(MAKE) eco$$revision-limits || status=1; \
	    signoff run signoff/$(DESIGN)_eco$$revision.toml $(SIGNOFF_FLAGS) \
	        --out build/signoff-eco$$revision || status=1; \
	    $(MAKE) -k eco-checks eco-equiv N=$$revision || status=1; \
	done; \
	exit $$status

# frozen table and figure goals of a late change's sign-off configuration (generated)
ECO_START_DEF = $(if $(filter 1,$(N)),$(FLOW_BUILD),build/eco$(shell expr $(N) - 1)/flow)/final/$(DESIGN).def
.PHONY: eco-frozen eco-checks
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_START_DEF) build/eco$(N)/flow/final/$(DESIGN).def $(N) \
	    signoff/$(DESIGN)_eco$(N).frozen.toml

# own checks of a late change's revision
eco-checks:
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/scan_shift_sim -out $(CHECKS_BUILD)/eco$(N)/scan_shift \
	    build/eco$(N)/flow/final/$(DESIGN).def build/eco$(N)/flow/scan_chains.txt
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/four_state_sim -out $(CHECKS_BUILD)/eco$(N)/four_state \
	    build/eco$(N)/synth/$(DESIGN).v
	CHECK_DEF=build/eco$(N)/flow/final/$(DESIGN).def openroad -threads 4 -no_splash -exit \
	    scripts/check_floorplan.tcl > $(CHECKS_BUILD)/eco$(N)/check_floorplan.log 2>&1 \
	    || { grep -v "^\\[INFO" $(CHECKS_BUILD)/eco$(N)/check_floorplan.log | tail -20; exit 1; }
	@tail -1 $(CHECKS_BUILD)/eco$(N)/check_floorplan.log
	LEAF_DEF=build/eco$(N)/flow/final/$(DESIGN).def openroad -threads 4 -no_splash -exit scripts/leaf_spares.tcl
	$(MAKE) check-clocks CLOCK_LAYOUT=build/eco$(N)/flow/11_change.odb \
	    CLOCK_SPEF_SLOW=build/eco$(N)/flow/final/$(DESIGN)_slow.spef \
	    CLOCK_SPEF_FAST=build/eco$(N)/flow/final/$(DESIGN)_fast.spef

# current density of every grid wire and via, from sign-off's power-grid currents
check-grid-em:
	python3 scripts/grid_em.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(foreach lef,sg13g2_stdcell RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	    --cells-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef) \
	    --def $(FLOW_BUILD)/final/$(DESIGN).def $(wildcard $(SIGNOFF_RUN)/ir/*.current.csv)

# legal macros, connected supplies, routed nets, and router violations and slack that
# signoff/pending does not list
check-route: $(FLOW_BUILD)/final/$(DESIGN).def
	ROUTE_DEF=$< ROUTE_DRC=$(FLOW_BUILD)/reports/route_check.rpt \
	    ROUTE_TIMING=$(FLOW_BUILD)/reports/final_timing.txt \
	    ROUTE_LIMITS=$(FLOW_BUILD)/reports/final_limits.txt PENDING=signoff/pending \
	    openroad -threads 4 -no_splash -exit scripts/check_route.tcl

# a spare load on the clock leaves of the registers that the planned changes touch
check-leaves: $(FLOW_BUILD)/final/$(DESIGN).def
	LEAF_DEF=$< openroad -threads 4 -no_splash -exit scripts/leaf_spares.tcl

# gcells over capacity on a fresh global route of a routed revision, with the flow's layers and
# adjustments (REVISION=base|eco1|eco2)
.PHONY: report-overflow
report-overflow: $(LAYOUT_DB)
	mkdir -p $(CHECKS_BUILD)/overflow
	ROUTED_DB=$< OVERFLOW_REPORT=$(CHECKS_BUILD)/overflow/$(REVISION).rpt \
	    $(PNR) -log $(CHECKS_BUILD)/overflow/$(REVISION).log scripts/route_overflow.tcl > /dev/null \
	    || { tail -5 $(CHECKS_BUILD)/overflow/$(REVISION).log; exit 1; }
	python3 scripts/congestion_summary.py $(CHECKS_BUILD)/overflow/$(REVISION).rpt 6

# what every landing runs (the README's test command)
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) check-floorplan check-scan check-four-state check-utilization
	$(MAKE) early
	$(MAKE) equiv-synth
	$(MAKE) route final
	$(MAKE) check-route
	$(MAKE) equiv-final
