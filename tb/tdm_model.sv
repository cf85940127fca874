`timescale 1ns/1ps

module tdm_model #(
  parameter int SLOTS = 32
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [95:0]  rx_data,
  input logic         rx_strobe,
  input logic         tx_strobe,
  input logic         frame_sync,
  input logic [191:0] cable_in_data,
  input logic         cable_in_valid,
  input logic         test_mode
);

  localparam int PINS = 96;
  localparam int LANES = 48;
  localparam int BANKS = 12;
  localparam int FRAME = 2 * SLOTS;
  localparam int WORDS = 3 * SLOTS / 2;
  localparam int N = (WORDS + BANKS - 1) / BANKS;
  localparam int DEPTH = (64 - N) / N;
  localparam int MAX_DISTANCE = DEPTH * N;
  localparam int PAGES = (256 / FRAME < 4) ? 256 / FRAME : 4;
  localparam bit [31:0] ID_VALUE = 32'h5054_0001 + SLOTS * 32'h100;
  localparam int HISTORY = 1024;
  localparam int RING = 64;

  localparam int READ_CONFLICT = 0;
  localparam int DISTANCE_RANGE = 1;
  localparam int COMMIT_LOST = 2;
  localparam int SYNC_PHASE = 3;
  localparam int SYNC_SLIP = 4;

  localparam int RX_NONE = 0;
  localparam int RX_RESTART = 1;
  localparam int RX_REPEAT = 2;
  localparam int RX_SKIP = 3;

  localparam int CLEAR_DONE = 0;
  localparam int CLEAR_REFUSED = 1;
  localparam int CLEAR_MAYBE = 2;

  // expected outputs, read by the testbench
  bit [95:0]  tx_out;
  bit [95:0]  tx_out_known;
  bit [192:0] cable_stage1;
  bit [192:0] cable_stage2;
  bit [1:0]   cable_known;

  // bookkeeping visible to the testbench
  longint cycle;
  int     faults;
  string  fault_text;
  realtime assert_time;
  realtime out_time;
  realtime release_time;
  bit     core_out;

  // reset synchronizer
  bit sync1, sync2;

  // port registers
  bit        fs_q, txs_q, rxs_q1, rxs_q2;
  bit [95:0] rxd_q1, rxd_q2;

  // alignment and sequencing
  bit locked, in_phase, in_phase_known;
  int fc;
  bit w_prev;
  int rx_event;
  bit running, tx_en, tag;
  bit ctrl_run;
  bit [1:0] ctrl_page, active_page;
  bit [3:0] page_ready;
  int base;
  bit commit_half;
  int period_id;
  int period_start;
  int run_start_period;
  int run_start_frame;
  int corrections;

  // ratios and counters
  int rx_shadow [PINS];
  int tx_shadow [PINS];
  int rx_live [PINS];
  int tx_live [PINS];
  int rx_cnt [PINS];
  int tx_cnt [PINS];
  bit [PINS-1:0] rx_cnt_known;
  bit rx_fill;
  int rx_frame;
  int rx_frame_start;

  // holding registers
  bit [SLOTS-1:0] hold_bit [2][PINS];
  bit [SLOTS-1:0] hold_known [2][PINS];
  int             hold_src [2][PINS][SLOTS];

  // capture banks
  bit [63:0] cap_data [BANKS][64];
  bit [63:0] cap_known [BANKS][64];
  int        cap_src [BANKS][64][64];

  // schedule memories
  bit [63:0] sched_data [10][256];
  bit [63:0] sched_known [10][256];

  // transmit frame buffers
  bit [SLOTS-1:0] txb_out [2][PINS];
  bit [SLOTS-1:0] txb_valid [2][PINS];
  bit [SLOTS-1:0] txb_known [2][PINS];
  int             txb_src [2][PINS][SLOTS];

  // transmit output registers
  int        tx_out_src [PINS];
  bit [95:0] tx_load;
  bit [95:0] tx_load_valid;
  int        tx_load_period;

  // entries in flight, by issue cycle
  bit         pipe_issued [16];
  int         pipe_entry [16];
  bit         pipe_tag [16];
  bit         pipe_first [16];
  bit         pipe_last [16];
  int         pipe_base [16];
  bit         pipe_half [16];
  bit [639:0] pipe_bits [16];
  bit [63:0]  pipe_cdata [16];
  bit [63:0]  pipe_cknown [16];
  int         pipe_csrc [16][64];

  // transmit buffer writes, by the cycle that writes them
  bit        txw_pending [16];
  bit        txw_half [16];
  int        txw_slot [16];
  int        txw_parity [16];
  bit [47:0] txw_bit [16];
  bit [47:0] txw_valid [16];
  bit [47:0] txw_known [16];
  int        txw_src [16][48];

  // commit bookkeeping of the period in the capture stage
  bit [WORDS-1:0] committed;
  int             lost_words;

  // sticky bits as bounds
  bit [4:0] sticky_lo, sticky_hi;
  bit [4:0] clear_mask, clear_sure, clear_maybe;

  // per-cycle history for register reads
  bit [31:0] status_hist [HISTORY];
  bit [31:0] status_mask_hist [HISTORY];
  bit [4:0]  lo_hist [HISTORY];
  bit [4:0]  hi_hist [HISTORY];
  bit        running_hist [HISTORY];
  bit        boundary_hist [HISTORY];

  // throughput accounting
  int             tx_count [RING];
  int             period_len [RING];
  int             period_tag [RING];
  bit [SLOTS-1:0] verified [RING][PINS];
  int             verified_frame [RING];
  int             verified_count [RING];
  int             frame_len [RING];

  function automatic void fault(string text);
    faults++;
    if (faults <= 5) fault_text = text;
  endfunction

  function automatic int next_count(int value, int ratio);
    return (value + 1 >= ratio) ? 0 : value + 1;
  endfunction

  function automatic int previous_count(int value, int ratio);
    return (value == 0) ? ratio - 1 : value - 1;
  endfunction

  // reset of the core domain
  function automatic void core_reset_state();
    sync1 = 0;
    sync2 = 0;
    core_out = 0;
    fs_q = 0;
    txs_q = 0;
    rxs_q1 = 0;
    rxs_q2 = 0;
    rxd_q1 = '0;
    rxd_q2 = '0;
    locked = 0;
    in_phase = 0;
    in_phase_known = 1;
    fc = 0;
    w_prev = 0;
    rx_event = RX_NONE;
    running = 0;
    tx_en = 0;
    tag = 0;
    ctrl_run = 0;
    ctrl_page = 0;
    active_page = 0;
    page_ready = 0;
    base = 0;
    commit_half = 0;
    rx_fill = 0;
    committed = '0;
    sticky_lo = 0;
    sticky_hi = 0;
    clear_mask = 0;
    clear_sure = 0;
    clear_maybe = 0;
    tx_out = '0;
    tx_out_known = '1;
    tx_load = '0;
    tx_load_valid = '0;
    rx_cnt_known = '0;
    for (int p = 0; p < PINS; p++) begin
      rx_shadow[p] = SLOTS;
      tx_shadow[p] = SLOTS;
      rx_live[p] = SLOTS;
      tx_live[p] = SLOTS;
      rx_cnt[p] = 0;
      tx_cnt[p] = 0;
      tx_out_src[p] = -1;
      for (int h = 0; h < 2; h++) begin
        hold_known[h][p] = '0;
        txb_known[h][p] = '0;
      end
    end
    for (int k = 0; k < BANKS; k++)
      for (int a = 0; a < 64; a++)
        cap_known[k][a] = '0;
    for (int m = 0; m < 10; m++)
      for (int r = 0; r < 256; r++)
        sched_known[m][r] = '0;
    for (int i = 0; i < 16; i++) begin
      pipe_issued[i] = 0;
      txw_pending[i] = 0;
    end
  endfunction

  initial begin
    cycle = 0;
    faults = 0;
    fault_text = "";
    assert_time = 0;
    out_time = -1.0e9;
    release_time = 0;
    period_id = 0;
    period_start = 0;
    run_start_period = -1;
    run_start_frame = -1;
    corrections = 0;
    lost_words = 0;
    rx_frame = 0;
    rx_frame_start = 0;
    cable_known = 0;
    for (int i = 0; i < RING; i++) begin
      verified_frame[i] = -1;
      verified_count[i] = 0;
      tx_count[i] = 0;
      period_len[i] = 0;
      period_tag[i] = -1;
      frame_len[i] = 0;
    end
    core_reset_state();
  end

  always @(negedge core_rst_n) begin
    assert_time = $realtime;
    core_reset_state();
  end

  always @(posedge core_rst_n)
    release_time = $realtime;

  always @(posedge core_clk) step();

  // schedule entry fields
  function automatic bit [639:0] entry_bits(int page, int entry, output bit complete);
    bit [639:0] bits;
    bit [639:0] known;
    int row = page * FRAME + entry;
    for (int m = 0; m < 10; m++) begin
      bits[64*m +: 64] = sched_data[m][row];
      known[64*m +: 64] = sched_known[m][row];
    end
    complete = &known[625:0];
    return bits;
  endfunction

  function automatic bit lane_valid(bit [639:0] bits, int l);
    return bits[11*l+10];
  endfunction

  function automatic int lane_bank(bit [639:0] bits, int l);
    return int'(bits[11*l+6 +: 4]);
  endfunction

  function automatic int lane_select(bit [639:0] bits, int l);
    return int'(bits[11*l +: 6]);
  endfunction

  function automatic bit bank_read(bit [639:0] bits, int k);
    return bits[528+7*k+6];
  endfunction

  function automatic int bank_distance(bit [639:0] bits, int k);
    return int'(bits[528+7*k +: 6]);
  endfunction

  // one core clock edge
  task automatic step();
    bit active;
    int slot;

    cable_stage2 = cable_stage1;
    cable_stage1 = {cable_in_valid, cable_in_data};
    cable_known = {cable_known[0], 1'b1};

    if (!core_rst_n) begin
      sync1 = 0;
      sync2 = 0;
      slot = int'(cycle % HISTORY);
      boundary_hist[slot] = 0;
      cycle++;
      record_history();
      return;
    end

    active = sync2;
    sync2 = sync1;
    sync1 = 1;

    // test mode bypasses the synchronizer, so the core leaves reset with the pin
    if (test_mode) begin
      active = 1;
      if (!core_out)
        out_time = release_time;
      core_out = 1;
    end else if (sync2 && !active) begin
      out_time = $realtime;
      core_out = 1;
    end

    slot = int'(cycle % HISTORY);
    boundary_hist[slot] = 0;
    if (active)
      core_step();
    cycle++;
    record_history();
  endtask

  function automatic void record_history();
    int slot = int'(cycle % HISTORY);
    bit [31:0] status;
    bit [31:0] mask;
    status = {22'b0, in_phase, locked, 2'b0, active_page, 3'b0, running};
    mask = 32'hFFFF_FFFF;
    if (!in_phase_known)
      mask[9] = 0;
    if (!running)
      mask[5:4] = 0;
    status_hist[slot] = status;
    status_mask_hist[slot] = mask;
    lo_hist[slot] = sticky_lo;
    hi_hist[slot] = sticky_hi;
    running_hist[slot] = ctrl_run | running;
  endfunction

  task automatic core_step();
    bit       w;
    bit       repeat_now;
    bit       skip_now;
    bit       acquire;
    int       fc_next;
    bit [4:0] sure;
    bit [4:0] maybe;
    int       now;
    int       issue_slot;
    int       commit_slot;
    int       capture_slot;
    int       write_slot;

    w = 0;
    repeat_now = 0;
    skip_now = 0;
    sure = 0;
    maybe = 0;
    now = int'(cycle % 16);
    issue_slot = now;
    commit_slot = int'((cycle + 14) % 16);
    capture_slot = int'((cycle + 13) % 16);
    write_slot = int'((cycle + 6) % 16);
    tx_load = '0;
    tx_load_valid = '0;

    // alignment loop
    // A searching loop acquires only on a frame_sync with rx_strobe in the port cycle before it
    // (rxs_q2) and none in its own, so one that comes while the strobes are stopped is ignored.
    acquire = !locked && fs_q && rxs_q2 && !rxs_q1;
    if (!locked) begin
      fc_next = fc;
      if (acquire) begin
        w = 1;
        fc_next = 0;
      end else if (fs_q) begin
        sure[SYNC_PHASE] = 1;
      end
    end else begin
      fc_next = (fc == FRAME - 1) ? 0 : fc + 1;
      w = (fc == FRAME - 1);
      if (fs_q) begin
        int x = (fc + 1) % FRAME;
        if (x == 0) begin
          in_phase = 1;
          in_phase_known = 1;
        end else if (x % 2 == 1) begin
          sure[SYNC_PHASE] = 1;
        end else if (x <= SLOTS) begin
          repeat_now = 1;
          fc_next = fc - 1;
          w = 0;
        end else begin
          skip_now = 1;
          fc_next = (fc + 3) % FRAME;
          w = (fc_next == 0);
        end
      end
      if (repeat_now || skip_now) begin
        sure[SYNC_SLIP] = 1;
        in_phase = 0;
        in_phase_known = 1;
        corrections++;
      end
    end

    // entry issue
    pipe_issued[issue_slot] = 0;
    if (locked && running) begin
      bit complete;
      if (w_prev)
        base = (base + N) % 64;
      pipe_issued[issue_slot] = 1;
      pipe_entry[issue_slot] = fc;
      pipe_tag[issue_slot] = tag;
      pipe_first[issue_slot] = w_prev;
      pipe_last[issue_slot] = w;
      pipe_base[issue_slot] = base;
      pipe_half[issue_slot] = commit_half;
      pipe_bits[issue_slot] = entry_bits(int'(active_page), fc, complete);
      if (!complete)
        fault($sformatf("entry %0d of page %0d issued before it was loaded", fc, active_page));
    end

    // commit word from the completed holding half
    if (pipe_issued[commit_slot]) begin
      bit [639:0] bits = pipe_bits[commit_slot];
      int cbank = int'(bits[612 +: 4]);
      int cword = int'(bits[617 +: 6]);
      int coff = int'(bits[623 +: 3]);
      if (bits[616] && cbank < BANKS && cword < WORDS && coff < N) begin
        int j = cword / 3;
        int g = cword % 3;
        bit h = pipe_half[commit_slot];
        for (int b = 0; b < 64; b++) begin
          int s = 2 * j + b / 32;
          int p = 32 * g + b % 32;
          pipe_cdata[commit_slot][b] = hold_bit[h][p][s];
          pipe_cknown[commit_slot][b] = hold_known[h][p][s];
          pipe_csrc[commit_slot][b] = hold_known[h][p][s] ? hold_src[h][p][s] : -1;
        end
      end
    end

    // capture address stage: refusals, bank reads, commit write, lanes
    if (pipe_issued[capture_slot]) begin
      bit [639:0] bits = pipe_bits[capture_slot];
      int         entry = pipe_entry[capture_slot];
      int         cbank = int'(bits[612 +: 4]);
      bit         cen = bits[616];
      int         cword = int'(bits[617 +: 6]);
      int         coff = int'(bits[623 +: 3]);
      bit         cvalid = cen && cbank < BANKS && cword < WORDS && coff < N;
      int         state [BANKS];
      bit [63:0]  rdata [BANKS];
      bit [63:0]  rknown [BANKS];
      int         raddr [BANKS];

      for (int k = 0; k < BANKS; k++) begin
        bit re = bank_read(bits, k);
        int d = bank_distance(bits, k);
        bit conflict = re && cen && cbank == k;
        bit range = re && (d == 0 || d > MAX_DISTANCE);
        state[k] = 0;
        raddr[k] = (pipe_base[capture_slot] - d + 64) % 64;
        rdata[k] = '0;
        rknown[k] = '0;
        if (conflict && range) begin
          maybe[READ_CONFLICT] = 1;
          maybe[DISTANCE_RANGE] = 1;
        end else if (conflict && !cvalid) begin
          // an entry naming a commit that writes nothing leaves the read undecided
          maybe[READ_CONFLICT] = 1;
          state[k] = 2;
        end else if (conflict) begin
          sure[READ_CONFLICT] = 1;
        end else if (range) begin
          sure[DISTANCE_RANGE] = 1;
        end else if (re) begin
          state[k] = 1;
          rdata[k] = cap_data[k][raddr[k]];
          rknown[k] = cap_known[k][raddr[k]];
        end
      end

      if (pipe_first[capture_slot])
        committed = '0;
      if (cvalid) begin
        int a = (pipe_base[capture_slot] + coff) % 64;
        cap_data[cbank][a] = pipe_cdata[capture_slot];
        cap_known[cbank][a] = pipe_cknown[capture_slot];
        for (int b = 0; b < 64; b++)
          cap_src[cbank][a][b] = pipe_csrc[capture_slot][b];
        committed[cword] = 1;
      end
      if (pipe_last[capture_slot] && !(&committed)) begin
        sure[COMMIT_LOST] = 1;
        for (int i = 0; i < WORDS; i++)
          if (!committed[i])
            lost_words++;
      end

      txw_pending[write_slot] = 1;
      txw_half[write_slot] = pipe_tag[capture_slot];
      txw_slot[write_slot] = entry / 2;
      txw_parity[write_slot] = entry % 2;
      for (int l = 0; l < LANES; l++) begin
        int b = lane_bank(bits, l);
        int sel = lane_select(bits, l);
        txw_valid[write_slot][l] = lane_valid(bits, l);
        txw_bit[write_slot][l] = 0;
        txw_known[write_slot][l] = 1;
        txw_src[write_slot][l] = -1;
        if (b < BANKS) begin
          if (state[b] == 1) begin
            txw_bit[write_slot][l] = rdata[b][sel];
            txw_known[write_slot][l] = rknown[b][sel];
            txw_src[write_slot][l] = rknown[b][sel] ? cap_src[b][raddr[b]][sel] : -1;
          end else if (state[b] == 2) begin
            txw_known[write_slot][l] = 0;
          end
        end
      end
    end

    // transmit output registers read the buffer before this cycle's writes
    if (txs_q) begin
      bit h = !tag;
      tx_load = '1;
      tx_load_period = period_id;
      for (int p = 0; p < PINS; p++) begin
        int s = tx_cnt[p];
        if (!tx_en) begin
          tx_out[p] = 0;
          tx_out_known[p] = 1;
          tx_out_src[p] = -1;
        end else begin
          tx_out[p] = txb_out[h][p][s];
          tx_out_known[p] = txb_known[h][p][s];
          tx_load_valid[p] = txb_valid[h][p][s];
          tx_out_src[p] = txb_src[h][p][s];
        end
      end
    end

    // transmit buffer writes
    if (txw_pending[now]) begin
      bit h = txw_half[now];
      int s = txw_slot[now];
      for (int l = 0; l < LANES; l++) begin
        int p = 2 * l + txw_parity[now];
        bit v = txw_valid[now][l];
        txb_valid[h][p][s] = v;
        txb_out[h][p][s] = v & txw_bit[now][l];
        txb_known[h][p][s] = !v || txw_known[now][l];
        txb_src[h][p][s] = v ? txw_src[now][l] : -1;
      end
      txw_pending[now] = 0;
    end

    // receive holding write
    if (rxs_q2) begin
      for (int p = 0; p < PINS; p++) begin
        if (rx_cnt_known[p]) begin
          int s = rx_cnt[p];
          hold_bit[rx_fill][p][s] = rxd_q2[p];
          hold_known[rx_fill][p][s] = 1;
          hold_src[rx_fill][p][s] = rx_frame * 8192 + p * 64 + s;
        end else begin
          hold_known[rx_fill][p] = '0;
        end
      end
    end

    // ratio counters
    for (int p = 0; p < PINS; p++) begin
      if (rx_event == RX_RESTART) begin
        rx_cnt[p] = 0;
        rx_cnt_known[p] = 1;
      end else if (rx_event == RX_REPEAT) begin
        rx_cnt[p] = previous_count(rx_cnt[p], rx_live[p]);
      end else if (rx_event == RX_SKIP || rxs_q2) begin
        rx_cnt[p] = next_count(rx_cnt[p], rx_live[p]);
      end
      if (w)
        tx_cnt[p] = 0;
      else if (repeat_now)
        tx_cnt[p] = previous_count(tx_cnt[p], tx_live[p]);
      else if (skip_now || txs_q)
        tx_cnt[p] = next_count(tx_cnt[p], tx_live[p]);
    end

    // receive restart, one cycle after the boundary
    if (rx_event == RX_RESTART) begin
      int f = rx_frame % RING;
      frame_len[f] = int'(cycle) - rx_frame_start;
      rx_frame_start = int'(cycle);
      rx_fill = !rx_fill;
      rx_frame++;
      f = rx_frame % RING;
      verified_frame[f] = rx_frame;
      verified_count[f] = 0;
      for (int p = 0; p < PINS; p++) begin
        rx_live[p] = rx_shadow[p];
        verified[f][p] = '0;
      end
    end

    // boundary
    if (w || rx_event == RX_RESTART)
      boundary_hist[int'(cycle % HISTORY)] = 1;
    if (w) begin
      int q = period_id % RING;
      period_len[q] = int'(cycle) - period_start;
      period_start = int'(cycle);
      if (tx_en && !running)
        tx_out_known = '0;
      tx_en = running;
      running = ctrl_run;
      active_page = ctrl_page;
      if (running && run_start_period < 0) begin
        run_start_period = period_id + 1;
        run_start_frame = rx_frame;
      end
      tag = !tag;
      commit_half = rx_fill;
      for (int p = 0; p < PINS; p++)
        tx_live[p] = tx_shadow[p];
      period_id++;
      q = period_id % RING;
      period_tag[q] = period_id;
      tx_count[q] = 0;
      rx_event = RX_RESTART;
    end else if (repeat_now) begin
      rx_event = RX_REPEAT;
    end else if (skip_now) begin
      rx_event = RX_SKIP;
    end else begin
      rx_event = RX_NONE;
    end

    if (acquire)
      locked = 1;
    fc = fc_next;
    w_prev = w;

    // sticky bits
    sticky_lo |= sure & ~clear_mask;
    sticky_hi |= sure | maybe;
    clear_sure |= sure;
    clear_maybe |= maybe;

    // port registers
    fs_q = frame_sync;
    txs_q = tx_strobe;
    rxs_q2 = rxs_q1;
    rxd_q2 = rxd_q1;
    rxs_q1 = rx_strobe;
    rxd_q1 = rx_data;
  endtask

  // transmit bits that the testbench saw correct, counted per period and traced to their receive frame
  function automatic void note_tx(bit [95:0] good);
    int q = tx_load_period % RING;
    for (int p = 0; p < PINS; p++) begin
      if (tx_load[p] && tx_load_valid[p] && tx_out_known[p] && good[p]) begin
        int src = tx_out_src[p];
        tx_count[q]++;
        if (src >= 0) begin
          int f = src / 8192;
          int pin = (src / 64) % 128;
          int s = src % 64;
          int r = f % RING;
          if (verified_frame[r] == f && !verified[r][pin][s]) begin
            verified[r][pin][s] = 1;
            verified_count[r]++;
          end
        end
      end
    end
  endfunction

  function automatic real tx_rate(int first, int last);
    longint bits = 0;
    longint cycles = 0;
    for (int q = first; q <= last; q++) begin
      if (period_tag[q % RING] != q)
        return -1.0;
      bits += tx_count[q % RING];
      cycles += period_len[q % RING];
    end
    return (cycles == 0) ? -1.0 : real'(bits) / real'(cycles);
  endfunction

  function automatic real rx_rate(int first, int last);
    longint bits = 0;
    longint cycles = 0;
    for (int f = first; f <= last; f++) begin
      if (verified_frame[f % RING] != f)
        return -1.0;
      bits += verified_count[f % RING];
      cycles += frame_len[f % RING];
    end
    return (cycles == 0) ? -1.0 : real'(bits) / real'(cycles);
  endfunction

  // write-1-to-clear of STICKY, whose core cycle is known only to lie in the access window
  function automatic void sticky_clear_begin(bit [4:0] mask);
    clear_mask = mask;
    clear_sure = 0;
    clear_maybe = 0;
  endfunction

  function automatic void sticky_clear_end(int outcome);
    bit [4:0] m = clear_mask;
    if (outcome == CLEAR_DONE) begin
      sticky_lo &= ~m;
      sticky_hi = (sticky_hi & ~m) | ((clear_sure | clear_maybe) & m);
    end else if (outcome == CLEAR_REFUSED) begin
      sticky_lo |= clear_sure & m;
    end else begin
      sticky_lo &= ~m;
    end
    clear_mask = 0;
  endfunction

  function automatic bit core_in_reset_at(realtime t);
    return assert_time <= t && (out_time < assert_time || out_time > t);
  endfunction

  // checks a completed AHB-Lite transfer and applies its effect, giving an empty string when it passes
  function automatic string ahb_check(
    input bit          sel,
    input bit [1:0]    trans,
    input bit          write,
    input bit [15:0]   addr,
    input bit [2:0]    size,
    input bit [31:0]   wdata,
    input bit          must_error,
    input longint      first_cycle,
    input longint      last_cycle,
    input realtime     accept_time,
    input realtime     done_time,
    input real         fab_period,
    input logic        resp,
    input logic [31:0] rdata,
    input int          waits
  );
    int     verdict;
    bit     reset_inside;
    bit     expect_error;
    bit     any_running;
    bit     all_running;
    bit     any_boundary;
    string  where;
    bit     is_ratio;
    int     index;

    where = $sformatf("%s 0x%04h size %0d", write ? "write" : "read", addr, size);

    // bus idle or slave not selected
    if (!sel || trans < 2) begin
      if (resp !== 1'b0 || waits != 0)
        return $sformatf("%s: idle transfer answered with resp %b after %0d waits", where, resp, waits);
      return "";
    end

    // size and alignment are refused in the fabric
    if (size != 3'd2 || addr[1:0] != 2'b00) begin
      if (resp !== 1'b1)
        return $sformatf("%s: expected ERROR for size or alignment", where);
      return "";
    end

    // core reset around the transfer
    reset_inside = assert_time > accept_time && assert_time <= done_time;
    if (reset_inside)
      verdict = must_error ? 1 : 2;
    else if (core_in_reset_at(accept_time))
      verdict = (accept_time >= assert_time + 3.0 * fab_period) ? 1 : 2;
    else if (accept_time <= out_time + 3.0 * fab_period)
      verdict = 2;
    else
      verdict = 0;
    if (must_error && !reset_inside)
      return $sformatf("%s: the core reset missed the transfer that it was meant to hit", where);
    if (verdict == 1) begin
      if (resp !== 1'b1)
        return $sformatf("%s: expected ERROR while the core is in reset", where);
      return "";
    end
    if (verdict == 2 && resp === 1'b1)
      return "";

    // running state over the window
    any_running = 0;
    all_running = 1;
    any_boundary = 0;
    for (longint c = first_cycle; c <= last_cycle; c++) begin
      int slot = int'(c % HISTORY);
      any_running |= running_hist[slot];
      all_running &= running_hist[slot];
      // the current cycle's events are known only after its closing edge
      if (c < last_cycle)
        any_boundary |= boundary_hist[slot];
    end

    is_ratio = (addr >= 16'h0400 && addr < 16'h0400 + 4 * PINS) || (addr >= 16'h0600 && addr < 16'h0600 + 4 * PINS);

    // core outcome
    if (addr == 16'h0000 || addr == 16'h0008) begin
      expect_error = write;
    end else if (addr == 16'h0004) begin
      if (write)
        expect_error = wdata[5:4] >= PAGES || (wdata[0] && !page_ready[wdata[5:4]]);
      else
        expect_error = 0;
    end else if (addr == 16'h000C) begin
      expect_error = 0;
    end else if (addr == 16'h0010 || is_ratio || (addr >= 16'h8000 && addr < 16'h8000 + 16'h5000)) begin
      bit sched = addr >= 16'h8000;
      if ((write || sched) && any_running != all_running)
        return $sformatf("%s: window of cycles %0d to %0d spans a change of the running state", where, first_cycle, last_cycle);
      if (write)
        expect_error = all_running || (is_ratio && (wdata == 0 || wdata > SLOTS));
      else
        expect_error = sched && all_running;
    end else begin
      expect_error = 1;
    end

    if (resp !== expect_error)
      return $sformatf("%s: expected %s, got resp %b", where, expect_error ? "ERROR" : "OKAY", resp);
    if (expect_error)
      return "";

    // write effects
    if (write) begin
      if (reset_inside)
        return "";
      if ((addr == 16'h0004 || is_ratio) && any_boundary)
        return $sformatf("%s: window of cycles %0d to %0d spans a frame boundary (locked %0d, fc %0d)", where, first_cycle,
                         last_cycle, locked, fc);
      if (addr == 16'h0004) begin
        ctrl_run = wdata[0];
        ctrl_page = wdata[5:4];
      end else if (addr == 16'h0010) begin
        page_ready = wdata[PAGES-1:0];
      end else if (addr >= 16'h0400 && addr < 16'h0400 + 4 * PINS) begin
        index = (addr - 16'h0400) / 4;
        rx_shadow[index] = int'(wdata[5:0]);
      end else if (addr >= 16'h0600 && addr < 16'h0600 + 4 * PINS) begin
        index = (addr - 16'h0600) / 4;
        tx_shadow[index] = int'(wdata[5:0]);
      end else if (addr >= 16'h8000) begin
        int offset = (addr - 16'h8000) / 4;
        int h = offset % 2;
        int r = (offset / 2) % 256;
        int m = offset / 512;
        sched_data[m][r][32*h +: 32] = wdata;
        sched_known[m][r][32*h +: 32] = '1;
      end
      return "";
    end

    // read data
    if (addr == 16'h0000) begin
      if (rdata !== ID_VALUE)
        return $sformatf("%s: ID read 0x%08h, expected 0x%08h", where, rdata, ID_VALUE);
    end else if (addr == 16'h0004) begin
      bit [31:0] value = {26'b0, ctrl_page, 3'b0, ctrl_run};
      if (rdata !== value)
        return $sformatf("%s: CTRL read 0x%08h, expected 0x%08h", where, rdata, value);
    end else if (addr == 16'h0008) begin
      bit match = 0;
      for (longint c = first_cycle; c <= last_cycle; c++) begin
        int slot = int'(c % HISTORY);
        if (((rdata ^ status_hist[slot]) & status_mask_hist[slot]) === 32'b0)
          match = 1;
      end
      if (!match)
        return $sformatf("%s: STATUS read 0x%08h, expected 0x%08h", where, rdata, status_hist[int'(last_cycle % HISTORY)]);
    end else if (addr == 16'h000C) begin
      bit match = 0;
      if (!$isunknown(rdata)) begin
        for (longint c = first_cycle; c <= last_cycle; c++) begin
          int slot = int'(c % HISTORY);
          if (rdata[31:5] == 0 && (lo_hist[slot] & ~rdata[4:0]) == 0 && (rdata[4:0] & ~hi_hist[slot]) == 0)
            match = 1;
        end
      end
      if (!match)
        return $sformatf("%s: STICKY read 0x%08h, expected at least 0x%02h and at most 0x%02h", where, rdata,
                         lo_hist[int'(first_cycle % HISTORY)], hi_hist[int'(last_cycle % HISTORY)]);
    end else if (addr == 16'h0010) begin
      if (rdata !== {28'b0, page_ready})
        return $sformatf("%s: PAGE_READY read 0x%08h, expected 0x%08h", where, rdata, {28'b0, page_ready});
    end else if (addr >= 16'h0400 && addr < 16'h0400 + 4 * PINS) begin
      index = (addr - 16'h0400) / 4;
      if (rdata !== 32'(rx_shadow[index]))
        return $sformatf("%s: RX_RATIO[%0d] read %0d, expected %0d", where, index, rdata, rx_shadow[index]);
    end else if (addr >= 16'h0600 && addr < 16'h0600 + 4 * PINS) begin
      index = (addr - 16'h0600) / 4;
      if (rdata !== 32'(tx_shadow[index]))
        return $sformatf("%s: TX_RATIO[%0d] read %0d, expected %0d", where, index, rdata, tx_shadow[index]);
    end else begin
      int offset = (addr - 16'h8000) / 4;
      int h = offset % 2;
      int r = (offset / 2) % 256;
      int m = offset / 512;
      bit [31:0] value = sched_data[m][r][32*h +: 32];
      bit [31:0] known = sched_known[m][r][32*h +: 32];
      if (((rdata ^ value) & known) !== 32'b0)
        return $sformatf("%s: SCHED[%0d][%0d][%0d] read 0x%08h, expected 0x%08h under mask 0x%08h", where, m, r, h,
                         rdata, value, known);
    end
    return "";
  endfunction

endmodule
