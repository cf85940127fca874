module tdm_align #(
    parameter SLOTS = 32,
    parameter ENTRY_BITS = (SLOTS > 32) ? 7 : 6
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       frame_sync,
    input  wire       rx_strobe,
    output reg  [ENTRY_BITS-1:0] fc,
    output reg  [ENTRY_BITS-1:0] fc_next,
    output wire       bnd,
    output wire       tx_restart,
    output wire       tx_back,
    output wire       tx_fwd,
    output reg        rx_restart,
    output reg        rx_back,
    output reg        rx_fwd,
    output reg        locked,
    output reg        in_phase,
    output wire       sync_phase_err,
    output wire       sync_slip
);

    localparam integer FRAME = 2 * SLOTS;
    localparam integer LAST_ENTRY = FRAME - 1;
    localparam integer WRAP_ENTRY = FRAME - 3;
    localparam integer MIDDLE_ENTRY = SLOTS;
    localparam [ENTRY_BITS-1:0] LAST = LAST_ENTRY[ENTRY_BITS-1:0];
    localparam [ENTRY_BITS-1:0] WRAP = WRAP_ENTRY[ENTRY_BITS-1:0];
    localparam [ENTRY_BITS-1:0] MIDDLE = MIDDLE_ENTRY[ENTRY_BITS-1:0];
    localparam [ENTRY_BITS-1:0] ONE = 1;
    localparam [ENTRY_BITS-1:0] THREE = 3;

    // frame sync register, and the loop's own receive strobe register
    // While the loop searches, the frame sync register takes only a frame sync on the strobe grid,
    // one with the receive strobe at the port in the cycle before it and not in its own cycle. Any
    // other is ignored and flagged through a register of its own. Acquisition then needs no gate
    // beyond the frame sync register, which keeps the broadcast's reserve.
    reg sync_q;
    reg strobe_q;
    reg stray_q;

    wire on_grid = strobe_q & ~rx_strobe;
    wire locked_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= 1'b0;
            strobe_q <= 1'b0;
            stray_q <= 1'b0;
        end else begin
            sync_q <= frame_sync & (locked_next | on_grid);
            strobe_q <= rx_strobe;
            stray_q <= frame_sync & ~locked_next & ~on_grid;
        end
    end

    // the flags decode the coming fc a cycle early, to keep the path from the frame sync
    // register down to one and gate ahead of the broadcast to all 192 ratio counters
    reg last_entry;
    reg late_entry;
    reg early_entry;
    reg wrap_entry;
    reg even_entry;

    // decisions of this cycle
    wire acquire = sync_q & ~locked;
    wire slot_repeat = sync_q & late_entry;
    wire slot_skip = sync_q & early_entry;
    wire skip_to_boundary = sync_q & wrap_entry;
    wire in_phase_sync = sync_q & last_entry;

    assign bnd = last_entry | skip_to_boundary | acquire;
    assign tx_restart = bnd;
    assign tx_back = slot_repeat;
    assign tx_fwd = slot_skip;
    assign sync_phase_err = (sync_q & even_entry) | stray_q;
    assign sync_slip = slot_repeat | slot_skip | skip_to_boundary;

    // frame counter
    always @* begin
        if (bnd)
            fc_next = {ENTRY_BITS{1'b0}};
        else if (slot_repeat)
            fc_next = fc - ONE;
        else if (slot_skip)
            fc_next = fc + THREE;
        else if (locked)
            fc_next = fc + ONE;
        else
            fc_next = fc;
    end

    assign locked_next = locked | acquire;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fc <= {ENTRY_BITS{1'b0}};
            locked <= 1'b0;
            last_entry <= 1'b0;
            late_entry <= 1'b0;
            early_entry <= 1'b0;
            wrap_entry <= 1'b0;
            even_entry <= 1'b0;
        end else begin
            fc <= fc_next;
            locked <= locked_next;
            last_entry <= locked_next & (fc_next == LAST);
            late_entry <= locked_next & fc_next[0] & (fc_next < MIDDLE);
            early_entry <= locked_next & fc_next[0] & (fc_next > MIDDLE) & (fc_next < WRAP);
            wrap_entry <= locked_next & (fc_next == WRAP);
            even_entry <= locked_next & ~fc_next[0];
        end
    end

    // phase status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_phase <= 1'b0;
        else if (in_phase_sync)
            in_phase <= 1'b1;
        else if (sync_slip)
            in_phase <= 1'b0;
    end

    // receive side follows one cycle later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_restart <= 1'b0;
            rx_back <= 1'b0;
            rx_fwd <= 1'b0;
        end else begin
            rx_restart <= bnd;
            rx_back <= tx_back;
            rx_fwd <= tx_fwd;
        end
    end

endmodule
