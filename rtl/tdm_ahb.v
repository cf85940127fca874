module tdm_ahb #(
    parameter SLOTS = 32
) (
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire         ahb_hmastlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hready,
    input  wire [31:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    output wire         ctrl_run,
    output wire [1:0]   ctrl_page,
    output wire [575:0] rx_ratio_shadow,
    output wire [575:0] tx_ratio_shadow,
    output wire [9:0]   sched_req,
    output wire         sched_write,
    output wire [7:0]   sched_row,
    output wire         sched_half,
    output wire [31:0]  sched_wdata,
    input  wire         running,
    input  wire [1:0]   active_page,
    input  wire         locked,
    input  wire         in_phase,
    input  wire         read_conflict,
    input  wire         distance_range,
    input  wire         commit_lost,
    input  wire         sync_phase_err,
    input  wire         sync_slip,
    input  wire [639:0] sched_data
);

    wire        fab_alive;
    wire        core_alive;
    wire        fab_seen_alive;
    wire        core_seen_alive;
    wire        req_toggle;
    wire        req_seen;
    wire [13:0] req_addr;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire        ack_seen;
    wire [31:0] rsp_rdata;
    wire        rsp_error;

    tdm_ahb_slave u_slave (
        .clk             (fab_clk),
        .rst_n           (fab_rst_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hready      (ahb_hready),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .fab_alive       (fab_alive),
        .core_seen_alive (core_seen_alive),
        .req_toggle      (req_toggle),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack_seen        (ack_seen),
        .rsp_rdata       (rsp_rdata),
        .rsp_error       (rsp_error)
    );

    // fabric to core
    tdm_sync u_fab_alive_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fab_alive),
        .q     (fab_seen_alive)
    );

    tdm_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    // core to fabric
    // not reset by fab_rst_n, because a transfer in the first fabric cycle after that reset
    // must already know whether the core is alive
    tdm_sync u_core_alive_sync (
        .clk   (fab_clk),
        .rst_n (1'b1),
        .d     (core_alive),
        .q     (core_seen_alive)
    );

    tdm_sync u_ack_sync (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    tdm_regs #(
        .SLOTS (SLOTS)
    ) u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .core_alive      (core_alive),
        .fab_seen_alive  (fab_seen_alive),
        .req_seen        (req_seen),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack_toggle      (ack_toggle),
        .rsp_rdata       (rsp_rdata),
        .rsp_error       (rsp_error),
        .ctrl_run        (ctrl_run),
        .ctrl_page       (ctrl_page),
        .rx_ratio_shadow (rx_ratio_shadow),
        .tx_ratio_shadow (tx_ratio_shadow),
        .sched_req       (sched_req),
        .sched_write     (sched_write),
        .sched_row       (sched_row),
        .sched_half      (sched_half),
        .sched_wdata     (sched_wdata),
        .running         (running),
        .active_page     (active_page),
        .locked          (locked),
        .in_phase        (in_phase),
        .read_conflict   (read_conflict),
        .distance_range  (distance_range),
        .commit_lost     (commit_lost),
        .sync_phase_err  (sync_phase_err),
        .sync_slip       (sync_slip),
        .sched_data      (sched_data)
    );

endmodule
