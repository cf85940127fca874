FLOW_BUILD ?= build/flow
export FLOW_BUILD
OPENROAD ?= openroad -threads $(THREADS)
SETTINGS := flow/settings.tcl

# A stage runs again only when the content of its inputs changes. Each stamp holds the hashes of
# its inputs and is rewritten only when they differ.
.PHONY: FORCE
FORCE:

define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@mkdir -p $(FLOW_BUILD)/logs
$(PNR) -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
    || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# laid-out RTL
# The routed base database was laid out from the RTL before the alignment loop's acquisition
# was qualified with the receive strobe, and that mend is applied to it as a change on the routed
# database. The stages up to the routed timing repair therefore start from rtl/ with the mend
# taken out again, and the mend's stage adds it (a new layout run of the mended RTL left 2,755
# gcells over capacity at global route).
LAYOUT_PATCH := eco/base/rtl.patch
LAYOUT_SOURCES := build/flow/layout
LAYOUT_SYNTH_DIR ?= build/flow/layout_synth
export LAYOUT_SYNTH_DIR

.PHONY: layout-sources layout-synth
layout-sources:
	@rm -rf $(LAYOUT_SOURCES) && mkdir -p $(LAYOUT_SOURCES)
	@cp -r rtl $(LAYOUT_SOURCES)/
	patch -R -p1 --no-backup-if-mismatch -s -d $(LAYOUT_SOURCES) < $(LAYOUT_PATCH)

# the recursive call is the synthesis rule's own
ifneq ($(SYNTH_DIR),$(LAYOUT_SYNTH_DIR))
$(LAYOUT_SYNTH_DIR)/$(DESIGN).v: layout-sources FORCE
	@mkdir -p $(LAYOUT_SYNTH_DIR)
	$(MAKE) --no-print-directory synth ECO_VIEWS=1 SYNTH_DIR=$(LAYOUT_SYNTH_DIR) \
	    RTL_FILES="$$(echo $(LAYOUT_SOURCES)/rtl/*.v)"
endif

layout-synth: $(LAYOUT_SYNTH_DIR)/$(DESIGN).v

# stages
$(FLOW_BUILD)/stamps/floorplan: flow/floorplan.tcl $(SETTINGS) $(LAYOUT_SYNTH_DIR)/$(DESIGN).v \
    constraints/piddock_tdm.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call run_stage,floorplan)

$(FLOW_BUILD)/stamps/scan_swap: flow/scan_swap.tcl $(SETTINGS) $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(stamp)
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/stamps/scan_swap
	$(call run_stage,scan_swap)

$(FLOW_BUILD)/stamps/grid: flow/grid.tcl $(SETTINGS) $(FLOW_BUILD)/2_scan_swap.odb FORCE
	$(stamp)
$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/stamps/grid
	$(call run_stage,grid)

$(FLOW_BUILD)/stamps/global_place: flow/global_place.tcl flow/corners.tcl $(SETTINGS) $(FLOW_BUILD)/3_grid.odb \
    $(LAYOUT_SYNTH_DIR)/synchronisers.txt constraints/piddock_tdm.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/stamps/global_place
	$(call run_stage,global_place)

$(FLOW_BUILD)/stamps/scan_stitch: flow/scan_stitch.tcl $(SETTINGS) $(FLOW_BUILD)/4_global_place.odb \
    $(LAYOUT_SYNTH_DIR)/synchronisers.txt FORCE
	$(stamp)
$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/stamps/scan_stitch
	$(call run_stage,scan_stitch)

$(FLOW_BUILD)/stamps/place: flow/place.tcl flow/corners.tcl flow/constants.tcl flow/report_ties.tcl $(SETTINGS) $(FLOW_BUILD)/5_scan_stitch.odb \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/6_place.def &: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place)

# reports and picture
$(FLOW_BUILD)/stamps/report_place: flow/report_place.tcl flow/corners.tcl flow/path_classes.tcl $(SETTINGS) \
    $(FLOW_BUILD)/6_place.odb \
    constraints/func.sdc constraints/piddock_tdm.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_BUILD)/stamps/report_place
	$(call run_stage,report_place)

$(FLOW_BUILD)/stamps/picture: flow/picture.tcl $(SETTINGS) $(FLOW_BUILD)/6_place.def FORCE
	$(stamp)
$(FLOW_BUILD)/6_place.png: $(FLOW_BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }

.PHONY: floorplan place report-place picture check-floorplan
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/6_place.def
report-place: $(FLOW_BUILD)/reports/place_timing.txt
picture: $(FLOW_BUILD)/6_place.png

check-floorplan: $(FLOW_BUILD)/6_place.def
	CHECK_DEF=$(FLOW_BUILD)/6_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { grep -v "^\\[INFO" $(FLOW_BUILD)/logs/check_floorplan.log | tail -20; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/check_floorplan.log

# clock tree, routing and final views
$(FLOW_BUILD)/stamps/cts: flow/cts.tcl flow/corners.tcl flow/clock_tree.tcl $(SETTINGS) $(FLOW_BUILD)/6_place.odb \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call run_stage,cts)

.PHONY: cts
cts: $(FLOW_BUILD)/7_cts.odb

$(FLOW_BUILD)/stamps/global_route: flow/global_route.tcl flow/corners.tcl $(SETTINGS) $(FLOW_BUILD)/7_cts.odb \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/stamps/global_route
	$(call run_stage,global_route)

.PHONY: global-route
global-route: $(FLOW_BUILD)/8_global_route.odb

$(FLOW_BUILD)/stamps/detail_route: flow/detail_route.tcl flow/corners.tcl $(SETTINGS) $(FLOW_BUILD)/8_global_route.odb \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/stamps/detail_route
	$(call run_stage,detail_route)

# timing repair on the routed wires, extracted at both corners
$(FLOW_BUILD)/stamps/routed_timing: flow/routed_timing.tcl flow/corners.tcl $(SETTINGS) \
    $(FLOW_BUILD)/9_route.odb constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/10_repair.odb: $(FLOW_BUILD)/stamps/routed_timing
	$(call run_stage,routed_timing)

.PHONY: routed-timing
routed-timing: $(FLOW_BUILD)/10_repair.odb

# the acquisition mend on the routed database
# A change on a routed database must not leave the count of gcells over capacity on a fresh global
# route (make report-overflow), or the skew of the balanced core registers at the slow corner (the
# clock report), above release 1.1's figure for its revision, and keeps the alignment broadcast's
# reserve of 1.2 ns (specification, section Late changes). Both figures move with changes far
# smaller than a change: the count by hundreds when one cell is added or moved, the skew by tenths
# of a picosecond when wires beside a tree net are routed again. The change stage therefore runs in
# placement rounds, each with its new cells moved by whole gcells round their loads, until one
# meets its timing and these limits (scripts/eco_rounds.sh).
ECO_PLACE_ROUNDS := 25
ECO_RESERVE_LIMIT := 1.2
MEND_OVERFLOW_LIMIT := 283
MEND_SKEW_LIMIT := 531.5
MEND_BUILD := build/flow/mend
$(MEND_BUILD)/stamps/eco_change: flow/eco_change.tcl flow/corners.tcl $(SETTINGS) scripts/eco_cones.py \
    scripts/eco_rounds.sh scripts/route_overflow.tcl scripts/clock_report.tcl flow/final.tcl \
    flow/path_classes.tcl flow/report_ties.tcl constraints/func.sdc flow/flow.mk \
    build/flow/10_repair.odb $(LAYOUT_SYNTH_DIR)/$(DESIGN).v build/flow/scan_chains.txt $(SYNTH_NETLIST) \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)

$(MEND_BUILD)/11_change.odb $(MEND_BUILD)/scan_chains.txt &: $(MEND_BUILD)/stamps/eco_change
	ECO_REVISION=base ECO_PREFIX=mend_ ECO_START_DB=build/flow/10_repair.odb \
	    ECO_OLD_NETLIST=$(LAYOUT_SYNTH_DIR)/$(DESIGN).v ECO_NEW_NETLIST=$(SYNTH_NETLIST) \
	    ECO_START_CHAINS=build/flow/scan_chains.txt ECO_SYNCHRONISERS=$(SYNTH_DIR)/synchronisers.txt \
	    ECO_REWIRE_ONLY=0 PNR="$(PNR)" \
	    scripts/eco_rounds.sh $(MEND_BUILD) $(MEND_OVERFLOW_LIMIT) $(MEND_SKEW_LIMIT) $(ECO_RESERVE_LIMIT) \
	        $(ECO_PLACE_ROUNDS)
	@cat $(MEND_BUILD)/reports/eco_summary.txt

# The mend adds or moves at most 1% of the start's cells, leaves no router violation, and meets its
# own timing and the limits of its placement rounds.
.PHONY: mend mend-limits
mend: $(MEND_BUILD)/11_change.odb
mend-limits: $(MEND_BUILD)/11_change.odb
	@awk '/^cells_(added|moved) /{ changed += $$2 } /^cells_limit /{ limit = $$2 } \
	    /^(router|antenna)_violations /{ violations += $$2 } \
	    /^fresh_overflow /{ overflow = $$2; counted = 1 } /^fresh_overflow_limit /{ overflow_limit = $$2; bounded = 1 } \
	    /^repaired_timing_met /{ timing_met = $$2 } \
	    /^register_skew_ps /{ skew = $$2 } /^broadcast_reserve_ns /{ reserve = $$2 } /^round_meets_all /{ all = $$2 } \
	    END { printf "acquisition mend: %d cells added or moved, limit %d, %d violations, timing met %d, %s gcells over capacity on a fresh global route (limit %s), reserve %s ns, skew %s ps, meets all %d\n", \
	              changed, limit, violations, timing_met, overflow, overflow_limit, reserve, skew, all; \
	          exit !(limit > 0 && changed <= limit && violations == 0 && timing_met == 1 && all == 1 && counted && bounded && overflow <= overflow_limit) }' \
	    $(MEND_BUILD)/reports/eco_summary.txt

ROUTED_DB ?= $(MEND_BUILD)/11_change.odb
export ROUTED_DB

$(FLOW_BUILD)/stamps/final: flow/final.tcl flow/path_classes.tcl flow/report_ties.tcl flow/corners.tcl \
    $(SETTINGS) $(ROUTED_DB) \
    constraints/func.sdc constraints/piddock_tdm.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/final/$(DESIGN).def $(FLOW_BUILD)/final/$(DESIGN).v &: $(FLOW_BUILD)/stamps/final
	$(call run_stage,final)

# The layer file names its LEFs relative to the DEF's real folder, so the DEF is read from there.
# The SRAM views leave four bit-kit cells without layout, which the merge accepts by name.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL_DIR = $(realpath $(FLOW_BUILD))/final
$(FLOW_BUILD)/final/$(DESIGN).gds: $(FLOW_BUILD)/final/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	        $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
	        $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
	    -rd seal_file="" -rd out_file=$(FINAL_DIR)/$(DESIGN).gds \
	    -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

$(FLOW_BUILD)/final/$(DESIGN).png: flow/picture_final.tcl $(FLOW_BUILD)/final/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture_final.tcl \
	    > $(FLOW_BUILD)/logs/picture_final.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/picture_final.log; exit 1; }

# the README's picture: cells coloured by unit, no wires
PYTHON_EXE ?= python3
PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef \
    RM_IHPSG13_1P_64x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
$(FLOW_BUILD)/final/$(DESIGN)_units.png: flow/picture_units.py $(FLOW_BUILD)/final/$(DESIGN).def
	$(PYTHON_EXE) flow/picture_units.py $(FLOW_BUILD)/final/$(DESIGN).def $@ $(PICTURE_LEFS)

signoff/piddock_tdm.power.toml: flow/power_sources.tcl $(FLOW_BUILD)/final/$(DESIGN).def
	$(OPENROAD) -no_splash -exit flow/power_sources.tcl > $(FLOW_BUILD)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/power_sources.log; exit 1; }
	@grep feed $(FLOW_BUILD)/logs/power_sources.log

.PHONY: route final gds picture-final picture-units power-sources
route: $(FLOW_BUILD)/9_route.odb
final: $(FLOW_BUILD)/final/$(DESIGN).def $(FLOW_BUILD)/final/$(DESIGN).gds
gds: $(FLOW_BUILD)/final/$(DESIGN).gds
picture-final: $(FLOW_BUILD)/final/$(DESIGN).png
picture-units: $(FLOW_BUILD)/final/$(DESIGN)_units.png
power-sources: signoff/piddock_tdm.power.toml
