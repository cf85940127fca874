# late changes on the routed database
# Revision N takes the patches of changes 1 to N, and starts from the routed database, synthesized
# netlist and scan chains of the revision before it: the base flow's for revision 1.
N ?= 1
# release 1.1's gcells over capacity on a fresh global route, and register skew at the slow corner
# in ps, of each revision (flow.mk)
ECO1_OVERFLOW_LIMIT := 543
ECO2_OVERFLOW_LIMIT := 578
ECO1_SKEW_LIMIT := 531.7
ECO2_SKEW_LIMIT := 528.5
ECO_BASE_DB ?= $(ROUTED_DB)
ECO_BASE_SYNTH ?= $(SYNTH_DIR)
ECO_BASE_CHAINS ?= $(MEND_BUILD)/scan_chains.txt
ECO_REAL_BUILD := $(shell mkdir -p build && cd build && pwd -P)

.PHONY: eco eco-equiv
eco: eco$(N)
eco-equiv: eco$(N)-equiv

# The final views and the equivalence check reuse the rules of the base flow in a recursive call
# on the revision's folder. That call leaves the rules below out, because there the flow's
# folder and routed database are the revision's own.
ifndef ECO_VIEWS

# $(1) revision, $(2) start database, $(3) start synthesis folder, $(4) start scan chains
define eco_revision
.PHONY: eco$(1) eco$(1)-sources eco$(1)-synth eco$(1)-limits eco$(1)-equiv

# sources and synthesis
# Both run each time, and the synthesis rule then rebuilds the netlist only when the patched
# sources differ from the last run's.
eco$(1)-sources:
	scripts/eco_sources.sh $(1)

build/eco$(1)/synth/$$(DESIGN).v: eco$(1)-sources FORCE
	@mkdir -p build/eco$(1)/synth
	$$(MAKE) --no-print-directory synth ECO_VIEWS=1 SYNTH_DIR=build/eco$(1)/synth \
	    RTL_FILES="$$$$(echo build/eco$(1)/rtl/*.v)"

eco$(1)-synth: build/eco$(1)/synth/$$(DESIGN).v

# A change with a netlist script (eco/N_*/netlist.py) is copied from the netlist that the script
# writes from the revision before's, so that logic it leaves alone stays as it is; the others are
# copied from the synthesized patched RTL. Both are proved against the patched RTL afterwards.
ECO$(1)_NETLIST_SCRIPT := $$(wildcard eco/$(1)_*/netlist.py)
ECO$(1)_NEW_NETLIST := $$(if $$(ECO$(1)_NETLIST_SCRIPT),build/eco$(1)/netlist/$$(DESIGN).v,build/eco$(1)/synth/$$(DESIGN).v)

build/eco$(1)/netlist/$$(DESIGN).v: $$(ECO$(1)_NETLIST_SCRIPT) $(3)/$$(DESIGN).v FORCE
	@mkdir -p build/eco$(1)/netlist
	python3 $$(ECO$(1)_NETLIST_SCRIPT) $(3)/$$(DESIGN).v $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# functional patch, placement, routing and repair
build/eco$(1)/flow/stamps/eco_change: flow/eco_change.tcl flow/corners.tcl $$(SETTINGS) \
    scripts/eco_cones.py scripts/eco_rounds.sh scripts/route_overflow.tcl scripts/clock_report.tcl \
    flow/final.tcl flow/path_classes.tcl flow/report_ties.tcl constraints/func.sdc flow/flow.mk flow/eco.mk \
    $(2) $(3)/$$(DESIGN).v $(4) build/eco$(1)/synth/$$(DESIGN).v \
    $$(ECO$(1)_NEW_NETLIST) \
    constraints/piddock_tdm.sdc $$(FLOW_HOOK) FORCE
	$$(stamp)

build/eco$(1)/flow/11_change.odb build/eco$(1)/flow/scan_chains.txt &: build/eco$(1)/flow/stamps/eco_change
	ECO_REVISION=$(1) ECO_PREFIX=eco$(1)_ ECO_START_DB=$(2) \
	    ECO_OLD_NETLIST=$(3)/$$(DESIGN).v ECO_NEW_NETLIST=$$(ECO$(1)_NEW_NETLIST) \
	    ECO_START_CHAINS=$(4) ECO_SYNCHRONISERS=build/eco$(1)/synth/synchronisers.txt \
	    ECO_REWIRE_ONLY=$$(if $$(ECO$(1)_NETLIST_SCRIPT),1,0) PNR="$$(PNR)" \
	    scripts/eco_rounds.sh build/eco$(1)/flow $$(ECO$(1)_OVERFLOW_LIMIT) $$(ECO$(1)_SKEW_LIMIT) \
	        $$(ECO_RESERVE_LIMIT) $$(ECO_PLACE_ROUNDS)
	@cat build/eco$(1)/flow/reports/eco_summary.txt

# final views and GDS
build/eco$(1)/flow/final/$$(DESIGN).def build/eco$(1)/flow/final/$$(DESIGN).v \
build/eco$(1)/flow/final/$$(DESIGN).gds &: build/eco$(1)/flow/11_change.odb
	$$(MAKE) --no-print-directory final ECO_VIEWS=1 FLOW_BUILD=build/eco$(1)/flow \
	    ROUTED_DB=build/eco$(1)/flow/11_change.odb SYNTH_DIR=build/eco$(1)/synth

# Each change adds or moves at most 1% of the start's cells, leaves no router violation, and meets
# its own timing and the limits of its placement rounds.
eco$(1)-limits: build/eco$(1)/flow/11_change.odb
	@awk '/^cells_(added|moved) /{ changed += $$$$2 } /^cells_limit /{ limit = $$$$2 } \
	    /^(router|antenna)_violations /{ violations += $$$$2 } \
	    /^fresh_overflow /{ overflow = $$$$2; counted = 1 } /^fresh_overflow_limit /{ overflow_limit = $$$$2; bounded = 1 } \
	    /^repaired_timing_met /{ timing_met = $$$$2 } \
	    /^register_skew_ps /{ skew = $$$$2 } /^broadcast_reserve_ns /{ reserve = $$$$2 } /^round_meets_all /{ all = $$$$2 } \
	    END { printf "revision $(1): %d cells added or moved, limit %d, %d violations, timing met %d, %s gcells over capacity on a fresh global route (limit %s), reserve %s ns, skew %s ps, meets all %d\n", \
	              changed, limit, violations, timing_met, overflow, overflow_limit, reserve, skew, all; \
	          exit !(limit > 0 && changed <= limit && violations == 0 && timing_met == 1 && all == 1 && counted && bounded && overflow <= overflow_limit) }' \
	    build/eco$(1)/flow/reports/eco_summary.txt

eco$(1): build/eco$(1)/flow/final/$$(DESIGN).gds eco$(1)-limits

# the revision's final netlist against its patched RTL
eco$(1)-equiv: build/eco$(1)/flow/final/$$(DESIGN).v
	$$(MAKE) --no-print-directory equiv-final ECO_VIEWS=1 \
	    FINAL_NETLIST=build/eco$(1)/flow/final/$$(DESIGN).v \
	    EQUIV_FINAL_DIR=$(ECO_REAL_BUILD)/eco$(1)/flow/equiv_final \
	    RTL_FILES="$$$$(echo build/eco$(1)/rtl/*.v)"
endef

$(eval $(call eco_revision,1,$(ECO_BASE_DB),$(ECO_BASE_SYNTH),$(ECO_BASE_CHAINS)))
$(eval $(call eco_revision,2,build/eco1/flow/11_change.odb,build/eco1/synth,build/eco1/flow/scan_chains.txt))

endif
