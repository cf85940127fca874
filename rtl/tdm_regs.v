module tdm_regs #(
    parameter SLOTS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output reg          core_alive,
    input  wire         fab_seen_alive,
    input  wire         req_seen,
    input  wire [13:0]  req_addr,
    input  wire         req_write,
    input  wire [31:0]  req_wdata,
    output reg          ack_toggle,
    output reg  [31:0]  rsp_rdata,
    output reg          rsp_error,
    output reg          ctrl_run,
    output reg  [1:0]   ctrl_page,
    output wire [575:0] rx_ratio_shadow,
    output wire [575:0] tx_ratio_shadow,
    output reg  [9:0]   sched_req,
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

    localparam integer PAGES_FIT = 256 / (2 * SLOTS);
    localparam integer PAGES = PAGES_FIT < 4 ? PAGES_FIT : 4;
    localparam [31:0] IDENTITY = 32'h5054_0001 + SLOTS * 32'h100;
    localparam integer SLOT_COUNT = SLOTS;
    localparam [5:0] RATIO_RESET = SLOT_COUNT[5:0];
    localparam [2:0] PAGE_COUNT = PAGES[2:0];

    // request intake
    reg        req_delayed;
    reg        busy;
    reg        execute;
    reg [13:0] cmd_addr;
    reg        cmd_write;
    reg [31:0] cmd_wdata;
    reg [2:0]  sched_wait;

    // compare the request toggle one cycle after its synchronizer, because a fabric reset clears
    // it together with fab_alive and its change must never be seen before the fabric is seen dead
    wire take = fab_seen_alive & ~busy & (req_delayed ^ ack_toggle);

    // address decode
    wire [6:0] pin = cmd_addr[6:0];
    wire [3:0] memory = cmd_addr[12:9];
    wire pin_exists = pin < 7'd96;
    wire is_id = cmd_addr == 14'h0000;
    wire is_ctrl = cmd_addr == 14'h0001;
    wire is_status = cmd_addr == 14'h0002;
    wire is_sticky = cmd_addr == 14'h0003;
    wire is_page_ready = cmd_addr == 14'h0004;
    wire is_rx_ratio = (cmd_addr[13:7] == 7'd2) & pin_exists;
    wire is_tx_ratio = (cmd_addr[13:7] == 7'd3) & pin_exists;
    wire is_ratio = is_rx_ratio | is_tx_ratio;
    wire is_sched = cmd_addr[13] & (memory < 4'd10);
    wire mapped = is_id | is_ctrl | is_status | is_sticky | is_page_ready | is_ratio | is_sched;

    // access rules
    wire sequencer_running = ctrl_run | running;
    wire page_missing = {1'b0, cmd_wdata[5:4]} >= PAGE_COUNT;
    wire ratio_invalid = (cmd_wdata == 32'd0) | (cmd_wdata > SLOTS);
    reg  [PAGES-1:0] page_ready;
    reg              named_page_ready;
    integer          page;

    always @* begin
        named_page_ready = 1'b0;
        for (page = 0; page < PAGES; page = page + 1) begin
            if (cmd_wdata[5:4] == page[1:0])
                named_page_ready = page_ready[page];
        end
    end

    wire write_read_only = cmd_write & (is_id | is_status);
    wire ctrl_refused = cmd_write & is_ctrl & (page_missing | (cmd_wdata[0] & ~named_page_ready));
    wire busy_refused = sequencer_running & (is_sched | (cmd_write & (is_page_ready | is_ratio)));
    wire ratio_refused = cmd_write & is_ratio & ratio_invalid;
    wire refused = ~mapped | write_read_only | ctrl_refused | busy_refused | ratio_refused;

    wire accepted_write = execute & cmd_write & ~refused;
    wire sched_go = execute & is_sched & ~refused;
    wire sched_read_go = sched_go & ~cmd_write;
    wire finish = (execute & ~sched_read_go) | sched_wait[2];

    // request sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
            req_delayed <= 1'b0;
            execute <= 1'b0;
            sched_wait <= 3'd0;
        end else begin
            core_alive <= 1'b1;
            req_delayed <= req_seen;
            execute <= take;
            sched_wait <= {sched_wait[1:0], sched_read_go};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (take)
            busy <= 1'b1;
        else if (finish)
            busy <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_toggle <= 1'b0;
        else if (!fab_seen_alive)
            ack_toggle <= 1'b0;
        else if (finish)
            ack_toggle <= ~ack_toggle;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_addr <= 14'd0;
            cmd_write <= 1'b0;
            cmd_wdata <= 32'd0;
        end else if (take) begin
            cmd_addr <= req_addr;
            cmd_write <= req_write;
            cmd_wdata <= req_wdata;
        end
    end

    // control
    // Registers that only an accepted write loads take their clock through a gate that opens on
    // that write alone, so that they draw no clock power between writes. The gates also open while
    // the reset is asserted, so that a simulation that starts in reset, where the reset has no
    // falling edge, still loads the reset values at the first clock.
    wire ctrl_clk;
    wire page_ready_clk;

    tdm_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      ((accepted_write & is_ctrl) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (ctrl_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run <= 1'b0;
            ctrl_page <= 2'd0;
        end else begin
            ctrl_run <= cmd_wdata[0];
            ctrl_page <= cmd_wdata[5:4];
        end
    end

    tdm_clock_gate u_page_ready_gate (
        .clk         (clk),
        .enable      ((accepted_write & is_page_ready) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (page_ready_clk)
    );

    always @(posedge page_ready_clk or negedge rst_n) begin
        if (!rst_n)
            page_ready <= {PAGES{1'b0}};
        else
            page_ready <= cmd_wdata[PAGES-1:0];
    end

    // sticky status, a hardware set wins over a clear
    reg  [4:0] sticky;
    wire [4:0] sticky_set = {sync_slip, sync_phase_err, commit_lost, distance_range, read_conflict};
    wire [4:0] sticky_clear = (accepted_write && is_sticky) ? cmd_wdata[4:0] : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sticky <= 5'd0;
        else
            sticky <= sticky_set | (sticky & ~sticky_clear);
    end

    // ratio shadows, each behind a gate that opens on its own decoded write
    genvar index;
    generate
        for (index = 0; index < 96; index = index + 1) begin : g_ratio
            reg [5:0] rx_ratio;
            reg [5:0] tx_ratio;
            wire      rx_clk;
            wire      tx_clk;

            tdm_clock_gate u_rx_gate (
                .clk         (clk),
                .enable      ((accepted_write & is_rx_ratio & (pin == index)) | ~rst_n),
                .test_enable (scan_en),
                .gclk        (rx_clk)
            );

            tdm_clock_gate u_tx_gate (
                .clk         (clk),
                .enable      ((accepted_write & is_tx_ratio & (pin == index)) | ~rst_n),
                .test_enable (scan_en),
                .gclk        (tx_clk)
            );

            always @(posedge rx_clk or negedge rst_n) begin
                if (!rst_n)
                    rx_ratio <= RATIO_RESET;
                else
                    rx_ratio <= cmd_wdata[5:0];
            end

            always @(posedge tx_clk or negedge rst_n) begin
                if (!rst_n)
                    tx_ratio <= RATIO_RESET;
                else
                    tx_ratio <= cmd_wdata[5:0];
            end

            assign rx_ratio_shadow[6*index+5:6*index] = rx_ratio;
            assign tx_ratio_shadow[6*index+5:6*index] = tx_ratio;
        end
    endgenerate

    // schedule memory port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sched_req <= 10'd0;
        else if (sched_go)
            sched_req <= 10'd1 << memory;
        else
            sched_req <= 10'd0;
    end

    assign sched_write = cmd_write;
    assign sched_row = cmd_addr[8:1];
    assign sched_half = cmd_addr[0];
    assign sched_wdata = cmd_wdata;

    // read data
    reg [5:0]  ratio_word;
    reg [31:0] read_word;
    reg [31:0] sched_word;
    integer    source;
    integer    sram;

    always @* begin
        ratio_word = 6'd0;
        for (source = 0; source < 96; source = source + 1) begin
            if (pin == source[6:0] && cmd_addr[7])
                ratio_word = tx_ratio_shadow[6*source +: 6];
            else if (pin == source[6:0])
                ratio_word = rx_ratio_shadow[6*source +: 6];
        end
    end

    always @* begin
        read_word = 32'd0;
        if (is_id)
            read_word = IDENTITY;
        if (is_ctrl) begin
            read_word[0] = ctrl_run;
            read_word[5:4] = ctrl_page;
        end
        if (is_status) begin
            read_word[0] = running;
            read_word[5:4] = active_page;
            read_word[8] = locked;
            read_word[9] = in_phase;
        end
        if (is_sticky)
            read_word[4:0] = sticky;
        if (is_page_ready)
            read_word[PAGES-1:0] = page_ready;
        if (is_ratio)
            read_word[5:0] = ratio_word;
    end

    always @* begin
        sched_word = 32'd0;
        for (sram = 0; sram < 10; sram = sram + 1) begin
            if (memory == sram[3:0] && sched_half)
                sched_word = sched_data[64*sram+32 +: 32];
            else if (memory == sram[3:0])
                sched_word = sched_data[64*sram +: 32];
        end
    end

    // no reset on the response words, to keep them steady when a core reset meets the fabric
    // taking an acknowledge
    always @(posedge clk) begin
        if (execute) begin
            rsp_rdata <= read_word;
            rsp_error <= refused;
        end else if (sched_wait[2]) begin
            rsp_rdata <= sched_word;
        end
    end

endmodule
