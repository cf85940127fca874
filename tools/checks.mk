# own checks: commands of the simulator and the layout tool
CHECK_SIMULATOR := poppy sim -nospecify
CHECK_LAYOUT := timeout 1800 laypnr -threads 4 -no_splash -exit
CHECKS_BUILD := build/checks

# latest layouts
ROUTED_DEF := $(FLOW_BUILD)/final/$(DESIGN).def
SCAN_LAYOUT ?= $(firstword $(wildcard $(ROUTED_DEF)) $(FLOW_BUILD)/6_place.def)
# the routed layout carries the acquisition mend's chains, the placed one the stitched chains
SCAN_CHAINS ?= $(if $(wildcard $(ROUTED_DEF)),$(MEND_BUILD)/scan_chains.txt,$(FLOW_BUILD)/scan_chains.txt)
CLOCK_LAYOUT ?= $(firstword $(wildcard $(ROUTED_DB) $(FLOW_BUILD)/7_cts.odb) $(FLOW_BUILD)/6_place.odb)
UTIL_START ?= $(FLOW_BUILD)/3_grid.odb
UTIL_END ?= $(firstword $(wildcard $(ROUTED_DEF)) $(FLOW_BUILD)/6_place.odb)

# parasitics of the routed layout at each corner, as the final stage extracts them
CLOCK_SPEF_SLOW ?= $(wildcard $(FLOW_BUILD)/final/$(DESIGN)_slow.spef)
CLOCK_SPEF_FAST ?= $(wildcard $(FLOW_BUILD)/final/$(DESIGN)_fast.spef)
SIGNOFF_RUN ?= build/signoff-full

.PHONY: check-scan check-four-state check-clocks check-utilization

check-scan: $(SCAN_LAYOUT) $(SCAN_CHAINS)
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/scan_shift_sim -out $(CHECKS_BUILD)/scan_shift $^

check-four-state: $(SYNTH_NETLIST)
	SIMULATOR="$(CHECK_SIMULATOR)" scripts/four_state_sim -out $(CHECKS_BUILD)/four_state $<

check-clocks: $(CLOCK_LAYOUT)
	CLOCK_LAYOUT=$< CLOCK_SDC=constraints/func.sdc CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) \
	    CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) $(CHECK_LAYOUT) scripts/clock_report.tcl

check-utilization: $(UTIL_START) $(UTIL_END)
	UTIL_START=$(UTIL_START) UTIL_END=$(UTIL_END) $(CHECK_LAYOUT) scripts/utilization.tcl
