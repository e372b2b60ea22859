// Slice testbench: odtu_slice alone, its store side driven by a model of the top
`timescale 1ns / 1ps

module odtu_slice_tb;
  import odtu_tb_pkg::*;

  localparam int CM_FULL = 952;
  localparam int RUN_FRAMES = 140;

  // The top's tx window opens 7,456 cycles before the next multiframe start
  localparam int WINDOW_OFFSET = MF_CYCLES - 7456 + 100;

  // Steps of the top's tx multiframe index, half a frame after each frame start
  localparam int HALF_FRAME = 580;

  logic clk;
  logic rst_n;
  longint unsigned cycle;

  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_req;
  logic         tx_sof;

  logic        txr_valid;
  logic        txr_consume;
  logic        txr_stale;
  logic [1:0]  txr_bank;
  logic [6:0]  txr_row;
  logic [1:0]  txr_lap;
  logic [6:0]  txr_trib;
  logic [7:0]  txr_backlog;
  logic [1:0]  txr_owner;
  logic        txr_grant;
  logic        txr_rvalid;
  logic        txr_rhit;
  logic [127:0] txr_rdata;

  logic        cm_valid;
  logic [6:0]  cm_trib;
  logic [9:0]  cm_value;
  logic [10:0] cm_pos;
  logic        cm_restart;

  logic        mf_rx_start;
  logic        mf_tx_start;
  logic        mf_rx_lock;
  logic        mf_tx_timing;
  logic        mf_tx_sof;
  logic [4:0]  mf_tx_index;

  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  logic        rxw_valid;
  logic [4:0]  st_alarm;

  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_sof;
  logic         rx_mf_start;

  odtu_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .ln_rx_data   (rx_data),
    .ln_rx_valid  (rx_valid),
    .ln_rx_sof    (rx_sof),
    .ln_tx_req    (tx_req),
    .ln_tx_sof    (tx_sof),
    .ln_tx_data   (tx_data),
    .ln_tx_valid  (tx_valid),
    .rxw_valid    (rxw_valid),
    .rxw_bank     (),
    .rxw_row      (),
    .rxw_lap      (),
    .rxw_trib     (),
    .rxw_data     (),
    .rxw_backlog  (),
    .rxw_owner    (2'd0),
    .rxw_grant    (1'b0),
    .rxw_refuse   (1'b0),
    .txr_valid    (txr_valid),
    .txr_consume  (txr_consume),
    .txr_stale    (txr_stale),
    .txr_bank     (txr_bank),
    .txr_row      (txr_row),
    .txr_lap      (txr_lap),
    .txr_trib     (txr_trib),
    .txr_backlog  (txr_backlog),
    .txr_owner    (txr_owner),
    .txr_grant    (txr_grant),
    .txr_rvalid   (txr_rvalid),
    .txr_rhit     (txr_rhit),
    .txr_rdata    (txr_rdata),
    .jc_valid     (),
    .jc_trib      (),
    .jc_cm        (),
    .jc_crc_error (),
    .cm_valid     (cm_valid),
    .cm_tx        (1'b1),
    .cm_trib      (cm_trib),
    .cm_value     (cm_value),
    .cm_pos       (cm_pos),
    .cm_restart   (cm_restart),
    .mf_rx_start  (mf_rx_start),
    .mf_tx_start  (mf_tx_start),
    .mf_rx_lock   (mf_rx_lock),
    .mf_tx_timing (mf_tx_timing),
    .mf_tx_sof    (mf_tx_sof),
    .mf_tx_index  (mf_tx_index),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .st_alarm     (st_alarm)
  );

  odtu_tb_rx_line #(.LINE(0)) u_rx (
    .clk      (clk),
    .cycle    (cycle),
    .data     (rx_data),
    .valid    (rx_valid),
    .sof      (rx_sof),
    .mf_start (rx_mf_start)
  );

  odtu_tb_tx_line #(.LINE(0)) u_tx (
    .clk     (clk),
    .cycle   (cycle),
    .excused (1'b0),
    .req     (tx_req),
    .sof     (tx_sof),
    .data    (tx_data),
    .valid   (tx_valid)
  );

  initial begin
    clk = 0;
    forever begin
      #0.5;
      clk = 1;
      #0.5;
      clk = 0;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bench_cycle = cycle + 1;
  end

  // Bank ownership
  // The value on txr_owner in cycle c is the bank owned at the arbiter in cycle c+3. Any bank
  // can follow any other, as for a slice whose partners' banks the scheduler moves.
  logic [1:0] owner_at [8];
  logic [1:0] owner_next;
  int owner_hold;
  int owner_hold_max;
  int grant_percent;
  int back_to_back;
  int seed;

  initial begin
    txr_owner = 2'd0;
    owner_next = 2'd0;
    owner_hold = 0;
    for (int i = 0; i < 8; i++)
      owner_at[i] = 2'd0;
  end

  always @(posedge clk) begin
    if (owner_hold == 0) begin
      owner_next = 2'($urandom_range(0, 3));
      owner_hold = $urandom_range(1, owner_hold_max);
    end
    owner_hold--;
    owner_at[(cycle + 4) % 8] = owner_next;
    txr_owner <= owner_next;
  end

  // Tx store of the top, refilled by the fabric as soon as a row empties. Each row holds one
  // lap of its tributary, and row_turns counts the laps it has held, which gives each word its
  // block number.
  int row_trib [STORE_ROWS];
  int row_lap [STORE_ROWS];
  int row_turns [STORE_ROWS];
  bit row_done [STORE_ROWS][4];

  longint requests;
  longint reads;
  longint read_misses;
  longint consumes;
  longint not_granted;

  function automatic void store_start();
    for (int r = 0; r < STORE_ROWS; r++) begin
      row_trib[r] = -1;
      row_lap[r] = 0;
      row_turns[r] = 0;
      for (int b = 0; b < 4; b++)
        row_done[r][b] = 0;
    end

    // Restart position t mod 4: the words before it in the first row count as consumed
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        for (int r = 0; r < trib_rows_tx[t]; r++)
          row_trib[trib_base_tx[t] + r] = t;
        for (int b = 0; b < t % 4; b++)
          row_done[trib_base_tx[t]][b] = 1;
      end
  endfunction

  function automatic bit store_access(input bit consume, input int bank, input int row, input int lap,
                                      input int trib, output logic [127:0] word);
    int unsigned block;
    bit here;
    word = '0;
    if (row_trib[row] != trib) begin
      fail($sformatf("tx %s of row %0d for trib %0d, the row is trib %0d's", consume ? "consume" : "read", row, trib,
                     row_trib[row]));
      return 0;
    end
    here = lap == row_lap[row] && !row_done[row][bank];
    if (!here)
      return 0;
    block = 32'((row_turns[row] * trib_rows_tx[trib] + row - trib_base_tx[trib]) * 4 + bank);
    word = make_block(trib, block);
    row_done[row][bank] = 1;
    if (row_done[row][0] && row_done[row][1] && row_done[row][2] && row_done[row][3]) begin
      row_lap[row] = (row_lap[row] + 1) % 4;
      row_turns[row]++;
      for (int b = 0; b < 4; b++)
        row_done[row][b] = 0;
    end
    return 1;
  endfunction

  // Arbiter and answers
  // A request in cycle t is granted in t+1 and answered in t+3. The owner's bank always wins,
  // and a request for another bank wins grant_percent of the time.
  bit answer_valid [4];
  bit answer_hit [4];
  logic [127:0] answer_data [4];

  initial begin
    txr_grant = 0;
    txr_rvalid = 0;
    txr_rhit = 0;
    txr_rdata = '0;
    requests = 0;
    reads = 0;
    read_misses = 0;
    consumes = 0;
    not_granted = 0;
    for (int i = 0; i < 4; i++)
      answer_valid[i] = 0;
  end

  always @(posedge clk) begin
    bit granted;
    logic [127:0] word;
    bit hit;
    granted = 0;
    hit = 0;
    word = '0;
    if (txr_valid && rst_n) begin
      requests++;
      granted = txr_bank == owner_at[cycle % 8] || $urandom_range(0, 99) < grant_percent;
      if (!granted)
        not_granted++;
    end
    if (granted) begin
      if (!txr_stale)
        hit = store_access(txr_consume, int'(txr_bank), int'(txr_row), int'(txr_lap), int'(txr_trib), word);
      if (txr_consume)
        consumes++;
      else begin
        reads++;
        if (!hit)
          read_misses++;
      end
    end
    txr_grant <= granted;
    answer_valid[cycle % 4] = granted;
    answer_hit[cycle % 4] = hit;
    answer_data[cycle % 4] = word;
    txr_rvalid <= answer_valid[(cycle + 2) % 4];
    txr_rhit <= answer_hit[(cycle + 2) % 4];
    txr_rdata <= answer_data[(cycle + 2) % 4];
  end

  // Tx multiframe index, stepped half a frame after each frame start
  int index_countdown;

  initial begin
    mf_tx_index = 5'd0;
    index_countdown = 0;
  end

  always @(posedge clk) begin
    if (tx_req && tx_sof)
      index_countdown = HALF_FRAME;
    else if (index_countdown > 0) begin
      index_countdown--;
      if (index_countdown == 0)
        mf_tx_index <= mf_tx_index == 5'd19 ? 5'd0 : mf_tx_index + 5'd1;
    end
  end

  // Cm engine: one write per tributary in each tx window, Cm(k+2) with P(k+1). The first is a
  // restart at position t mod 4. P(k+2) = P(k+1) + Cm(k+1) ts, and Cm(k+1) is 0 before the
  // first window.
  int cm_sent [TRIBS];
  int cm_next_pos [TRIBS];
  int windows;

  initial begin
    cm_valid = 0;
    cm_trib = '0;
    cm_value = '0;
    cm_pos = '0;
    cm_restart = 0;
    windows = 0;
    for (int t = 0; t < TRIBS; t++) begin
      cm_sent[t] = 0;
      cm_next_pos[t] = 0;
    end
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (!mf_tx_start)
        continue;
      repeat (WINDOW_OFFSET)
        @(posedge clk);
      for (int t = 0; t < TRIBS; t++) begin
        if (!trib_used[t])
          continue;
        cm_valid <= 1;
        cm_trib <= 7'(t);
        cm_value <= 10'(CM_FULL);
        cm_restart <= windows == 0;
        cm_pos <= 11'(windows == 0 ? t % 4 : cm_next_pos[t]);
        if (windows == 0)
          cm_next_pos[t] = t % 4;
        else
          cm_next_pos[t] = (cm_next_pos[t] + cm_sent[t] * trib_ts[t]) % (16 * trib_rows_tx[t]);
        cm_sent[t] = CM_FULL;
        @(posedge clk);
        cm_valid <= 0;
        cm_restart <= 0;
        repeat (3)
          @(posedge clk);
      end
      windows++;
    end
  end

  // Register access
  task automatic cfg_access(input bit write, input int offset, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk);
    cfg_valid <= 1;
    cfg_write <= write;
    cfg_addr <= 10'(offset / 4);
    cfg_wdata <= wdata;
    @(posedge clk);
    cfg_valid <= 0;
    while (!cfg_rvalid)
      @(posedge clk);
    rdata = cfg_rdata;
  endtask

  task automatic cfg_write_word(input int offset, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1, offset, wdata, unused);
  endtask

  // Tributaries on all 20 slots of line 0, interleaved, in regions of the one-slice rule
  task automatic slice_plan();
    plan_clear();
    for (int b = 0; b < SLOTS; b++)
      case (b)
        0, 2, 4, 6, 8, 10, 12, 14: plan_slot(0, 0, b);
        1, 5, 9, 13, 17:           plan_slot(1, 0, b);
        3, 11, 19:                 plan_slot(2, 0, b);
        7, 15:                     plan_slot(3, 0, b);
        16:                        plan_slot(4, 0, b);
        default:                   plan_slot(5, 0, b);
      endcase
    plan_finish(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, CM_FULL);
  endtask

  task automatic slice_configure();
    int trib;
    for (int b = 0; b < SLOTS; b++) begin
      trib = slot_trib[0][b];
      cfg_write_word(S_TX_CAL + 8 * b, {1'b0, 7'(slot_rank[0][b]), 1'b0, 7'(trib_ts[trib]), 1'b0, 7'(trib), 6'b0,
                                        slot_last[0][b], 1'b1});
      cfg_write_word(S_TX_CAL + 8 * b + 4, {16'h0, 8'(trib_rows_tx[trib]), 1'b0, 7'(trib_base_tx[trib])});
    end
    cfg_write_word(S_CONTROL, 32'h2);
  endtask

  // TX_UNDERRUN_COUNT against the zeros seen 16 cycles before and after its read
  task automatic underrun_check();
    logic [31:0] value;
    int low;
    low = tx_zero_line[0];
    repeat (16)
      @(posedge clk);
    cfg_access(0, S_TX_UNDERRUN, 0, value);
    repeat (16)
      @(posedge clk);
    if (int'(value[15:0]) < low || int'(value[15:0]) > tx_zero_line[0])
      fail($sformatf("TX_UNDERRUN_COUNT = %0d, the line carried %0d to %0d zero words", value[15:0], low,
                     tx_zero_line[0]));
  endtask

  // Silence alarm and lock of the rx line, counted from reset release
  int alarm_pulses;
  int alarm_widest;
  int alarm_width;
  longint unsigned alarm_cycle;
  int lock_falls;
  longint unsigned lock_fall_cycle;
  int rx_starts;
  logic lock_before;

  initial begin
    alarm_pulses = 0;
    alarm_widest = 0;
    alarm_width = 0;
    lock_falls = 0;
    rx_starts = 0;
    lock_before = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alarm_pulses = 0;
      alarm_widest = 0;
      alarm_width = 0;
      lock_falls = 0;
      rx_starts = 0;
    end else begin
      if (st_alarm[4] === 1'b1) begin
        if (alarm_width == 0) begin
          alarm_pulses++;
          alarm_cycle = cycle;
        end
        alarm_width++;
        if (alarm_width > alarm_widest)
          alarm_widest = alarm_width;
      end else begin
        alarm_width = 0;
      end
      if (lock_before === 1'b1 && mf_rx_lock !== 1'b1) begin
        lock_falls++;
        lock_fall_cycle = cycle;
      end
      if (mf_rx_start === 1'b1)
        rx_starts++;
    end
    lock_before = mf_rx_lock;
  end

  // The interface gives no latency for st_alarm and mf_rx_lock beyond the registers at the
  // slice's ports, so up to 16 cycles are accepted.
  localparam int ALARM_LIMIT = 64;
  localparam int SILENCE_LIMIT = 384;
  localparam int PORT_LATENCY = 16;

  // The rx line locks and stops inside a frame, before word 54 to 850 of it, either before the
  // slice's first rx multiframe start after the lock (early) or a frame after that start. It
  // must raise one st_alarm[4] pulse of one cycle 64 cycles after its last word, and lose its
  // lock 384 cycles after it. No slot is enabled in RX_CAL, so nothing is staged.
  task automatic rx_silent_run(input bit early);
    int stop_word;
    int waited;
    longint unsigned last_word;
    rx_first_frame = 6;
    plan_clear();
    plan_slots(0, 0, 0, SLOTS);
    plan_finish(0);
    plan_cm(0, CM_FULL);
    repeat (20)
      @(posedge clk);
    rst_n <= 1;
    repeat (8)
      @(posedge clk);
    cfg_write_word(S_CONTROL, 32'h1);
    rx_start[0] = cycle + 64;

    waited = 0;
    while (mf_rx_lock !== 1'b1 && waited < 10 * 1163) begin
      @(posedge clk);
      waited++;
    end
    if (mf_rx_lock !== 1'b1) begin
      fail($sformatf("no rx multiframe lock %0d cycles after the line started", waited));
      return;
    end
    $display("rx lock at cycle %0d, in line frame %0d", cycle, rx_frame[0]);
    if (!early) begin
      while (rx_starts == 0)
        @(posedge clk);
      repeat (1163)
        @(posedge clk);
    end

    stop_word = $urandom_range(54, 850);
    rx_stop_word[0] = stop_word;
    while (!rx_silent[0])
      @(posedge clk);
    last_word = rx_word_cycle[0];
    $display("line stops before word %0d of frame %0d, its last word at cycle %0d, %0d rx multiframe starts before",
             stop_word, rx_frame[0], last_word, rx_starts);
    if (early && rx_starts != 0)
      fail("the line stopped after the slice's first rx multiframe start, so the early case was not run");
    if (!early && rx_starts == 0)
      fail("the line stopped before the slice's first rx multiframe start");
    repeat (SILENCE_LIMIT + 1000)
      @(posedge clk);

    // One pulse of one cycle, and the lock lost once
    if (alarm_pulses != 1)
      fail($sformatf("st_alarm[4] gave %0d pulses for a line that stopped inside a frame, expected 1", alarm_pulses));
    else if (alarm_cycle < last_word + ALARM_LIMIT || alarm_cycle > last_word + ALARM_LIMIT + PORT_LATENCY)
      fail($sformatf("st_alarm[4] pulse %0d cycles after the last word, expected %0d to %0d", alarm_cycle - last_word,
                     ALARM_LIMIT, ALARM_LIMIT + PORT_LATENCY));
    else
      $display("st_alarm[4] pulse %0d cycles after the last word", alarm_cycle - last_word);
    if (alarm_widest > 1)
      fail($sformatf("st_alarm[4] high for %0d cycles in a row", alarm_widest));
    if (lock_falls != 1)
      fail($sformatf("mf_rx_lock fell %0d times, expected once", lock_falls));
    else if (lock_fall_cycle < last_word + SILENCE_LIMIT || lock_fall_cycle > last_word + SILENCE_LIMIT + PORT_LATENCY)
      fail($sformatf("mf_rx_lock fell %0d cycles after the last word, expected %0d to %0d", lock_fall_cycle - last_word,
                     SILENCE_LIMIT, SILENCE_LIMIT + PORT_LATENCY));
    else
      $display("mf_rx_lock fell %0d cycles after the last word", lock_fall_cycle - last_word);
  endtask

  // Back-to-back framer, all payload at Cm 952 and every word in the store when first asked
  // for, so no word may go out as zeros from the first payload multiframe on
  task automatic tx_fetch_run();
    longint checked;
    $display("odtu_slice_tb: seed %0d, %0d%% of other banks granted, ownership held 1 to %0d cycles, %s framer", seed,
             grant_percent, owner_hold_max, back_to_back ? "back-to-back" : "spreading");
    slice_plan();
    store_start();
    tx_model_clear();
    for (int t = 0; t < TRIBS; t++) begin
      tx_trib_on[t] = trib_used[t];
      tx_zero_ok[t] = 0;
      tx_unsent_ok[t] = 0;
      tx_resync_ok[t] = 0;
      tx_zero_count[t] = 0;
      tx_data_count[t] = 0;
      tx_resync_count[t] = 0;
    end

    repeat (20)
      @(posedge clk);
    rst_n <= 1;
    repeat (8)
      @(posedge clk);
    slice_configure();
    tx_check_on = 1;
    tx_order_on = 1;
    tx_back_to_back[0] = back_to_back != 0;
    tx_start[0] = cycle + 64;

    while (tx_frame[0] < RUN_FRAMES)
      repeat (1000)
        @(posedge clk);
    underrun_check();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && tx_data_count[t] == 0)
        fail($sformatf("trib %0d carried no data", t));
    $display("end at cycle %0d: %0d requests (%0d not granted), %0d reads (%0d missed), %0d consumes", cycle,
             requests, not_granted, reads, read_misses, consumes);
    checked = 0;
    for (int t = 0; t < TRIBS; t++)
      checked += tx_data_count[t];
    $display("  %0d data words checked, %0d zero words, %0d windows", checked, tx_zero_line[0], windows);
  endtask

  // +test=tx_fetch (the default), rx_silent_early or rx_silent_frame
  string test_name;

  initial begin
    rx_start[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    tx_start[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tx_fetch";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("grant_percent=%d", grant_percent))
      grant_percent = 74;
    if (!$value$plusargs("owner_hold=%d", owner_hold_max))
      owner_hold_max = 12;
    if (!$value$plusargs("back_to_back=%d", back_to_back))
      back_to_back = 1;
    void'($urandom(seed));
    rst_n = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    errors = 0;
    error_prints = 0;
    tx_check_on = 0;
    tx_cm_range_on = 0;
    tx_order_on = 0;
    tx_epoch = 0;
    tx_zero_line[0] = 0;
    tx_stop[0] = 0;
    tx_delay[0] = 0;
    case (test_name)
      "tx_fetch":        tx_fetch_run();
      "rx_silent_early": rx_silent_run(1);
      "rx_silent_frame": rx_silent_run(0);
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "tx_fetch")
      $display("end of %s at cycle %0d, seed %0d", test_name, cycle, seed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= 400000);
    fail("watchdog");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
