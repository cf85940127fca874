# synthesis, layout, simulation and equivalence commands
THREADS := 8
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
export FLOW_HOOK := tools/pnr_hook.tcl
SIM := poppy
BENCH_SIMULATOR ?= $(SIM) sim
EQUIV := eqcheck

DESIGN := piddock_tdm
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_DIR := build/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# synthesis
$(SYNTH_DIR)/inputs.sha256: tools/synth.tcl constraints/piddock_tdm.sdc $(RTL_FILES) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The equivalence check runs in the real build folder, with its inputs one folder below, because
# eqcheck refuses paths through a link and inputs in its working folder.
EQUIV_DIR := $(shell mkdir -p build && cd build && pwd -P)/flow/equiv
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
comma := ,
space := $(subst ,, )
SRAM_LIBS := $(foreach size,64x64 256x64, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(abspath $(RTL_FILES))
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)')))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, fab_clk]" \
	    "control_rule: off" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "hints: ['in/stages']" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	    || { tail -20 equiv.log; exit 1; }
	touch $@

.PHONY: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth.pass

# The routed netlist carries scan: scan_en and test_mode are held at 0, and the scan outputs
# leave the reference and a copy of the netlist, where they become plain wires.
EQUIV_FINAL_DIR := $(shell mkdir -p build && cd build && pwd -P)/flow/equiv_final
FINAL_NETLIST := build/flow/final/$(DESIGN).v

$(EQUIV_FINAL_DIR)/final.pass: $(FINAL_NETLIST) $(RTL_FILES)
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_FINAL_DIR)/in/findings.txt -o $(EQUIV_FINAL_DIR)/in/reference.v \
	    $(abspath $(RTL_FILES))
	sed -e '/^module $(DESIGN) (/,/);/{/^ *scan_out,$$/d;s/^ *scan_out);/);/}' \
	    -e 's/^ *output \[47:0\] scan_out;/  wire [47:0] scan_out;/' \
	    $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/netlist.v
	grep -q 'wire \[47:0\] scan_out;' $(EQUIV_FINAL_DIR)/in/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)')))]" \
	    "mode: settled" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, fab_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	    || { tail -20 equiv.log; exit 1; }
	touch $@

.PHONY: equiv-final
equiv-final: $(EQUIV_FINAL_DIR)/final.pass
