module piddock_tdm #(
    parameter SLOTS = 26
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire [95:0]  rx_data,
    input  wire         rx_strobe,
    output wire [95:0]  tx_data,
    input  wire         tx_strobe,
    input  wire         frame_sync,

    input  wire [191:0] cable_in_data,
    input  wire         cable_in_valid,
    output wire [191:0] cable_out_data,
    output wire         cable_out_valid,

    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire         ahb_hmastlock,
    input  wire         ahb_hready,
    input  wire [31:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [47:0]  scan_out
);

    localparam ENTRY_BITS = (SLOTS > 32) ? 7 : 6;

    // chains are stitched in the netlist
    assign scan_out = 48'd0;

    // core reset
    wire core_reset_n;

    tdm_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // alignment loop and frame counter
    wire [ENTRY_BITS-1:0] fc;
    wire [ENTRY_BITS-1:0] fc_next;
    wire                  bnd;
    wire                  tx_restart;
    wire                  tx_back;
    wire                  tx_fwd;
    wire                  rx_restart;
    wire                  rx_back;
    wire                  rx_fwd;
    wire                  locked;
    wire                  in_phase;
    wire                  sync_phase_err;
    wire                  sync_slip;

    tdm_align #(
        .SLOTS (SLOTS)
    ) u_align (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .frame_sync     (frame_sync),
        .rx_strobe      (rx_strobe),
        .fc             (fc),
        .fc_next        (fc_next),
        .bnd            (bnd),
        .tx_restart     (tx_restart),
        .tx_back        (tx_back),
        .tx_fwd         (tx_fwd),
        .rx_restart     (rx_restart),
        .rx_back        (rx_back),
        .rx_fwd         (rx_fwd),
        .locked         (locked),
        .in_phase       (in_phase),
        .sync_phase_err (sync_phase_err),
        .sync_slip      (sync_slip)
    );

    // register file and schedule access
    wire         ctrl_run;
    wire [1:0]   ctrl_page;
    wire [575:0] rx_ratio_shadow;
    wire [575:0] tx_ratio_shadow;
    wire [9:0]   sched_req;
    wire         sched_write;
    wire [7:0]   sched_row;
    wire         sched_half;
    wire [31:0]  sched_wdata;
    wire [639:0] sched_data;
    wire         running;
    wire [1:0]   active_page;
    wire         read_conflict;
    wire         distance_range;
    wire         commit_lost;

    tdm_ahb #(
        .SLOTS (SLOTS)
    ) u_ahb (
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hburst      (ahb_hburst),
        .ahb_hprot       (ahb_hprot),
        .ahb_hmastlock   (ahb_hmastlock),
        .ahb_hready      (ahb_hready),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .scan_en         (scan_en),
        .ctrl_run        (ctrl_run),
        .ctrl_page       (ctrl_page),
        .rx_ratio_shadow (rx_ratio_shadow),
        .tx_ratio_shadow (tx_ratio_shadow),
        .sched_req       (sched_req),
        .sched_write     (sched_write),
        .sched_row       (sched_row),
        .sched_half      (sched_half),
        .sched_wdata     (sched_wdata),
        .sched_data      (sched_data),
        .running         (running),
        .active_page     (active_page),
        .locked          (locked),
        .in_phase        (in_phase),
        .read_conflict   (read_conflict),
        .distance_range  (distance_range),
        .commit_lost     (commit_lost),
        .sync_phase_err  (sync_phase_err),
        .sync_slip       (sync_slip)
    );

    // sequencer
    wire [7:0]            seq_addr;
    wire                  seq_read;
    wire [11:0]           bank_read;
    wire [11:0]           bank_write;
    wire [71:0]           bank_addr;
    wire [5:0]            commit_word;
    wire                  commit_half;
    wire                  commit_valid;
    wire                  commit_first;
    wire                  commit_last;
    wire                  commit_entry_valid;
    wire [48*7-1:0]       x1_sel_s4;
    wire [48*3-1:0]       x2_sel_s4;
    wire [47:0]           lane_valid_s4;
    wire [48*3-1:0]       x2_sel;
    wire [47:0]           lane_valid_s6;
    wire                  wr_valid_s7;
    wire                  wr_tag_s7;
    wire [ENTRY_BITS-1:0] wr_entry_s7;

    tdm_sequencer #(
        .SLOTS (SLOTS)
    ) u_sequencer (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .fc                 (fc),
        .fc_next            (fc_next),
        .bnd                (bnd),
        .ctrl_run           (ctrl_run),
        .ctrl_page          (ctrl_page),
        .sched_data         (sched_data),
        .sched_addr         (seq_addr),
        .sched_read         (seq_read),
        .running            (running),
        .active_page        (active_page),
        .bank_read          (bank_read),
        .bank_write         (bank_write),
        .bank_addr          (bank_addr),
        .commit_word        (commit_word),
        .commit_half        (commit_half),
        .commit_valid       (commit_valid),
        .commit_first       (commit_first),
        .commit_last        (commit_last),
        .commit_entry_valid (commit_entry_valid),
        .x1_sel_s4          (x1_sel_s4),
        .x2_sel_s4          (x2_sel_s4),
        .lane_valid_s4      (lane_valid_s4),
        .x2_sel             (x2_sel),
        .lane_valid_s6      (lane_valid_s6),
        .wr_valid_s7        (wr_valid_s7),
        .wr_tag_s7          (wr_tag_s7),
        .wr_entry_s7        (wr_entry_s7),
        .read_conflict      (read_conflict),
        .distance_range     (distance_range)
    );

    // schedule memories
    genvar memory;
    generate
        for (memory = 0; memory < 10; memory = memory + 1) begin : g_schedule
            tdm_sched_mem u_sched_mem (
                .clk       (core_clk),
                .rst_n     (core_reset_n),
                .seq_addr  (seq_addr),
                .seq_read  (seq_read),
                .ahb_req   (sched_req[memory]),
                .ahb_write (sched_write),
                .ahb_row   (sched_row),
                .ahb_half  (sched_half),
                .ahb_wdata (sched_wdata),
                .data_q    (sched_data[64*memory +: 64])
            );
        end
    endgenerate

    // receive band and commit
    wire [63:0] commit_data;
    wire [63:0] din_s3;

    tdm_rx #(
        .SLOTS (SLOTS)
    ) u_rx (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .rx_data         (rx_data),
        .rx_strobe       (rx_strobe),
        .rx_restart      (rx_restart),
        .rx_back         (rx_back),
        .rx_fwd          (rx_fwd),
        .rx_ratio_shadow (rx_ratio_shadow),
        .commit_word     (commit_word),
        .commit_half     (commit_half),
        .commit_data     (commit_data)
    );

    tdm_commit #(
        .SLOTS (SLOTS)
    ) u_commit (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .commit_data        (commit_data),
        .commit_valid       (commit_valid),
        .commit_word        (commit_word),
        .commit_first       (commit_first),
        .commit_last        (commit_last),
        .commit_entry_valid (commit_entry_valid),
        .din_s3             (din_s3),
        .commit_lost        (commit_lost)
    );

    // capture banks
    wire [767:0] bank_data;
    wire [11:0]  bank_rd_valid;

    genvar bank;
    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : g_capture
            tdm_capture_bank u_capture_bank (
                .clk        (core_clk),
                .rst_n      (core_reset_n),
                .read_s2    (bank_read[bank]),
                .write_s2   (bank_write[bank]),
                .addr_s2    (bank_addr[6*bank +: 6]),
                .din_s3     (din_s3),
                .dout_q     (bank_data[64*bank +: 64]),
                .rd_valid_q (bank_rd_valid[bank])
            );
        end
    endgenerate

    // gather crossbar
    wire [47:0] lane_bit;
    wire [47:0] lane_valid;

    tdm_crossbar u_crossbar (
        .clk           (core_clk),
        .bank_data     (bank_data),
        .bank_rd_valid (bank_rd_valid),
        .x1_sel_s4     (x1_sel_s4),
        .x2_sel_s4     (x2_sel_s4),
        .lane_valid_s4 (lane_valid_s4),
        .scan_en       (scan_en),
        .x2_sel        (x2_sel),
        .lane_valid_s6 (lane_valid_s6),
        .lane_bit      (lane_bit),
        .lane_valid    (lane_valid)
    );

    // transmit band
    tdm_tx #(
        .SLOTS (SLOTS)
    ) u_tx (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .lane_bit        (lane_bit),
        .lane_valid      (lane_valid),
        .wr_valid_s7     (wr_valid_s7),
        .wr_tag_s7       (wr_tag_s7),
        .wr_entry_s7     (wr_entry_s7),
        .tx_strobe       (tx_strobe),
        .tx_restart      (tx_restart),
        .tx_back         (tx_back),
        .tx_fwd          (tx_fwd),
        .bnd             (bnd),
        .running         (running),
        .tx_ratio_shadow (tx_ratio_shadow),
        .tx_data         (tx_data)
    );

    // cable bus, no reset
    tdm_cable u_cable (
        .clk       (core_clk),
        .in_data   (cable_in_data),
        .in_valid  (cable_in_valid),
        .out_data  (cable_out_data),
        .out_valid (cable_out_valid)
    );

endmodule
