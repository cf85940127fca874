# own checks: commands of the simulator and the layout tool
CHECK_SIMULATOR := poppy sim -nospecify
CHECK_LAYOUT := timeout 1800 laypnr -threads 4 -no_splash -exit
CHECKS_BUILD := build/checks

# latest layouts
ROUTED_DEF := $(FLOW_BUILD)/final/$(DESIGN).def
SCAN_LAYOUT ?= $(firstword $(wildcard $(ROUTED_DEF)) $(FLOW_BUILD)/6_place.def)
CLOCK_LAYOUT ?= $(firstword $(wildcard $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/7_cts.odb) \
    $(FLOW_BUILD)/6_place.odb)
UTIL_START ?= $(FLOW_BUILD)/3_grid.odb
UTIL_END ?= $(firstword $(wildcard $(ROUTED_DEF)) $(FLOW_BUILD)/6_place.odb)

# parasitics extracted by sign-off, for a routed layout
SIGNOFF_RUN ?= build/signoff-full
CLOCK_SPEF_SLOW ?= $(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/slow*.spef))
CLOCK_SPEF_FAST ?= $(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/fast*.spef))

.PHONY: check-scan check-four-state check-clocks check-utilization

check-scan: $(SCAN_LAYOUT) $(FLOW_BUILD)/scan_chains.txt
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/scan_shift_sim -out $(CHECKS_BUILD)/scan_shift $^

check-four-state: $(SYNTH_NETLIST)
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/four_state_sim -out $(CHECKS_BUILD)/four_state $<

check-clocks: $(CLOCK_LAYOUT)
	CLOCK_LAYOUT=$< CLOCK_SDC=constraints/func.sdc CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) \
	    CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) $(CHECK_LAYOUT) scripts/clock_report.tcl

check-utilization: $(UTIL_START) $(UTIL_END)
	UTIL_START=$(UTIL_START) UTIL_END=$(UTIL_END) $(CHECK_LAYOUT) scripts/utilization.tcl
