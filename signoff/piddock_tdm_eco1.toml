include = ["signoff/piddock_tdm.limits.toml", "signoff/piddock_tdm.power.toml",
    "signoff/piddock_tdm_eco1.frozen.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
layout = "build/eco1/flow/final/piddock_tdm"
synth = "build/eco1/synth/piddock_tdm"

[files]
synth = "$synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The flow platform's SRAM Liberty copies give A_DOUT a max_capacitance of 6.4e-14 pF (a units
# slip); the kit's own views say 0.064 pF, so those are named here.
# The extra rules are left out as at a release of over 10,000 cells: on this 7.2 mm2 core they
# take over an hour, against about 20 minutes for the main rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite burst, protection and lock attributes carry no meaning for this slave; each beat is served alone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only bit 1 of HTRANS (a transfer, not IDLE or BUSY) is read"

# reset synchronizer, bypassed in the test modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizer is bypassed, so the reset pin reaches the core flops directly under tester control"

# request and response handshake between fab_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.req_toggle", "u_ahb.u_slave.fab_alive", "u_ahb.u_regs.ack_toggle", "u_ahb.u_regs.core_alive"]
reason = "toggle handshake and reset-state flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.req_addr", "u_ahb.u_slave.req_write", "u_ahb.u_slave.req_wdata", "u_ahb.u_regs.rsp_rdata", "u_ahb.u_regs.rsp_error"]
reason = "held request and response words, taken only after the synchronized toggle that follows their load"
