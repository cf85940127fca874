include tools/views.mk

# revision and its routed layout
REVISION ?= base
ifeq ($(filter base eco1 eco2,$(REVISION)),)
$(error REVISION must be base, eco1 or eco2)
endif
# a late change's routed database is its stage's output
ifeq ($(REVISION),base)
LAYOUT_DIR ?= build/flow
LAYOUT_DB ?= $(ROUTED_DB)
else
LAYOUT_DIR ?= build/$(REVISION)/flow
LAYOUT_DB ?= $(LAYOUT_DIR)/11_change.odb
endif
LAYOUT_FINAL = $(LAYOUT_DIR)/final/$(DESIGN)

VIEWS_DIR := build/views/$(REVISION)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW := $(VIEWS_DIR)/$(DESIGN)
export LAYOUT_DB VIEWS_DIR VIEWS_WORK

# The views follow the content and the folder of the layout, not the times of its files.
LAYOUT_STAMP := $(VIEWS_WORK)/layout.sha256
$(LAYOUT_STAMP): $(LAYOUT_DB) $(LAYOUT_FINAL).def $(LAYOUT_FINAL).gds FORCE
	$(stamp)

define run_views
@mkdir -p $(VIEWS_WORK)
$(1) $(VIEWS_PNR) -log $(VIEWS_WORK)/$(2).log $(3) > /dev/null \
    || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# layout, abstract and netlist
$(VIEW).gds: $(LAYOUT_STAMP)
	cp $(LAYOUT_FINAL).gds $@

$(VIEW).lef $(VIEW).v &: flow/views.tcl $(SETTINGS) $(LAYOUT_STAMP)
	$(call run_views,,abstract,flow/views.tcl)

# parasitics
# The final stage's copies at sign-off's corners are taken unless they are older than its DEF.
$(VIEW)_slow.spef $(VIEW)_fast.spef &: flow/views_spef.tcl flow/corners.tcl $(SETTINGS) \
    $(LAYOUT_STAMP)
	@mkdir -p $(VIEWS_WORK)
	if [ -f $(LAYOUT_FINAL)_slow.spef ] && [ ! $(LAYOUT_FINAL)_slow.spef -ot $(LAYOUT_FINAL).def ] \
	    && [ -f $(LAYOUT_FINAL)_fast.spef ] && [ ! $(LAYOUT_FINAL)_fast.spef -ot $(LAYOUT_FINAL).def ]; \
	then \
	    cp $(LAYOUT_FINAL)_slow.spef $(LAYOUT_FINAL)_fast.spef $(VIEWS_DIR)/; \
	else \
	    $(VIEWS_PNR) -log $(VIEWS_WORK)/extract.log flow/views_spef.tcl > /dev/null \
	        || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }; \
	fi

# timing models
$(VIEWS_WORK)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW)_%.lib: flow/views_model.tcl $(SETTINGS) $(LAYOUT_STAMP) $(VIEW)_%.spef \
    $(VIEWS_WORK)/model/func.sdc $(VIEWS_WORK)/model/piddock_tdm.sdc
	$(call run_views,VIEWS_CORNER=$*,model_$*,flow/views_model.tcl)

# constraints by mode
$(VIEW)_%.sdc: flow/views_sdc.tcl flow/corners.tcl $(SETTINGS) $(LAYOUT_STAMP) \
    $(VIEW)_slow.spef $(VIEW)_fast.spef constraints/%.sdc constraints/piddock_tdm.sdc
	$(call run_views,VIEWS_MODE=$*,sdc_$*,flow/views_sdc.tcl)

# checks
# Each check reads its view in a session of its own and writes its pass file last.
VIEWS_CHECK_INPUTS := flow/views_check.tcl flow/corners.tcl $(SETTINGS)
VIEWS_CHECK_RUN = $(call run_views,VIEWS_FILE=$< VIEWS_PASS=$@ $(1),check_$(notdir $(basename $@)), \
    flow/views_check.tcl)

$(VIEWS_WORK)/lef.pass: $(VIEW).lef $(VIEWS_CHECK_INPUTS) $(LAYOUT_STAMP)
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=lef LAYOUT_DEF=$(LAYOUT_FINAL).def)

$(VIEWS_WORK)/netlist.pass: $(VIEW).v $(VIEWS_CHECK_INPUTS)
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=netlist)

$(VIEWS_WORK)/slow_lib.pass: $(VIEW)_slow.lib $(VIEWS_CHECK_INPUTS) $(VIEW).lef
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=liberty VIEWS_LEF=$(VIEW).lef)

# Every clock-to-output time of the fast model must lie below the slow model's, so that a fast
# model written with the slow corner's delays fails.
$(VIEWS_WORK)/fast_lib.pass: $(VIEW)_fast.lib $(VIEWS_CHECK_INPUTS) $(VIEW).lef $(VIEW)_slow.lib
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=liberty VIEWS_LEF=$(VIEW).lef VIEWS_SLOWER=$(VIEW)_slow.lib)

$(VIEWS_WORK)/%_spef.pass: $(VIEW)_%.spef $(VIEWS_CHECK_INPUTS) $(LAYOUT_STAMP)
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=spef VIEWS_CORNER=$* LAYOUT_DEF=$(LAYOUT_FINAL).def)

$(VIEWS_WORK)/%_sdc.pass: $(VIEW)_%.sdc $(VIEWS_CHECK_INPUTS) $(VIEW).v
	@rm -f $@
	$(call VIEWS_CHECK_RUN,VIEWS_CHECK=sdc VIEWS_NETLIST=$(VIEW).v)

VIEWS_CHECKS := $(addprefix $(VIEWS_WORK)/,lef.pass netlist.pass slow_lib.pass fast_lib.pass \
    slow_spef.pass fast_spef.pass func_sdc.pass shift_sdc.pass capture_sdc.pass)

# One session runs at a time, to keep to four threads.
.NOTPARALLEL: views $(VIEW).lef $(VIEW).v $(VIEW)_slow.spef $(VIEW)_fast.spef \
    $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_capture.sdc \
    $(VIEWS_CHECKS)

.PHONY: views
views: $(VIEW).gds $(VIEWS_CHECKS)
	@cat $(VIEWS_CHECKS)
