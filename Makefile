# Piddock-TDM build: RTL checks, bench, synthesis, layout stages and sign-off.
# Every stage reads only committed files and the installed tools; results go to build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/piddock_tdm.toml

.PHONY: help lint bench bench-sim early signoff ci check-grid-em check-route check-leaves

help:
	@echo "targets: lint bench bench-sim synth floorplan place report-place picture"
	@echo "         check-floorplan check-scan check-four-state check-utilization check-clocks"
	@echo "         cts global-route route final gds picture-final power-sources"
	@echo "         check-route check-grid-em equiv-synth equiv-final early ci signoff"
	@echo "         views REVISION=base|eco1|eco2"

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

# everything to GDS, one whole sign-off run and the project's own checks
signoff:
	$(MAKE) gds power-sources
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full
	$(MAKE) check-floorplan check-route check-scan check-four-state check-utilization
	$(MAKE) check-clocks check-grid-em check-leaves equiv-final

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
