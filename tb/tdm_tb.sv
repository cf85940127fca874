`timescale 1ns/1ps

module tdm_tb;

  localparam int SLOTS = 26;
  localparam int PINS = 96;
  localparam int LANES = 48;
  localparam int BANKS = 12;
  localparam int FRAME = 2 * SLOTS;
  localparam int WORDS = 3 * SLOTS / 2;
  localparam int N = (WORDS + BANKS - 1) / BANKS;
  localparam int DEPTH = (64 - N) / N;
  localparam int MAX_DISTANCE = DEPTH * N;
  localparam int PAGES = (256 / FRAME < 4) ? 256 / FRAME : 4;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CTRL = 16'h0004;
  localparam bit [15:0] STATUS = 16'h0008;
  localparam bit [15:0] STICKY = 16'h000C;
  localparam bit [15:0] PAGE_READY = 16'h0010;
  localparam bit [15:0] RX_RATIO = 16'h0400;
  localparam bit [15:0] TX_RATIO = 16'h0600;
  localparam bit [15:0] SCHED = 16'h8000;

  localparam bit [4:0] READ_CONFLICT = 5'b00001;
  localparam bit [4:0] DISTANCE_RANGE = 5'b00010;
  localparam bit [4:0] COMMIT_LOST = 5'b00100;
  localparam bit [4:0] SYNC_PHASE = 5'b01000;
  localparam bit [4:0] SYNC_SLIP = 5'b10000;

  localparam int QUIET_MARGIN = 30;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // clocks and resets
  real  core_period = 6.25;
  real  fab_period = 20.0;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;

  // pins
  logic [95:0]  rx_data = '0;
  logic         rx_strobe = 0;
  logic [95:0]  tx_data;
  logic         tx_strobe = 0;
  logic         frame_sync = 0;
  logic [191:0] cable_in_data = '0;
  logic         cable_in_valid = 0;
  logic [191:0] cable_out_data;
  logic         cable_out_valid;

  // AHB-Lite
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic        ahb_hmastlock = 0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  wire         ahb_hready = ahb_hreadyout;

  // test pins
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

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
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tdm_model #(.SLOTS(SLOTS)) model (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_data        (rx_data),
    .rx_strobe      (rx_strobe),
    .tx_strobe      (tx_strobe),
    .frame_sync     (frame_sync),
    .cable_in_data  (cable_in_data),
    .cable_in_valid (cable_in_valid),
    .test_mode      (test_mode)
  );

  // run state
  string test_name;
  int    seed;
  int    checks;
  int    errors;
  bit    score_on;
  bit    monitor_on;
  int    tx_reports;
  int    cable_reports;
  bit [31:0] rng;

  function automatic bit [31:0] rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rnd_below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %0t cycle %0d: %s", $realtime, model.cycle, text);
  endfunction

  task automatic finish_run();
    if (model.faults != 0)
      fail($sformatf("reference model: %0d faults, first: %s", model.faults, model.fault_text));
    $display("checks %0d errors %0d", checks, errors);
    if (checks == 0)
      fail("no check ran");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.25;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        // offset keeps the fabric edges clear of the core edges
        #0.7;
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join
  end

  // board: receive and transmit pins, frame sync, cable traffic
  int board_ph;
  bit board_on;
  int board_gap;
  int board_late;
  int board_skip;
  int board_drop_sync;
  bit board_offgrid;
  bit board_spray;
  bit board_ones;
  int board_tx_pause;
  int board_tx_frames;
  int board_tx_hold;
  bit board_stray;
  bit board_no_strobes;
  bit board_strobe_pair;

  task automatic drive_board();
    bit strobe = 0;
    bit extra_strobe = 0;
    bit sync = 0;
    bit tx_pass = 1;
    rx_data = {rnd(), rnd(), rnd()};
    if (board_ones)
      rx_data = '1;
    cable_in_data = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    cable_in_valid = rnd() % 2;
    if (board_on) begin
      if (board_gap > 0) begin
        board_gap--;
      end else begin
        strobe = board_ph % 2 == 0;
        sync = board_ph == FRAME - 1;
        if (sync && board_drop_sync > 0) begin
          sync = 0;
          board_drop_sync--;
        end
        if (board_spray && strobe)
          sync = 1;
        if (board_offgrid && board_ph == SLOTS) begin
          sync = 1;
          board_offgrid = 0;
        end
        if (board_stray && strobe) begin
          sync = 1;
          board_stray = 0;
        end
        if (board_strobe_pair && !strobe) begin
          sync = 1;
          extra_strobe = 1;
          board_strobe_pair = 0;
        end

        // transmit strobe pause
        if (board_ph == 0 && board_tx_frames > 0) begin
          board_tx_hold = board_tx_pause;
          board_tx_frames--;
        end
        if (board_tx_hold > 0) begin
          tx_pass = 0;
          board_tx_hold--;
        end

        board_ph = (board_ph + 1) % FRAME;
        if (board_ph == 2 && board_skip > 0) begin
          board_ph += board_skip;
          board_skip = 0;
        end
        if (board_ph == 2 && board_late > 0) begin
          board_gap = board_late;
          board_late = 0;
        end
      end
    end
    if (board_no_strobes)
      strobe = 0;
    rx_strobe = strobe | extra_strobe;
    tx_strobe = strobe & tx_pass;
    frame_sync = sync;
  endtask

  // scoreboard of tx_data and the cable bus
  task automatic check_outputs();
    bit [95:0]   known = model.tx_out_known;
    bit [95:0]   expected = model.tx_out;
    logic [95:0] diff = (tx_data ^ expected) & known;
    bit [95:0]   good = ~(tx_data ^ expected);
    if (known != 0) begin
      checks++;
      if (diff !== '0) begin
        tx_reports++;
        if (tx_reports <= 10) begin
          int pin = 0;
          for (int p = PINS - 1; p >= 0; p--)
            if (diff[p] !== 1'b0)
              pin = p;
          fail($sformatf("tx_data[%0d] is %b, expected %b (fc %0d, period %0d, %0d pins differ)", pin, tx_data[pin],
                         expected[pin], model.fc, model.period_id, $countones(diff)));
        end else begin
          errors++;
        end
      end
    end
    model.note_tx(good & known);
    if (model.cable_known[1]) begin
      checks++;
      if ({cable_out_valid, cable_out_data} !== model.cable_stage2) begin
        cable_reports++;
        if (cable_reports <= 5)
          fail($sformatf("cable_out is %h, expected %h", {cable_out_valid, cable_out_data}, model.cable_stage2));
        else
          errors++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (score_on)
      check_outputs();
    drive_board();
  end

  // AHB-Lite master
  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [15:0]   addr;
    bit [2:0]    size;
    bit [31:0]   wdata;
    bit          must_error;
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    longint      first_cycle;
    longint      last_cycle;
    realtime     accept_time;
    realtime     done_time;
    bit          done;
  } xfer_t;

  xfer_t bus_q [$];

  // the first transfer of the queue answered OKAY, and whether an ERROR came after it
  function automatic int first_served(output bit late_error);
    int first = -1;
    late_error = 0;
    foreach (bus_q[i]) begin
      if (bus_q[i].resp === 1'b0 && first < 0)
        first = i;
      if (bus_q[i].resp === 1'b1 && first >= 0)
        late_error = 1;
    end
    return first;
  endfunction

  bit    bus_active;
  int    bus_accepted;

  function automatic xfer_t make_xfer(bit write, bit [15:0] addr, bit [31:0] wdata);
    xfer_t x;
    x.sel = 1;
    x.trans = 2'b10;
    x.write = write;
    x.addr = addr;
    x.size = 3'd2;
    x.wdata = wdata;
    x.must_error = 0;
    x.resp = 1'bx;
    x.rdata = 'x;
    x.waits = 0;
    x.first_cycle = 0;
    x.last_cycle = 0;
    x.accept_time = 0;
    x.done_time = 0;
    x.done = 0;
    return x;
  endfunction

  function automatic bit is_clear(xfer_t x);
    return x.sel && x.trans >= 2 && x.write && x.addr == STICKY && x.size == 3'd2;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  task automatic drive_address(xfer_t x);
    ahb_hsel = x.sel;
    ahb_htrans = x.trans;
    ahb_hwrite = x.write;
    ahb_haddr = x.addr;
    ahb_hsize = x.size;
    ahb_hburst = 3'(rnd_below(8));
    ahb_hprot = 4'(rnd_below(16));
    ahb_hmastlock = rnd_below(4) == 0;
  endtask

  task automatic complete(int index, logic resp, logic [31:0] rdata, int waits);
    string text;
    bus_q[index].resp = resp;
    bus_q[index].rdata = rdata;
    bus_q[index].waits = waits;
    bus_q[index].last_cycle = model.cycle;
    bus_q[index].done_time = $realtime;
    bus_q[index].done = 1;
    if (is_clear(bus_q[index]))
      model.sticky_clear_end(resp === 1'b0 ? model.CLEAR_DONE : model.CLEAR_REFUSED);
    text = model.ahb_check(bus_q[index].sel, bus_q[index].trans, bus_q[index].write, bus_q[index].addr,
                           bus_q[index].size, bus_q[index].wdata, bus_q[index].must_error, bus_q[index].first_cycle,
                           bus_q[index].last_cycle, bus_q[index].accept_time, bus_q[index].done_time, fab_period,
                           resp, rdata, waits);
    checks++;
    if (text != "")
      fail(text);
  endtask

  // pipelined master for the queued transfers, a fabric reset drops the unanswered ones
  task automatic bus_serve(bit immediate);
    int next_index = 0;
    int address_index = -1;
    int data_index = -1;
    bit error_first = 0;
    int waits = 0;
    bit first = 1;
    bus_active = 1;
    while (next_index < bus_q.size() || address_index >= 0 || data_index >= 0) begin
      logic        ready;
      logic        resp;
      logic [31:0] rdata;
      if (!(first && immediate))
        @(negedge fab_clk);
      first = 0;
      if (!fab_rst_n) begin
        drive_idle();
        break;
      end
      if (address_index < 0 && next_index < bus_q.size()) begin
        address_index = next_index;
        next_index++;
        drive_address(bus_q[address_index]);
      end else if (address_index < 0) begin
        drive_idle();
      end
      if (data_index >= 0)
        ahb_hwdata = bus_q[data_index].wdata;
      #1;
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (data_index >= 0) begin
        if (ready === 1'b0) begin
          if (resp === 1'b1) begin
            if (error_first)
              fail("ahb_hresp held with ahb_hreadyout low for a second cycle");
            error_first = 1;
          end else begin
            if (error_first)
              fail("ERROR response dropped ahb_hresp before ahb_hreadyout rose");
            if (resp !== 1'b0)
              fail("ahb_hresp unknown during a wait state");
            waits++;
            if (waits > 256) begin
              fail($sformatf("AHB transfer to 0x%04h got no answer", bus_q[data_index].addr));
              finish_run();
            end
          end
        end else if (ready === 1'b1) begin
          if (resp === 1'b1 && !error_first)
            fail("ERROR response without its first cycle");
          if (resp !== 1'b1 && error_first)
            fail("ERROR response ended without ahb_hresp");
          complete(data_index, resp, rdata, waits);
          data_index = -1;
          error_first = 0;
          waits = 0;
        end else begin
          fail("ahb_hreadyout unknown");
        end
      end else begin
        checks++;
        if (ready !== 1'b1 || resp !== 1'b0)
          fail($sformatf("idle bus: ahb_hreadyout %b, ahb_hresp %b", ready, resp));
      end
      if (ready === 1'b1 && address_index >= 0) begin
        bus_q[address_index].first_cycle = model.cycle;
        bus_q[address_index].accept_time = $realtime - 1.0 + fab_period / 2.0;
        if (is_clear(bus_q[address_index]))
          model.sticky_clear_begin(bus_q[address_index].wdata[4:0]);
        data_index = address_index;
        address_index = -1;
        bus_accepted++;
      end
    end
    bus_active = 0;
  endtask

  // one process serves every caller, so that the bus code is compiled once
  int        bus_requests;
  int        bus_completions;
  bit        bus_immediate;
  bit        single;
  bit        single_write;
  bit [15:0] single_addr;
  bit [31:0] single_wdata;
  int        single_intent;

  initial begin
    bus_requests = 0;
    bus_completions = 0;
    single = 0;
    forever begin
      wait (bus_requests != bus_completions);
      if (single) begin
        bus_q.delete();
        bus_q.push_back(make_xfer(single_write, single_addr, single_wdata));
      end
      bus_serve(bus_immediate);
      if (single) begin
        if (!bus_q[0].done)
          fail($sformatf("transfer to 0x%04h was not answered", single_addr));
        else if (single_intent == OKAY && bus_q[0].resp !== 1'b0)
          fail($sformatf("%s 0x%04h was meant to get OKAY", single_write ? "write" : "read", single_addr));
        else if (single_intent == ERROR && bus_q[0].resp !== 1'b1)
          fail($sformatf("%s 0x%04h was meant to get ERROR", single_write ? "write" : "read", single_addr));
        single = 0;
      end
      bus_completions++;
    end
  end

  task automatic bus_run(bit immediate = 0);
    bus_immediate = immediate;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  // idle bus and fabric reset: ahb_hreadyout high, ahb_hresp low
  always @(negedge fab_clk) begin
    if (monitor_on && !bus_active) begin
      #1;
      if (!bus_active) begin
        checks++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("idle bus%s: ahb_hreadyout %b, ahb_hresp %b", fab_rst_n ? "" : " in fabric reset",
                         ahb_hreadyout, ahb_hresp));
      end
    end
  end

  task automatic access(bit write, bit [15:0] addr, bit [31:0] wdata, int intent);
    if (write && (addr == CTRL || (addr >= RX_RATIO && addr < TX_RATIO + 4 * PINS)))
      wait_quiet();
    single = 1;
    single_write = write;
    single_addr = addr;
    single_wdata = wdata;
    single_intent = intent;
    bus_run();
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] wdata, int intent = OKAY);
    access(1, addr, wdata, intent);
  endtask

  task automatic read_reg(bit [15:0] addr, int intent = OKAY);
    access(0, addr, 0, intent);
  endtask

  task automatic read_value(bit [15:0] addr, output bit [31:0] value);
    read_reg(addr);
    value = bus_q[0].rdata;
  endtask

  task automatic expect_sticky(bit [4:0] set_bits, bit [4:0] clear_bits);
    read_reg(STICKY);
    if ((model.sticky_lo & set_bits) != set_bits)
      fail($sformatf("the test did not cause sticky bits %b", set_bits & ~model.sticky_lo));
    if ((model.sticky_hi & clear_bits) != 0)
      fail($sformatf("the test caused sticky bits %b that it meant to avoid", model.sticky_hi & clear_bits));
  endtask

  task automatic clear_sticky(bit [4:0] bits);
    write_reg(STICKY, {27'b0, bits});
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_fab(int n);
    repeat (n) @(negedge fab_clk);
  endtask

  task automatic wait_periods(int n);
    int target = model.period_id + n;
    int limit = (n + 2) * (FRAME + 2 * SLOTS);
    while (model.period_id < target) begin
      @(negedge core_clk);
      limit--;
      if (limit == 0) begin
        fail("frame boundaries stopped");
        finish_run();
      end
    end
  endtask

  task automatic wait_lock();
    int limit = 4 * FRAME;
    while (!model.locked) begin
      @(negedge core_clk);
      limit--;
      if (limit == 0) begin
        fail("no frame_sync reached the alignment loop");
        finish_run();
      end
    end
  endtask

  // a point from which a register access finishes before the next boundary
  function automatic bit quiet();
    if (model.locked)
      return model.fc >= 2 && model.fc <= FRAME - QUIET_MARGIN;
    if (board_on && board_drop_sync == 0)
      return board_gap == 0 && board_ph >= 2 && board_ph <= FRAME - QUIET_MARGIN;
    return 1;
  endfunction

  task automatic wait_quiet();
    int limit = 4 * FRAME;
    while (!quiet() && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("no quiet point for a register access");
  endtask

  // loop bounds are variables so that the simulator compiles these loops instead of unrolling them
  int entries = FRAME;
  int lanes = LANES;
  int banks = BANKS;
  int words = WORDS;
  int slots = SLOTS;
  int pins = PINS;
  int memories = 10;

  // schedule images
  bit [639:0] image [PAGES][FRAME];
  bit [639:0] loaded [PAGES][FRAME];
  bit         image_loaded [PAGES];
  int         layout_bank [WORDS];
  int         layout_off [WORDS];

  function automatic bit [15:0] sched_addr(int m, int row, int h);
    return 16'(32'h8000 + 8 * (256 * m + row) + 4 * h);
  endfunction

  function automatic void set_lane(int p, int e, int l, bit valid, int bank, int sel);
    image[p][e][11*l +: 6] = 6'(sel);
    image[p][e][11*l+6 +: 4] = 4'(bank);
    image[p][e][11*l+10] = valid;
  endfunction

  function automatic void set_bank(int p, int e, int k, bit read, int distance);
    image[p][e][528+7*k +: 6] = 6'(distance);
    image[p][e][528+7*k+6] = read;
  endfunction

  function automatic void set_commit(int p, int e, bit enable, int bank, int word, int offset);
    image[p][e][612 +: 4] = 4'(bank);
    image[p][e][616] = enable;
    image[p][e][617 +: 6] = 6'(word);
    image[p][e][623 +: 3] = 3'(offset);
  endfunction

  function automatic bit reads_bank(int p, int e, int k);
    return image[p][e][528+7*k+6];
  endfunction

  function automatic int commit_bank(int p, int e);
    return int'(image[p][e][612 +: 4]);
  endfunction

  function automatic void default_layout();
    for (int w = 0; w < words; w++) begin
      layout_bank[w] = w % BANKS;
      layout_off[w] = w / BANKS;
    end
  endfunction

  function automatic void random_layout();
    int places [BANKS * N];
    for (int i = 0; i < banks * N; i++)
      places[i] = i;
    for (int i = banks * N - 1; i > 0; i--) begin
      int j = rnd_below(i + 1);
      int t = places[i];
      places[i] = places[j];
      places[j] = t;
    end
    for (int w = 0; w < words; w++) begin
      layout_bank[w] = places[w] % BANKS;
      layout_off[w] = places[w] / BANKS;
    end
  endfunction

  // tx pin q, slot s takes rx pin pin_map[q], slot slot_map[s], from the frame back[e] periods older
  function automatic void build_transfer(int p, int pin_map [PINS], int slot_map [SLOTS], int back [FRAME]);
    for (int e = 0; e < entries; e++) begin
      int s = e / 2;
      int parity = e % 2;
      int source_slot = slot_map[s];
      int j = source_slot / 2;
      image[p][e] = '0;
      for (int l = 0; l < lanes; l++) begin
        int pin = pin_map[2 * l + parity];
        int w = 3 * j + pin / 32;
        int k = layout_bank[w];
        set_lane(p, e, l, 1, k, (source_slot % 2) * 32 + pin % 32);
        set_bank(p, e, k, 1, N - layout_off[w] + back[e] * N);
      end
    end
  endfunction

  // every word gets one commit, from entries taken in order from first_entry
  function automatic void assign_commits(int p, int first_entry);
    bit [WORDS-1:0] done = '0;
    for (int t = 0; t < entries; t++) begin
      int e = (first_entry + t) % FRAME;
      if (image[p][e][616])
        continue;
      for (int w = 0; w < words; w++) begin
        if (!done[w] && !reads_bank(p, e, layout_bank[w])) begin
          set_commit(p, e, 1, layout_bank[w], w, layout_off[w]);
          done[w] = 1;
          break;
        end
      end
      if (&done)
        break;
    end
    if (!(&done))
      fail("no legal commit layout for the schedule");
  endfunction

  function automatic void build_straight(int p, int first_entry);
    int pin_map [PINS];
    int slot_map [SLOTS];
    int back [FRAME];
    for (int q = 0; q < pins; q++)
      pin_map[q] = q;
    for (int s = 0; s < slots; s++)
      slot_map[s] = s;
    for (int e = 0; e < entries; e++)
      back[e] = 0;
    build_transfer(p, pin_map, slot_map, back);
    assign_commits(p, first_entry);
  endfunction

  function automatic void build_interchange(int p, int first_entry, int deepest);
    int pin_map [PINS];
    int slot_map [SLOTS];
    int back [FRAME];
    for (int q = 0; q < pins; q++)
      pin_map[q] = (5 * q + 7) % PINS;
    for (int s = 0; s < slots; s++)
      slot_map[s] = (7 * s + 3) % SLOTS;
    for (int e = 0; e < entries; e++)
      back[e] = rnd_below(deepest + 1);
    build_transfer(p, pin_map, slot_map, back);
    assign_commits(p, first_entry);
  endfunction

  // random legal entries: reads within range, commit bank left unread, every word committed
  function automatic void build_random(int p);
    int order [FRAME];
    int word [FRAME];
    for (int e = 0; e < entries; e++) begin
      order[e] = e;
      word[e] = -1;
    end
    for (int i = entries - 1; i > 0; i--) begin
      int j = rnd_below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int w = 0; w < words; w++)
      word[order[w]] = w;
    for (int e = 0; e < entries; e++)
      if (word[e] < 0 && rnd_below(2) == 0)
        word[e] = rnd_below(WORDS);
    for (int e = 0; e < entries; e++) begin
      int cbank = word[e] >= 0 ? layout_bank[word[e]] : -1;
      int chosen [BANKS];
      int count = 0;
      int wanted = rnd_below(BANKS + 1);
      image[p][e] = '0;
      for (int i = 0; i < 2 * memories; i++)
        image[p][e][32*i +: 32] = rnd();
      image[p][e][639:626] = '0;
      for (int k = 0; k < banks; k++)
        set_bank(p, e, k, 0, rnd_below(64));
      if (word[e] >= 0)
        set_commit(p, e, 1, cbank, word[e], layout_off[word[e]]);
      else
        set_commit(p, e, 0, rnd_below(16), rnd_below(64), rnd_below(8));
      for (int k = 0; k < banks; k++)
        chosen[k] = k;
      for (int i = banks - 1; i > 0; i--) begin
        int j = rnd_below(i + 1);
        int t = chosen[i];
        chosen[i] = chosen[j];
        chosen[j] = t;
      end
      for (int i = 0; i < banks && count < wanted; i++) begin
        if (chosen[i] == cbank)
          continue;
        set_bank(p, e, chosen[i], 1, 1 + rnd_below(MAX_DISTANCE));
        chosen[count] = chosen[i];
        count++;
      end
      for (int l = 0; l < lanes; l++) begin
        int pick = rnd_below(100);
        int bank;
        if (pick < 80 && count > 0)
          bank = chosen[rnd_below(count)];
        else if (pick < 92)
          bank = rnd_below(BANKS);
        else
          bank = BANKS + rnd_below(16 - BANKS);
        if (bank < BANKS && bank == cbank)
          bank = BANKS;
        set_lane(p, e, l, rnd_below(10) != 0, bank, rnd_below(64));
      end
    end
  endfunction

  // schedule writes, only the changed words unless everything is asked for
  task automatic load_page(int p, bit everything = 1);
    bus_q.delete();
    for (int e = 0; e < entries; e++)
      for (int m = 0; m < memories; m++)
        for (int h = 0; h < 2; h++)
          if (everything || !image_loaded[p] || image[p][e][64*m+32*h +: 32] != loaded[p][e][64*m+32*h +: 32])
            bus_q.push_back(make_xfer(1, sched_addr(m, p * FRAME + e, h), image[p][e][64*m+32*h +: 32]));
    bus_run();
    foreach (bus_q[i])
      if (bus_q[i].resp !== 1'b0)
        fail($sformatf("schedule write to 0x%04h was meant to get OKAY", bus_q[i].addr));
    for (int e = 0; e < entries; e++)
      loaded[p][e] = image[p][e];
    image_loaded[p] = 1;
  endtask

  // sequencer control
  task automatic start_run(int page);
    int limit = 4 * FRAME;
    wait_quiet();
    write_reg(CTRL, {26'b0, 2'(page), 3'b0, 1'b1});
    while (!(model.running && model.active_page == page) && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("the sequencer did not start");
  endtask

  task automatic stop_run();
    int limit = 4 * FRAME;
    wait_quiet();
    write_reg(CTRL, {26'b0, model.ctrl_page, 3'b0, 1'b0});
    while (model.running && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    wait_cycles(8);
    read_reg(STATUS);
  endtask

  // power-up with the board's first frame_sync after lock_delay cycles
  task automatic bring_up(int lock_delay);
    score_on = 0;
    monitor_on = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    wait_fab(4);
    fab_rst_n = 1;
    wait_cycles(3);
    core_rst_n = 1;
    wait_cycles(2);
    score_on = 1;
    monitor_on = 1;
    board_ph = (2 * FRAME - 1 - lock_delay) % FRAME;
    board_on = 1;
    wait_fab(6);
  endtask

  // core reset alone, released away from frame_sync
  task automatic core_reset_pulse(int fab_cycles);
    @(negedge core_clk);
    #1;
    core_rst_n = 0;
    wait_fab(fab_cycles);
    while (board_ph < 4 || board_ph > FRAME - 12 || board_gap != 0)
      @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // sustained straight-through traffic, measured over whole frames
  task automatic test_workload();
    int  first_period;
    int  first_frame;
    int  frames = 30;
    real tx_rate;
    real rx_rate;
    realtime window_start;
    default_layout();
    build_straight(0, 0);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    first_period = model.run_start_period;
    first_frame = model.run_start_frame;
    while (model.period_id < first_period + 4)
      @(negedge core_clk);
    window_start = $realtime;
    while (model.period_id < first_period + frames + 4)
      @(negedge core_clk);
    $display("FIGURE steady_start_ns %0.1f", window_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    wait_periods(1);
    tx_rate = model.tx_rate(first_period + 4, first_period + frames + 3);
    rx_rate = model.rx_rate(first_frame + 2, first_frame + frames + 1);
    $display("FIGURE rx_bits_per_cycle %0.2f", rx_rate);
    $display("FIGURE tx_bits_per_cycle %0.2f", tx_rate);
    checks++;
    if (tx_rate < 48.0 || rx_rate < 48.0)
      fail($sformatf("throughput %0.2f received and %0.2f sent bits a cycle, 48 required", rx_rate, tx_rate));
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
    read_reg(STATUS);
  endtask

  // permuted slots and pins, reads up to three frames back, commits placed by the schedule
  task automatic test_interchange();
    int  first_period;
    int  first_frame;
    int  frames = 20;
    real tx_rate;
    real rx_rate;
    default_layout();
    build_interchange(0, rnd_below(FRAME), 3);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    first_period = model.run_start_period;
    first_frame = model.run_start_frame;
    while (model.period_id < first_period + frames + 8)
      @(negedge core_clk);
    tx_rate = model.tx_rate(first_period + 6, first_period + frames + 5);
    rx_rate = model.rx_rate(first_frame + 2, first_frame + frames + 1);
    $display("interchange: %0.2f received and %0.2f sent bits a cycle", rx_rate, tx_rate);
    checks++;
    if (tx_rate < 48.0 || rx_rate < 48.0)
      fail($sformatf("interchange throughput %0.2f received and %0.2f sent bits a cycle, 48 required", rx_rate, tx_rate));
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
  endtask

  // changes one page while stopped, runs it and checks the sticky bits
  task automatic run_phase(int periods, bit [4:0] set_bits, bit [4:0] clear_bits);
    stop_run();
    load_page(0, 0);
    clear_sticky(READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
    start_run(0);
    wait_periods(periods);
    expect_sticky(set_bits, clear_bits);
  endtask

  task automatic test_conflict();
    bit [639:0] saved;
    int         k;
    int         e;
    int         committer [WORDS];
    default_layout();
    build_straight(0, 0);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    wait_periods(18);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);

    // oldest readable frame, unread banks, bank codes 12 to 15, invalid lanes
    k = int'(image[0][5][11*0+6 +: 4]);
    set_bank(0, 5, k, 1, MAX_DISTANCE);
    for (int l = 0; l < 4; l++) begin
      int unread = 0;
      while (reads_bank(0, 6, unread) || unread == commit_bank(0, 6))
        unread++;
      set_lane(0, 6, l, 1, unread, 3 * l);
      set_lane(0, 7, l, 1, BANKS + l, 5 * l);
    end
    for (int l = 0; l < 8; l++)
      image[0][8][11*l+10] = 0;
    run_phase(4, 0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);

    // a read of the entry's own commit bank
    e = 10;
    saved = image[0][e];
    k = commit_bank(0, e);
    set_bank(0, e, k, 1, N);
    for (int l = 0; l < 6; l++)
      image[0][e][11*l+6 +: 4] = 4'(k);
    run_phase(3, READ_CONFLICT, DISTANCE_RANGE | COMMIT_LOST);
    image[0][e] = saved;

    // distance one beyond the ring
    e = 11;
    saved = image[0][e];
    k = int'(image[0][e][11*0+6 +: 4]);
    set_bank(0, e, k, 1, MAX_DISTANCE + 1);
    run_phase(3, DISTANCE_RANGE, READ_CONFLICT | COMMIT_LOST);
    image[0][e] = saved;

    // distance 0
    e = 12;
    saved = image[0][e];
    k = int'(image[0][e][11*47+6 +: 4]);
    set_bank(0, e, k, 1, 0);
    run_phase(3, DISTANCE_RANGE, READ_CONFLICT | COMMIT_LOST);
    image[0][e] = saved;

    // commits that write nothing, and a missing one
    for (int w = 0; w < words; w++)
      committer[w] = -1;
    for (int i = 0; i < entries; i++)
      if (image[0][i][616])
        committer[int'(image[0][i][617 +: 6])] = i;
    for (int variant = 0; variant < 4; variant++) begin
      e = committer[7 + 9 * variant];
      saved = image[0][e];
      case (variant)
        0: image[0][e][617 +: 6] = 6'(WORDS + rnd_below(64 - WORDS));
        1: image[0][e][623 +: 3] = 3'(N + rnd_below(8 - N));
        2: image[0][e][612 +: 4] = 4'(BANKS + rnd_below(16 - BANKS));
        default: image[0][e][616] = 0;
      endcase
      run_phase(3, COMMIT_LOST, READ_CONFLICT | DISTANCE_RANGE);
      image[0][e] = saved;
    end

    // distance 0, beyond the ring and at its far end, on every bank
    for (int bank = 0; bank < banks; bank++) begin
      int         picked [3];
      int         found = 0;
      bit [639:0] kept [3];
      for (int i = 13; i < entries && found < 3; i++) begin
        if (reads_bank(0, i, bank)) begin
          picked[found] = i;
          kept[found] = image[0][i];
          found++;
        end
      end
      if (found < 3) begin
        fail($sformatf("the schedule reads bank %0d in fewer than three entries", bank));
        continue;
      end
      set_bank(0, picked[0], bank, 1, 0);
      if (MAX_DISTANCE < 63)
        set_bank(0, picked[1], bank, 1, MAX_DISTANCE + 1 + bank % (63 - MAX_DISTANCE));
      set_bank(0, picked[2], bank, 1, MAX_DISTANCE);
      run_phase(3, DISTANCE_RANGE, READ_CONFLICT | COMMIT_LOST);
      for (int i = 0; i < 3; i++)
        image[0][picked[i]] = kept[i];
    end
    run_phase(3, 0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
  endtask

  task automatic test_core_reset();
    xfer_t x;
    int    accepted_before;
    int    first_okay;
    bit    late_error;
    int    k;
    default_layout();
    build_straight(0, 0);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    wait_periods(6);

    // transfer in flight when the core reset is asserted
    wait_quiet();
    accepted_before = bus_accepted;
    fork
      begin
        bus_q.delete();
        x = make_xfer(0, STATUS, 0);
        x.must_error = 1;
        bus_q.push_back(x);
        bus_run();
      end
      begin
        wait (bus_accepted != accepted_before);
        #(fab_period / 2.0);
        @(negedge core_clk);
        #1;
        core_rst_n = 0;
      end
    join
    checks++;
    if (bus_q[0].resp !== 1'b1)
      fail("transfer in flight at the core reset did not end with ERROR");

    // transfers while the core is in reset
    wait_fab(3);
    write_reg(RX_RATIO + 4 * 3, 9, ERROR);
    read_reg(ID, ERROR);
    write_reg(PAGE_READY, 32'hF, ERROR);
    wait_cycles(10);

    // release away from frame_sync, then transfers in every fabric cycle until served
    while (board_ph < 4 || board_ph > FRAME - 12 || board_gap != 0)
      @(negedge core_clk);
    board_drop_sync = 12;
    @(negedge core_clk);
    core_rst_n = 1;
    bus_q.delete();
    for (int i = 0; i < 16; i++)
      bus_q.push_back(make_xfer(1, 16'(RX_RATIO + 4 * i), 2 + i));
    bus_run();
    first_okay = first_served(late_error);
    $display("core reset: first transfer served is number %0d, accepted %0.1f ns after the core left reset", first_okay,
             first_okay < 0 ? 0.0 : bus_q[first_okay].accept_time - model.out_time);
    checks++;
    if (first_okay < 0 || late_error)
      fail("transfers after the core reset were not served from one point on");
    for (int i = 0; i < 16; i++)
      read_reg(16'(RX_RATIO + 4 * i));

    // state after the reset: page not ready, run refused, loop searching
    read_reg(PAGE_READY);
    read_reg(CTRL);
    read_reg(STATUS);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
    write_reg(CTRL, 32'h1, ERROR);
    board_drop_sync = 0;
    wait_lock();
    read_reg(STATUS);

    // page reloaded and set ready again
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    start_run(0);
    wait_periods(8);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | SYNC_PHASE | SYNC_SLIP);

    // transfers that start 0 to 3 fabric cycles after the reset is asserted
    for (int delay = 0; delay < 4; delay++) begin
      core_rst_n = 0;
      wait_fab(delay);
      read_reg(PAGE_READY, delay == 3 ? ERROR : EITHER);
      wait_fab(4);
      while (board_ph < 4 || board_ph > FRAME - 12 || board_gap != 0)
        @(negedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1;
      wait_fab(6);
      read_reg(PAGE_READY);
    end

    // Reset in mid-traffic on page 1, while page 0's first entry, the schedule row at the
    // sequencer's reset address, reads a bank at distance 0. The reset stops the sequencer, so
    // no entry runs after it and STICKY stays clear; a schedule read that went on through the
    // reset would pass that entry on once the reset ends and set DISTANCE_RANGE.
    k = int'(image[0][0][11*0+6 +: 4]);
    set_bank(0, 0, k, 1, 0);
    bus_q.delete();
    for (int m = 0; m < memories; m++)
      for (int h = 0; h < 2; h++)
        bus_q.push_back(make_xfer(1, sched_addr(m, 0, h), image[0][0][64*m+32*h +: 32]));
    bus_run();
    foreach (bus_q[i])
      if (bus_q[i].resp !== 1'b0)
        fail($sformatf("schedule write to 0x%04h was meant to get OKAY", bus_q[i].addr));
    loaded[0][0] = image[0][0];
    build_straight(1, 0);
    load_page(1);
    write_reg(PAGE_READY, 32'h2);
    wait_lock();
    start_run(1);
    wait_periods(4);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
    core_reset_pulse(5);
    wait_fab(6);
    read_reg(PAGE_READY);
    read_reg(CTRL);
    wait_cycles(2 * FRAME);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
  endtask

  task automatic test_fab_reset();
    xfer_t x;
    int    accepted_before;
    default_layout();
    build_straight(0, 0);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    wait_periods(4);
    board_offgrid = 1;
    wait_periods(2);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);

    // clear of SYNC_PHASE in flight when the fabric reset is asserted
    accepted_before = bus_accepted;
    fork
      begin
        bus_q.delete();
        bus_q.push_back(make_xfer(1, STICKY, {27'b0, SYNC_PHASE}));
        bus_run();
      end
      begin
        wait (bus_accepted != accepted_before);
        @(negedge fab_clk);
        #2;
        fab_rst_n = 0;
      end
    join
    checks++;
    if (bus_q[0].done)
      fail("the transfer finished before the fabric reset could hit it");
    wait_fab(4);
    model.sticky_clear_end(model.CLEAR_MAYBE);

    // SYNC_PHASE set again while the fabric is in reset
    board_offgrid = 1;
    while (board_offgrid)
      @(negedge core_clk);
    wait_cycles(4);
    wait_fab(2);

    // release on a fabric edge with a transfer in its first cycle
    @(negedge fab_clk);
    fab_rst_n = 1;
    bus_q.delete();
    bus_q.push_back(make_xfer(0, STICKY, 0));
    bus_run(1);
    checks++;
    if (bus_q[0].resp !== 1'b0)
      fail("transfer in the first fabric cycle after the fabric reset was not served");
    if (!model.sticky_lo[3])
      fail("the test did not set SYNC_PHASE during the fabric reset");

    // no replay of the abandoned clear, registers kept, core still running
    wait_quiet();
    write_reg(CTRL, {26'b0, 2'b00, 3'b0, 1'b1});
    read_reg(ID);
    read_reg(CTRL);
    read_reg(STATUS);
    wait_periods(2);
    expect_sticky(SYNC_PHASE, 0);
    read_reg(RX_RATIO);
    write_reg(RX_RATIO, 5, ERROR);
    clear_sticky(SYNC_PHASE);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);
  endtask

  task automatic test_align();
    int corrections;
    int lost;
    default_layout();
    build_straight(0, 24);
    for (int i = 0; i < 4; i++)
      if (!image[0][(i < 2) ? SLOTS + 2 + i : FRAME - 4 + i][616])
        fail("schedule for the drift cases has no commit in a skipped entry");

    // lock from an arbitrary phase
    bring_up(7 + rnd_below(3 * FRAME));
    read_reg(STATUS);
    wait_lock();
    read_reg(STATUS);
    wait_periods(2);
    read_reg(STATUS);
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    start_run(0);
    wait_periods(18);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);

    // one slot late, seen just after the boundary
    corrections = model.corrections;
    board_late = 2;
    wait_periods(4);
    read_reg(STATUS);
    expect_sticky(SYNC_SLIP, SYNC_PHASE | COMMIT_LOST);
    if (model.corrections != corrections + 1)
      fail("a one-slot late frame_sync did not give exactly one correction");
    clear_sticky(SYNC_SLIP);

    // one slot early, seen in the last slot
    corrections = model.corrections;
    lost = model.lost_words;
    board_skip = 2;
    wait_periods(4);
    read_reg(STATUS);
    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
    if (model.corrections != corrections + 1 || model.lost_words - lost != 2)
      fail("a one-slot early frame_sync did not lose exactly the two words of the skipped entries");
    $display("align: early frame_sync lost %0d of %0d words", model.lost_words - lost, WORDS);
    clear_sticky(SYNC_SLIP | COMMIT_LOST);
    wait_periods(16);

    // late by half a frame, closed one slot a frame
    corrections = model.corrections;
    board_late = SLOTS;
    wait_periods(4);
    read_reg(STATUS);
    wait_periods(SLOTS / 2);
    read_reg(STATUS);
    if (model.corrections != corrections + SLOTS / 2)
      fail("a late frame_sync was not closed one slot a frame");
    clear_sticky(SYNC_SLIP);

    // early by almost half a frame
    corrections = model.corrections;
    lost = model.lost_words;
    board_skip = SLOTS - 2;
    wait_periods(SLOTS / 2 + 2);
    read_reg(STATUS);
    expect_sticky(SYNC_SLIP | COMMIT_LOST, SYNC_PHASE);
    if (model.corrections != corrections + SLOTS / 2 - 1)
      fail("an early frame_sync was not closed one slot a frame");
    $display("align: %0d early corrections lost %0d words", SLOTS / 2 - 1, model.lost_words - lost);
    clear_sticky(SYNC_SLIP | COMMIT_LOST);
    wait_periods(3);

    // off the slot grid, and one frame without frame_sync
    corrections = model.corrections;
    board_offgrid = 1;
    wait_periods(2);
    board_drop_sync = 1;
    wait_periods(3);
    read_reg(STATUS);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    if (model.corrections != corrections)
      fail("frame_sync off the grid or missing caused a correction");
    clear_sticky(SYNC_PHASE);
    wait_periods(16);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP | COMMIT_LOST);

    // core reset, then lock again from a new phase
    core_reset_pulse(5);
    board_gap = 1 + rnd_below(FRAME);
    read_reg(STATUS, EITHER);
    wait_fab(5);
    read_reg(STATUS);
    wait_lock();
    wait_periods(2);
    read_reg(STATUS);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);
  endtask

  // one frame_sync in a strobe cycle of the board while the loop searches
  task automatic send_stray();
    wait_cycles(rnd_below(8));
    board_stray = 1;
    while (board_stray)
      @(negedge core_clk);
    wait_cycles(4);
  endtask

  task automatic expect_status(string step, bit locked, bit in_phase);
    bit [31:0] status;
    read_value(STATUS, status);
    checks++;
    if (status[8] !== locked || status[9] !== in_phase)
      fail($sformatf("%s: STATUS 0x%03h, LOCKED %0d and IN_PHASE %0d were meant", step, status, locked, in_phase));
  endtask

  task automatic expect_stray(string step);
    bit [31:0] sticky;
    expect_status(step, 0, 0);
    read_value(STICKY, sticky);
    checks++;
    if (!sticky[3])
      fail($sformatf("%s: STICKY 0x%02h, SYNC_PHASE was meant", step, sticky));
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    clear_sticky(SYNC_PHASE);
  endtask

  // acquisition after a reset, on the board's first frame_sync that is on the slot grid
  task automatic test_acquire();
    int  first_period;
    int  first_frame;
    int  frames = 12;
    int  released;
    real tx_rate;
    real rx_rate;
    default_layout();
    build_straight(0, 0);

    // power-up with the board's frame_sync held back and the run requested while the loop searches
    board_drop_sync = 1 << 30;
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    write_reg(CTRL, 32'h1);
    send_stray();
    expect_stray("stray frame_sync with CTRL.RUN set");

    // the board's frames, then traffic end to end
    board_drop_sync = 0;
    wait_lock();
    wait_periods(2);
    expect_status("board frames after the stray frame_sync", 1, 1);
    first_period = model.run_start_period;
    first_frame = model.run_start_frame;
    checks++;
    if (first_period < 0)
      fail("the run requested while the loop searched did not start");
    while (model.period_id < first_period + frames + 4)
      @(negedge core_clk);
    wait_periods(1);
    tx_rate = model.tx_rate(first_period + 4, first_period + frames + 3);
    rx_rate = model.rx_rate(first_frame + 2, first_frame + frames + 1);
    $display("acquire: %0.2f received and %0.2f sent bits a cycle", rx_rate, tx_rate);
    checks++;
    if (tx_rate < 48.0 || rx_rate < 48.0)
      fail($sformatf("throughput %0.2f received and %0.2f sent bits a cycle, 48 required", rx_rate, tx_rate));
    expect_status("traffic", 1, 1);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);

    // core reset in mid-run, the loop searching with CTRL clear
    board_drop_sync = 1 << 30;
    core_reset_pulse(5);
    wait_fab(6);
    send_stray();
    expect_stray("stray frame_sync after a core reset");
    board_drop_sync = 0;
    wait_lock();
    wait_periods(2);
    expect_status("board frames after the core reset", 1, 1);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);

    // no strobes, so two of the board's frame_sync pulses are ignored
    board_drop_sync = 1 << 30;
    board_no_strobes = 1;
    core_reset_pulse(5);
    wait_fab(6);
    expect_status("core reset without strobes", 0, 0);
    board_drop_sync = 0;
    wait_cycles(2 * FRAME);
    board_drop_sync = 1 << 30;
    expect_stray("board frames without strobes");

    // strobes and frame_sync back together in mid-frame, so that the first frame_sync acquires
    while (board_ph < 4 || board_ph > FRAME - 12)
      @(negedge core_clk);
    board_no_strobes = 0;
    board_drop_sync = 0;
    released = int'(model.cycle);
    wait_lock();
    checks++;
    if (int'(model.cycle) - released > FRAME)
      fail("once the strobes ran again, the board's first frame_sync did not acquire");
    wait_periods(2);
    expect_status("strobes back", 1, 1);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);
  endtask

  // A frame_sync in a strobe cycle of the board while both strobes are stopped must not lock the
  // loop off the strobe grid. Cycle 0 is the first cycle without the board's strobe.
  task automatic test_stopped_stray();
    int        restart;
    int        first_sync;
    bit [31:0] sticky;
    board_drop_sync = 1 << 30;
    bring_up(20 + rnd_below(FRAME));
    wait_cycles(rnd_below(FRAME));

    // strobes stopped from cycle 0, a frame_sync in cycle 4
    @(negedge core_clk);
    #1;
    if (board_ph % 2 == 1) begin
      @(negedge core_clk);
      #1;
    end
    board_no_strobes = 1;
    repeat (4) @(negedge core_clk);
    #1;
    board_stray = 1;

    // strobes and the board's frames back from an even cycle
    restart = 6 + 2 * rnd_below(FRAME + 1);
    repeat (restart - 4) @(negedge core_clk);
    #1;
    checks++;
    if (board_stray || board_ph % 2 == 1)
      fail("the stray frame_sync was not sent in a strobe cycle of the board");
    first_sync = restart + FRAME - 1 - board_ph;
    board_no_strobes = 0;
    board_drop_sync = 0;
    $display("stopped_stray: strobes back in cycle %0d, the board's frame_sync from cycle %0d", restart, first_sync);

    // acquired on the first regular frame_sync, in phase from the second
    wait_cycles(2 * FRAME + 4);
    expect_status("two board frames after the stray frame_sync", 1, 1);
    wait_cycles(28 * FRAME);
    expect_status("30 board frames after the stray frame_sync", 1, 1);
    read_value(STICKY, sticky);
    checks++;
    if (!sticky[3] || sticky[4])
      fail($sformatf("30 board frames after the stray frame_sync: STICKY 0x%02h, SYNC_PHASE alone was meant",
                     sticky));
    expect_sticky(SYNC_PHASE, SYNC_SLIP);

    // regular frames set no SYNC_PHASE
    clear_sticky(SYNC_PHASE);
    wait_cycles(4 * FRAME);
    read_value(STICKY, sticky);
    checks++;
    if (sticky[3] || sticky[4])
      fail($sformatf("four board frames after the clear: STICKY 0x%02h, SYNC_PHASE and SYNC_SLIP clear were meant",
                     sticky));
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);
    expect_status("four board frames after the clear", 1, 1);
  endtask

  // one frame_sync with rx_strobe in its own cycle and in the cycle before, while the loop searches
  task automatic send_strobe_pair();
    bit strobe_before = 0;
    bit sent = 0;
    wait_cycles(rnd_below(8));
    #1;
    board_strobe_pair = 1;
    while (!sent) begin
      @(posedge core_clk);
      if (frame_sync) begin
        sent = 1;
        checks++;
        if (!strobe_before || !rx_strobe)
          fail($sformatf("strobe pair: rx_strobe %0d before and %0d with the frame_sync, 1 and 1 were meant",
                         strobe_before, rx_strobe));
      end
      strobe_before = rx_strobe;
    end
    board_drop_sync = 1 << 30;
    wait_cycles(4);
  endtask

  // Core reset with the strobes running, released so that the board's frame_sync is at the port in
  // the given cycle after the release. Cycle 1 is sampled at the first core clock edge after the
  // release; the synchronized reset rises at the second, so cycle 3 is the first the loop sees.
  task automatic reset_before_sync(int sync_cycle);
    bit strobes [8];
    bit syncs [8];
    board_drop_sync = 1 << 30;
    @(negedge core_clk);
    #1;
    core_rst_n = 0;
    wait_fab(5);
    do begin
      @(negedge core_clk);
      #1;
    end while (board_ph != FRAME + 1 - sync_cycle || board_gap != 0);
    board_drop_sync = 0;
    core_rst_n = 1;
    for (int c = 1; c <= sync_cycle; c++) begin
      @(posedge core_clk);
      strobes[c] = rx_strobe;
      syncs[c] = frame_sync;
    end
    board_drop_sync = 1 << 30;
    checks++;
    for (int c = 1; c < sync_cycle; c++)
      if (syncs[c])
        fail($sformatf("core reset: frame_sync in cycle %0d after the release", c));
    if (!syncs[sync_cycle] || !strobes[sync_cycle - 1] || strobes[sync_cycle])
      fail($sformatf("core reset: frame_sync %0d in cycle %0d and rx_strobe %0d before it and %0d with it, 1, 1 and 0 were meant",
                     syncs[sync_cycle], sync_cycle, strobes[sync_cycle - 1], strobes[sync_cycle]));
    wait_fab(6);
  endtask

  task automatic expect_sync_phase_clear(string step);
    bit [31:0] sticky;
    read_value(STICKY, sticky);
    checks++;
    if (sticky[3] || sticky[4])
      fail($sformatf("%s: STICKY 0x%02h, SYNC_PHASE and SYNC_SLIP clear were meant", step, sticky));
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);
  endtask

  // edges of the strobe grid while the loop searches: rx_strobe in the frame_sync's own cycle, and
  // the first cycles after a core reset
  task automatic test_grid_edges();
    board_drop_sync = 1 << 30;
    bring_up(20 + rnd_below(FRAME));
    wait_cycles(rnd_below(FRAME));

    // rx_strobe in the cycle before the frame_sync and in its own
    send_strobe_pair();
    expect_stray("frame_sync with rx_strobe in its own cycle too");

    // regular frames acquire and stay in phase
    board_drop_sync = 0;
    wait_lock();
    wait_periods(2);
    expect_status("board frames after the strobe pair", 1, 1);
    wait_periods(4);
    expect_status("six board frames after the strobe pair", 1, 1);
    expect_sync_phase_clear("six board frames after the strobe pair");

    // frame_sync in the first cycle after the core leaves reset
    reset_before_sync(3);
    expect_stray("frame_sync in the first cycle after the core left reset");
    board_drop_sync = 0;
    wait_lock();
    wait_periods(2);
    expect_status("board frames after the reset edge", 1, 1);
    expect_sync_phase_clear("board frames after the reset edge");

    // frame_sync in the second cycle, rx_strobe in the first
    reset_before_sync(4);
    expect_status("frame_sync in the second cycle after the core left reset", 1, 0);
    expect_sync_phase_clear("frame_sync in the second cycle after the core left reset");
    board_drop_sync = 0;
    wait_periods(2);
    expect_status("board frames after the acquisition at the reset edge", 1, 1);
    expect_sync_phase_clear("board frames after the acquisition at the reset edge");
  endtask

  task automatic test_ratios();
    int rx_ratio [PINS];
    int tx_ratio [PINS];
    int corrections;
    int pattern [2] = '{21, 10};
    default_layout();
    build_straight(0, 0);
    bring_up(20 + rnd_below(FRAME));

    // mixed ratios in pin groups 0 and 1
    for (int p = 0; p < pins; p++) begin
      rx_ratio[p] = SLOTS;
      tx_ratio[p] = SLOTS;
    end
    rx_ratio[1] = 3;
    rx_ratio[2] = 1;
    tx_ratio[1] = 3;
    tx_ratio[2] = 1;
    rx_ratio[33] = 1;
    rx_ratio[34] = 3;
    tx_ratio[35] = 1;
    tx_ratio[36] = 3;
    rx_ratio[95] = 7;
    tx_ratio[94] = 7;
    for (int p = 0; p < pins; p++) begin
      if (rx_ratio[p] != SLOTS)
        write_reg(16'(RX_RATIO + 4 * p), rx_ratio[p]);
      if (tx_ratio[p] != SLOTS)
        write_reg(16'(TX_RATIO + 4 * p), tx_ratio[p]);
    end

    // ratios that are refused
    write_reg(RX_RATIO + 4 * 5, 0, ERROR);
    write_reg(RX_RATIO + 4 * 5, SLOTS + 1, ERROR);
    write_reg(TX_RATIO + 4 * 5, 0, ERROR);
    write_reg(TX_RATIO + 4 * 5, SLOTS + 1, ERROR);
    read_reg(RX_RATIO + 4 * 5);
    read_reg(TX_RATIO + 4 * 5);
    read_reg(RX_RATIO + 4 * 1);
    read_reg(TX_RATIO + 4 * 2);

    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    wait_periods(8);

    // tx_strobe held back for 12, then 16 cycles from slot 0 in two frames each, so that slots 0 to 19
    // of the reading half are sent after the other half has taken the same slots
    board_tx_pause = 12;
    board_tx_frames = 2;
    wait_periods(3);
    board_tx_pause = 16;
    board_tx_frames = 2;
    wait_periods(3);

    // corrections step every counter back or on, wrapping at its own ratio
    board_late = 2;
    wait_periods(4);
    board_skip = 2;
    wait_periods(4);
    board_late = 6;
    wait_periods(6);
    board_skip = 6;
    wait_periods(6);
    clear_sticky(SYNC_SLIP | COMMIT_LOST);

    // ratio writes while running
    write_reg(RX_RATIO + 4 * 1, 4, ERROR);
    write_reg(TX_RATIO + 4 * 1, 4, ERROR);
    read_reg(RX_RATIO + 4 * 1);

    // new ratios for every counter at one boundary, and no valid bit in slot 1 of pin 1
    stop_run();
    for (int p = 0; p < pins; p++) begin
      write_reg(16'(RX_RATIO + 4 * p), 1 + rnd_below(SLOTS));
      write_reg(16'(TX_RATIO + 4 * p), 1 + rnd_below(SLOTS));
    end
    write_reg(TX_RATIO + 4 * 1, 3);
    image[0][3][11*0+10] = 0;
    load_page(0, 0);
    start_run(0);
    wait_periods(6);
    read_reg(TX_RATIO + 4 * 1);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);

    // ratios 21 and 10 put bits 0 to 4 of every live ratio at 0 and at 1
    image[0][3][11*0+10] = 1;
    foreach (pattern[i]) begin
      stop_run();
      for (int p = 0; p < pins; p++) begin
        write_reg(16'(RX_RATIO + 4 * p), pattern[i]);
        write_reg(16'(TX_RATIO + 4 * p), pattern[i]);
      end
      load_page(0, 0);
      start_run(0);
      wait_periods(4);
    end
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);

    // ratios 1 to 3 and a frame_sync three slots late step every transmit counter back from 0, and
    // all-ones data makes a wrong slot send 0
    board_ones = 1;
    stop_run();
    for (int p = 0; p < pins; p++)
      write_reg(16'(TX_RATIO + 4 * p), 1 + p % 3);
    start_run(0);
    wait_periods(5);
    corrections = model.corrections;
    board_late = 6;
    wait_periods(5);
    if (model.corrections != corrections + 3)
      fail("a frame_sync three slots late did not give three corrections");
    board_ones = 0;
    expect_sticky(SYNC_SLIP, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
  endtask

  task automatic test_pages();
    bit [15:0] probe;
    default_layout();
    build_straight(0, 0);
    build_interchange(1, 11, 1);
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    load_page(1);
    write_reg(PAGE_READY, 32'h3);
    wait_lock();
    start_run(0);
    wait_periods(5);

    // switch to another schedule with the same commit layout
    wait_quiet();
    write_reg(CTRL, {26'b0, 2'd1, 3'b0, 1'b1});
    wait_periods(2);
    read_reg(STATUS);
    wait_periods(5);

    // schedule and ready writes while running, and a page that is not ready
    probe = sched_addr(3, FRAME + 5, 1);
    write_reg(probe, ~image[1][5][64*3+32 +: 32], ERROR);
    read_reg(probe, ERROR);
    write_reg(PAGE_READY, 32'hF, ERROR);
    write_reg(RX_RATIO, 7, ERROR);
    wait_quiet();
    write_reg(CTRL, {26'b0, 2'd2, 3'b0, 1'b1}, ERROR);
    read_reg(CTRL);
    read_reg(PAGE_READY);
    wait_periods(4);

    // back to the first page, then stop and read the schedule back
    wait_quiet();
    write_reg(CTRL, {26'b0, 2'd0, 3'b0, 1'b1});
    wait_periods(5);
    read_reg(STATUS);
    stop_run();
    read_reg(probe);
    read_reg(sched_addr(9, 5, 0));
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST | SYNC_PHASE | SYNC_SLIP);
    $display("pages: PAGE codes 0 to 3 all have a page at %0d slots, so a code with no page cannot be written", SLOTS);
  endtask

  task automatic test_regs();
    bit [15:0] holes [10] = '{16'h0014, 16'h0100, 16'h03FC, 16'h0580, 16'h05FC, 16'h0780, 16'h7FFC, 16'hD000,
                            16'hD008, 16'hFFFC};
    xfer_t     x;
    bring_up(40 + rnd_below(FRAME));

    // reset values
    read_reg(ID);
    read_reg(CTRL);
    read_reg(STATUS);
    read_reg(STICKY);
    read_reg(PAGE_READY);
    read_reg(RX_RATIO);
    read_reg(RX_RATIO + 4 * 95);
    read_reg(TX_RATIO);
    read_reg(TX_RATIO + 4 * 95);

    // sizes and alignments
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_q.delete();
      x = make_xfer(0, ID, 0);
      x.size = 3'(size);
      bus_q.push_back(x);
      x = make_xfer(1, RX_RATIO + 4 * 9, 5);
      x.size = 3'(size);
      bus_q.push_back(x);
      bus_run();
      foreach (bus_q[i])
        if (bus_q[i].resp !== 1'b1)
          fail($sformatf("size %0d was meant to get ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_reg(16'(ID + offset), ERROR);
      write_reg(16'(RX_RATIO + 4 * 9 + offset), 5, ERROR);
      write_reg(16'(SCHED + offset), 32'hFFFF_FFFF, ERROR);
    end
    read_reg(RX_RATIO + 4 * 9);

    // unmapped addresses and SCHED above the tenth memory
    foreach (holes[i]) begin
      read_reg(holes[i], ERROR);
      write_reg(holes[i], 32'h5, ERROR);
    end
    for (int i = 0; i < 3; i++) begin
      read_reg(16'(RX_RATIO + 128 * i));
      read_reg(16'(TX_RATIO + 128 * i));
    end
    read_reg(CTRL);
    read_reg(PAGE_READY);
    read_reg(SCHED);

    // read-only registers
    write_reg(ID, 32'h0, ERROR);
    write_reg(STATUS, 32'hFFFF_FFFF, ERROR);
    read_reg(ID);
    read_reg(STATUS);

    // idle, busy and unselected transfers
    bus_q.delete();
    x = make_xfer(1, RX_RATIO + 4 * 7, 5);
    x.trans = 2'b00;
    bus_q.push_back(x);
    x.trans = 2'b01;
    bus_q.push_back(x);
    x.trans = 2'b10;
    x.sel = 0;
    bus_q.push_back(x);
    x.trans = 2'b11;
    bus_q.push_back(x);
    bus_run();
    read_reg(RX_RATIO + 4 * 7);

    // PAGE_READY and CTRL fields, with RUN always refused
    write_reg(PAGE_READY, 32'hFFFF_FFF5);
    read_reg(PAGE_READY);
    write_reg(CTRL, 32'h0000_0011, ERROR);
    write_reg(CTRL, 32'h0000_0031, ERROR);
    write_reg(CTRL, 32'h0000_0020);
    read_reg(CTRL);
    write_reg(CTRL, 32'hFFFF_FFCE);
    read_reg(CTRL);
    write_reg(PAGE_READY, 32'h0);
    read_reg(PAGE_READY);
    write_reg(CTRL, 32'h0000_0001, ERROR);
    read_reg(CTRL);
    read_reg(STATUS);

    // ratio limits
    write_reg(RX_RATIO + 4 * 10, 1);
    write_reg(TX_RATIO + 4 * 10, SLOTS);
    write_reg(RX_RATIO + 4 * 11, SLOTS + 1, ERROR);
    write_reg(TX_RATIO + 4 * 11, 63, ERROR);
    write_reg(TX_RATIO + 4 * 11, 0, ERROR);
    read_reg(RX_RATIO + 4 * 10);
    read_reg(TX_RATIO + 4 * 10);
    read_reg(TX_RATIO + 4 * 11);

    // schedule words
    for (int i = 0; i < 12; i++) begin
      int m = (i == 0) ? 0 : (i == 1) ? 9 : rnd_below(10);
      int row = (i == 0) ? 0 : (i == 1) ? 255 : rnd_below(256);
      write_reg(sched_addr(m, row, i % 2), rnd());
      write_reg(sched_addr(m, row, 1 - i % 2), rnd());
      read_reg(sched_addr(m, row, 0));
      read_reg(sched_addr(m, row, 1));
    end

    // sticky bits, write 1 to clear
    wait_lock();
    wait_periods(2);
    read_reg(STATUS);
    board_offgrid = 1;
    wait_periods(2);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    clear_sticky(0);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    clear_sticky(SYNC_SLIP);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    clear_sticky(SYNC_PHASE);
    expect_sticky(0, SYNC_PHASE | SYNC_SLIP);
    board_late = 2;
    wait_periods(3);
    expect_sticky(SYNC_SLIP, SYNC_PHASE);
    write_reg(STICKY, 32'hFFFF_FFFF);
    expect_sticky(0, SYNC_SLIP | SYNC_PHASE);

    // a set in the same cycles as the clear wins
    board_spray = 1;
    wait_cycles(8);
    clear_sticky(SYNC_PHASE);
    expect_sticky(SYNC_PHASE, SYNC_SLIP);
    board_spray = 0;
    wait_cycles(4);
    clear_sticky(SYNC_PHASE);
    expect_sticky(0, SYNC_PHASE);
    read_reg(STATUS);
  endtask

  // capture mode, in which core_rst_n reaches the core flops without the synchronizer
  task automatic test_capture();
    int first_okay;
    bit late_error;
    test_mode = 1;
    scan_en = 0;
    bring_up(20 + rnd_below(FRAME));
    read_reg(ID);
    write_reg(TX_RATIO + 4 * 14, 3);
    read_reg(TX_RATIO + 4 * 14);
    wait_lock();
    wait_periods(2);
    read_reg(STATUS);

    // core reset alone while locked, then transfers in every fabric cycle from the release
    @(negedge core_clk);
    #1;
    core_rst_n = 0;
    wait_fab(3);
    read_reg(ID, ERROR);
    write_reg(RX_RATIO + 4 * 14, 5, ERROR);
    while (board_ph < 4 || board_ph > FRAME - 12 || board_gap != 0)
      @(negedge core_clk);
    board_drop_sync = 4;
    @(negedge core_clk);
    core_rst_n = 1;
    bus_q.delete();
    for (int i = 0; i < 8; i++)
      bus_q.push_back(make_xfer(0, ID, 0));
    bus_run();
    first_okay = first_served(late_error);
    $display("capture: first transfer served is number %0d, accepted %0.1f ns after core_rst_n rose", first_okay,
             first_okay < 0 ? 0.0 : bus_q[first_okay].accept_time - model.release_time);
    checks++;
    if (first_okay < 0 || late_error)
      fail("transfers after the core reset in capture mode were not served from one point on");

    // state after the reset, then lock again
    read_reg(TX_RATIO + 4 * 14);
    read_reg(STATUS);
    board_drop_sync = 0;
    wait_lock();
    wait_periods(2);
    read_reg(STATUS);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE | COMMIT_LOST);
  endtask

  task automatic test_random();
    int periods = 30;
    default_layout();
    if (rnd_below(2) == 0)
      random_layout();
    build_random(0);
    bring_up(10 + rnd_below(2 * FRAME));
    for (int p = 0; p < pins; p++) begin
      if (rnd_below(3) == 0)
        write_reg(16'(RX_RATIO + 4 * p), 1 + rnd_below(SLOTS));
      if (rnd_below(3) == 0)
        write_reg(16'(TX_RATIO + 4 * p), 1 + rnd_below(SLOTS));
    end
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    for (int i = 0; i < periods; i++) begin
      int pick = rnd_below(12);
      if (pick == 0)
        board_late = 2;
      else if (pick == 1)
        board_skip = 2;
      else if (pick == 2)
        board_offgrid = 1;
      wait_periods(1);
      case (rnd_below(4))
        0: read_reg(STATUS);
        1: read_reg(STICKY);
        2: clear_sticky(5'(rnd()));
        default: ;
      endcase
    end
    stop_run();
    read_reg(STICKY);
  endtask

  // writes queued back to back, which must all get OKAY within the period they start in
  task automatic write_within_period(string what);
    int period = model.period_id;
    bus_run();
    foreach (bus_q[i])
      if (bus_q[i].resp !== 1'b0)
        fail($sformatf("%s: write to 0x%04h was meant to get OKAY", what, bus_q[i].addr));
    if (model.period_id != period)
      fail($sformatf("%s: the writes did not end in the period that they started in", what));
  endtask

  task automatic wait_next_period();
    int period = model.period_id;
    while (model.period_id == period)
      @(negedge core_clk);
    while (model.fc < 1)
      @(negedge core_clk);
  endtask

  // the lowest ratio that the counters have not passed when a write issued now lands
  function automatic int ratio_above(int delay, int spread);
    int ratio = (model.fc + delay) / 2 + 3 + rnd_below(spread);
    return (ratio < SLOTS) ? ratio : SLOTS - 1;
  endfunction

  // Ratios written in the period after a stop, which still sends the last running frame. Each round
  // stops the sequencer, writes two transmit ratios in that period, then a receive ratio with RUN
  // set again in the next one, so that the frame received there is committed and sent three periods
  // later. The ratios lie just above the slot that the counters reach as the write lands, so that a
  // counter taking the shadow at once wraps inside the frame.
  task automatic test_ratio_stop();
    int tx_order [PINS];
    int rx_order [PINS];
    int stop_period;
    bit [31:0] status;
    default_layout();
    build_straight(0, 0);
    for (int p = 0; p < pins; p++) begin
      tx_order[p] = p;
      rx_order[p] = p;
    end
    for (int i = pins - 1; i > 0; i--) begin
      int j = rnd_below(i + 1);
      int t = tx_order[i];
      tx_order[i] = tx_order[j];
      tx_order[j] = t;
      j = rnd_below(i + 1);
      t = rx_order[i];
      rx_order[i] = rx_order[j];
      rx_order[j] = t;
    end
    bring_up(20 + rnd_below(FRAME));
    load_page(0);
    write_reg(PAGE_READY, 32'h1);
    wait_lock();
    start_run(0);
    wait_periods(3);

    // stop, then a transmit ratio as soon as STATUS reads the sequencer stopped
    wait_quiet();
    write_reg(CTRL, 32'h0);
    stop_period = model.period_id;
    while (model.period_id == stop_period && model.fc < FRAME - 4)
      @(negedge core_clk);
    do begin
      read_reg(STATUS);
      status = bus_q[0].rdata;
    end while (status[0] && model.period_id <= stop_period + 1);
    checks++;
    if (status[0] || model.period_id != stop_period + 1)
      fail("STATUS did not read the sequencer stopped early in the period after the stop");
    bus_q.delete();
    bus_q.push_back(make_xfer(1, 16'(TX_RATIO + 4 * tx_order[PINS - 1]), ratio_above(12, 3)));
    write_within_period("transmit ratio after STATUS");

    // every pin once in each place of the pair
    for (int round = 0; round < pins; round++) begin
      // receive ratio with RUN set again in the same period
      wait_next_period();
      bus_q.delete();
      bus_q.push_back(make_xfer(1, 16'(RX_RATIO + 4 * rx_order[round]), ratio_above(12, 4)));
      bus_q.push_back(make_xfer(1, CTRL, 32'h1));
      write_within_period("receive ratio and restart");

      // stop again after one running period
      wait_next_period();
      write_reg(CTRL, 32'h0);

      // two transmit ratios in the period after the stop
      wait_next_period();
      bus_q.delete();
      bus_q.push_back(make_xfer(1, 16'(TX_RATIO + 4 * tx_order[round]), ratio_above(12, 4)));
      bus_q.push_back(make_xfer(1, 16'(TX_RATIO + 4 * tx_order[(round + PINS / 2) % PINS]), ratio_above(36, 2)));
      write_within_period("transmit ratios after a stop");
    end

    // the last received frame goes out
    wait_periods(2);
    expect_sticky(0, READ_CONFLICT | DISTANCE_RANGE);
  endtask

  // board and bench state at the start of a test
  function automatic void clear_board();
    board_on = 0;
    board_ph = 0;
    board_gap = 0;
    board_late = 0;
    board_skip = 0;
    board_drop_sync = 0;
    board_offgrid = 0;
    board_spray = 0;
    board_ones = 0;
    board_tx_pause = 0;
    board_tx_frames = 0;
    board_tx_hold = 0;
    board_stray = 0;
    board_no_strobes = 0;
    board_strobe_pair = 0;
    for (int p = 0; p < PAGES; p++)
      image_loaded[p] = 0;
  endfunction

  // Every test begins with a power-up, so tests can follow one another in one run. Both resets
  // are asserted before test_mode falls, so that the core never sees the pin switch.
  task automatic restart_bench();
    score_on = 0;
    monitor_on = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    wait_fab(2);
    test_mode = 0;
    scan_en = 0;
    clear_board();
    model.run_start_period = -1;
    model.run_start_frame = -1;
  endtask

  // tests of the run, joined by '+' in its plusarg
  string tests [$];
  int    test_count = 0;

  // watchdog, 3 ms for each test
  initial begin
    wait (test_count > 0);
    #(test_count * 3.0e6);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    int first;
    checks = 0;
    errors = 0;
    tx_reports = 0;
    cable_reports = 0;
    score_on = 0;
    monitor_on = 0;
    bus_active = 0;
    bus_accepted = 0;
    clear_board();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng == 0)
      rng = 1;
    void'(rnd());
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == "+") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_count = tests.size();
    foreach (tests[i]) begin
      if (i > 0) begin
        restart_bench();
        $display("test %s", tests[i]);
      end
      case (tests[i])
        "workload": test_workload();
        "interchange": test_interchange();
        "conflict": test_conflict();
        "core_reset": test_core_reset();
        "fab_reset": test_fab_reset();
        "align": test_align();
        "ratios": test_ratios();
        "pages": test_pages();
        "regs": test_regs();
        "random": test_random();
        "capture": test_capture();
        "acquire": test_acquire();
        "ratio_stop": test_ratio_stop();
        "stopped_stray": test_stopped_stray();
        "grid_edges": test_grid_edges();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      wait_cycles(4 * FRAME);
    end
    finish_run();
  end

endmodule
