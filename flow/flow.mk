FLOW_BUILD := build/flow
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

# stages
$(FLOW_BUILD)/stamps/floorplan: flow/floorplan.tcl $(SETTINGS) $(SYNTH_NETLIST) \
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

$(FLOW_BUILD)/stamps/global_place: flow/global_place.tcl $(SETTINGS) $(FLOW_BUILD)/3_grid.odb \
    $(SYNTH_DIR)/synchronisers.txt constraints/piddock_tdm.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/stamps/global_place
	$(call run_stage,global_place)

$(FLOW_BUILD)/stamps/scan_stitch: flow/scan_stitch.tcl $(SETTINGS) $(FLOW_BUILD)/4_global_place.odb \
    $(SYNTH_DIR)/synchronisers.txt FORCE
	$(stamp)
$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/stamps/scan_stitch
	$(call run_stage,scan_stitch)

$(FLOW_BUILD)/stamps/place: flow/place.tcl $(SETTINGS) $(FLOW_BUILD)/5_scan_stitch.odb \
    constraints/piddock_tdm.sdc $(FLOW_HOOK) FORCE
	$(stamp)
$(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/6_place.def &: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place)

# reports and picture
$(FLOW_BUILD)/stamps/report_place: flow/report_place.tcl $(SETTINGS) $(FLOW_BUILD)/6_place.odb \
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
