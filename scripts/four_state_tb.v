`timescale 1ns/1ps

module four_state_tb;

    reg          core_clk = 1'b0;
    reg          fab_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          fab_rst_n = 1'b0;
    reg  [95:0]  rx_data = 96'd0;
    reg          rx_strobe = 1'b0;
    reg          tx_strobe = 1'b0;
    reg          frame_sync = 1'b0;
    reg  [191:0] cable_in_data = 192'd0;
    reg          cable_in_valid = 1'b0;
    reg          ahb_hsel = 1'b0;
    reg  [15:0]  ahb_haddr = 16'd0;
    reg  [1:0]   ahb_htrans = 2'b00;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize = 3'd2;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire [95:0]  tx_data;
    wire [191:0] cable_out_data;
    wire         cable_out_valid;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [47:0]  scan_out;

    // one slave on the bus, so its own ready is the bus ready
    wire ahb_hready = ahb_hreadyout;

    piddock_tdm dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .rx_data         (rx_data),
        .rx_strobe       (rx_strobe),
        .tx_data         (tx_data),
        .tx_strobe       (tx_strobe),
        .frame_sync      (frame_sync),
        .cable_in_data   (cable_in_data),
        .cable_in_valid  (cable_in_valid),
        .cable_out_data  (cable_out_data),
        .cable_out_valid (cable_out_valid),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hburst      (3'd0),
        .ahb_hprot       (4'd3),
        .ahb_hmastlock   (1'b0),
        .ahb_hready      (ahb_hready),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (48'd0),
        .scan_out        (scan_out)
    );

    always #3.125 core_clk = ~core_clk;
    always #10 fab_clk = ~fab_clk;

    initial $timeformat(-9, 1, " ns", 0);

    integer errors = 0;
    integer core_checks = 0;
    integer fab_checks = 0;
    reg     checking = 1'b0;

    task report_unknown(input [8*16-1:0] name);
        begin
            if (errors < 20)
                $display("UNKNOWN %0s at %t", name, $realtime);
            errors = errors + 1;
        end
    endtask

    // outputs with a reset value, just before each edge of their clock
    always @(negedge core_clk) begin
        if (checking) begin
            core_checks = core_checks + 1;
            if (^tx_data === 1'bx)
                report_unknown("tx_data");
            if (^scan_out === 1'bx)
                report_unknown("scan_out");
            if (tx_data !== 96'd0) begin
                if (errors < 20)
                    $display("WRONG tx_data %h at %t, no period has run", tx_data, $realtime);
                errors = errors + 1;
            end
        end
    end

    always @(negedge fab_clk) begin
        if (checking) begin
            fab_checks = fab_checks + 1;
            if (^ahb_hreadyout === 1'bx)
                report_unknown("ahb_hreadyout");
            if (^ahb_hresp === 1'bx)
                report_unknown("ahb_hresp");
        end
    end

    // pin traffic on the core clock
    integer cycle = 0;
    integer frame_cycles = 0;
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        rx_strobe <= cycle % 2 == 0;
        tx_strobe <= cycle % 2 == 0;
        frame_sync <= frame_cycles > 0 && cycle % frame_cycles == frame_cycles - 1;
        rx_data <= {$random, $random, $random};
        cable_in_data <= {$random, $random, $random, $random, $random, $random};
        cable_in_valid <= $random;
    end

    // single AHB-Lite read, driven and sampled between fabric edges
    task ahb_read(input [15:0] address, output [31:0] data, output error, output timed_out);
        integer waited;
        begin
            @(negedge fab_clk);
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= address;
            ahb_hwrite <= 1'b0;
            ahb_hsize <= 3'd2;
            @(negedge fab_clk);
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            waited = 0;
            while (ahb_hreadyout !== 1'b1 && waited < 64) begin
                @(negedge fab_clk);
                waited = waited + 1;
            end
            data = ahb_hrdata;
            error = ahb_hresp;
            timed_out = waited >= 64;
        end
    endtask

    reg [31:0] data;
    reg        error;
    reg        timed_out;
    integer    tries;
    integer    slots;

    task read_until_served(input [15:0] address);
        begin
            tries = 0;
            error = 1'b1;
            timed_out = 1'b0;
            while (error === 1'b1 && !timed_out && tries < 20) begin
                ahb_read(address, data, error, timed_out);
                tries = tries + 1;
            end
            if (timed_out || error !== 1'b0) begin
                $display("FAIL read of 0x%h not served (error %b, timed out %0d)", address, error, timed_out);
                errors = errors + 1;
            end else if (^data === 1'bx) begin
                $display("UNKNOWN ahb_hrdata %h from 0x%h at %t", data, address, $realtime);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // both resets from the first instant, longer than four fabric cycles
        repeat (8) @(posedge fab_clk);
        checking = 1'b1;
        @(posedge fab_clk);
        #1 fab_rst_n = 1'b1;
        repeat (3) @(posedge fab_clk);
        #7 core_rst_n = 1'b1;

        // identity and status over the crossing
        read_until_served(16'h0000);
        slots = data[15:8];
        if ((data & 32'hffff_00ff) !== 32'h5054_0001 || slots < 8 || slots > 36) begin
            $display("FAIL ID reads %h", data);
            errors = errors + 1;
        end else begin
            frame_cycles = 2 * slots;
        end
        repeat (4 * frame_cycles) @(posedge core_clk);
        read_until_served(16'h0008);
        $display("STATUS %h after %0d frames of frame_sync", data, 4);

        // core reset alone
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (5) @(posedge fab_clk);
        #3 core_rst_n = 1'b1;
        read_until_served(16'h0004);

        // fabric reset alone
        @(posedge fab_clk);
        #1 fab_rst_n = 1'b0;
        repeat (5) @(posedge fab_clk);
        #1 fab_rst_n = 1'b1;
        read_until_served(16'h0010);
        repeat (2 * frame_cycles) @(posedge core_clk);

        $display("checked %0d core cycles and %0d fabric cycles", core_checks, fab_checks);
        if (errors == 0 && core_checks > 0 && fab_checks > 0)
            $display("FOUR STATE PASS");
        else
            $display("FOUR STATE FAIL %0d errors", errors);
        $finish;
    end

endmodule
