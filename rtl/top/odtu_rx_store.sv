// Receive elastic store: slice words in, whole tributary rows out to the fabric.
// Row r holds word w in bank w, and each row keeps its expected lap and four written flags in
// flops. A granted write is checked and written to its bank SRAM in the cycle after the grant.
// Rows that are complete, or partly written for too long, join a queue in the order they become
// ready, and the rows of one tributary in stream order. The queue head is read from all four
// banks into a three-entry output buffer, or dropped while the fabric has stalled past its limit.
module odtu_rx_store
  import odtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          req_valid,
  input  logic [3:0][1:0]     req_bank,
  input  logic [3:0][6:0]     req_row,
  input  logic [3:0][1:0]     req_lap,
  input  logic [3:0][6:0]     req_trib,
  input  logic [3:0][127:0]   req_data,
  output logic [3:0]          grant,
  output logic [3:0]          refuse,
  input  logic [3:0][7:0]     backlog,
  output logic [3:0][1:0]     owner,

  output logic [511:0]        fab_data,
  output logic [6:0]          fab_trib,
  output logic                fab_valid,
  input  logic                fab_ready,

  input  logic                cfg_we,
  input  logic [6:0]          cfg_trib,
  input  logic                cfg_enable,
  input  logic [6:0]          cfg_base,
  input  logic [7:0]          cfg_rows,
  input  logic [3:0]          cfg_lines,
  input  logic                enable,
  input  logic [15:0]         stall_limit,
  input  logic [15:0]         fill_limit,

  input  logic [3:0]          line_lock,
  input  logic [3:0]          line_mf_start,
  input  logic                window_open,

  output logic                ev_discard_valid,
  output logic [6:0]          ev_discard_trib,
  output logic                ev_fill_valid,
  output logic [6:0]          ev_fill_trib
);

  localparam int ROWS = STORE_ROWS;
  localparam int QUEUE_DEPTH = 64;

  // Row decoders
  function automatic logic [ROWS-1:0] rows_below(input logic [6:0] limit);
    for (int r = 0; r < ROWS; r++)
      rows_below[r] = 7'(r) < limit;
  endfunction

  function automatic logic [ROWS-1:0] row_decode(input logic [6:0] row);
    row_decode = '0;
    row_decode[row] = 1'b1;
  endfunction

  // Bank ownership and arbiter
  // A slice chooses a request four cycles before it reaches the pins, so it gets its bank
  // four cycles ahead.
  logic [3:0][1:0] owner_now;
  logic [3:0]      bank_valid;
  logic [3:0][1:0] bank_slice;

  odtu_bank_scheduler #(
    .LEAD (4)
  ) u_scheduler (
    .clk        (clk),
    .rst_n      (rst_n),
    .backlog    (backlog),
    .owner_pins (owner),
    .owner_now  (owner_now)
  );

  odtu_bank_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .owner      (owner_now),
    .grant      (grant),
    .bank_valid (bank_valid),
    .bank_slice (bank_slice)
  );

  // Request registers
  // Each slice's row is also held one-hot, decoded from the pins, so that the row lookups
  // are AND-OR trees over the rows instead of multiplexers whose select bits fan out to
  // every row.
  logic [3:0][6:0]      req_row_q;
  logic [3:0][ROWS-1:0] req_onehot_q;
  logic [3:0][1:0]      req_bank_q;
  logic [3:0][1:0]      req_lap_q;
  logic [3:0][6:0]      req_trib_q;
  logic [3:0][127:0]    req_data_q;

  always_ff @(posedge clk) begin
    req_row_q <= req_row;
    req_bank_q <= req_bank;
    req_lap_q <= req_lap;
    req_trib_q <= req_trib;
    req_data_q <= req_data;
    for (int i = 0; i < 4; i++)
      req_onehot_q[i] <= row_decode(req_row[i]);
  end

  // Local copy of the enable
  // The enable comes from the register bridge by the AXI pins, several hundred um from
  // the rows that it gates, so the store takes it a cycle later from a register of its own.
  // The copy rises only at a window opening, as the Cm engine's does. Every enabled tributary
  // is held fresh until then, and it restarts from the position written in that window.
  logic enable_q;
  logic open_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      open_prev_q <= 1'b0;
    end else begin
      enable_q <= enable & (enable_q | (window_open & ~open_prev_q));
      open_prev_q <= window_open;
    end
  end

  // Row state
  logic [ROWS-1:0][3:0] full_q;
  logic [ROWS-1:0][1:0] lap_q;
  logic [ROWS-1:0][1:0] age_q;
  logic [ROWS-1:0]      next_q;
  logic [ROWS-1:0]      next_now;
  logic [ROWS-1:0]      queued_q;
  logic [ROWS-1:0]      recent_q;
  logic [ROWS-1:0]      awaited_q;
  logic [ROWS-1:0]      assigned_q;
  logic [ROWS-1:0]      fresh_q;
  logic [ROWS-1:0]      armed_q;
  logic [ROWS-1:0]      given_q;

  // Row configuration
  logic [ROWS-1:0][6:0] trib_q;
  logic [ROWS-1:0][3:0] lines_q;
  logic [ROWS-1:0]      first_q;
  logic [ROWS-1:0]      last_q;

  // Restarts
  // A tributary restarts at the first multiframe start of any qualified line after the window
  // that sent its new position, in all of its slices at once. That covers a line that has
  // relocked (pending) and a tributary just enabled (armed at the close of the first window
  // after its enable). Every line stays in wait until four cycles after its own start, and the
  // restarted rows drop its words until then, since those words are from the multiframe before.
  // The four cycles cover words that the slice chose just before its start, which its own
  // restart drop no longer catches.
  logic [3:0] lock_prev_q;
  logic [3:0] pending_q;
  logic [3:0] wait_q;
  logic [3:0][3:0] start_late_q;
  logic       window_close;
  logic       first_start;
  logic       any_restart;

  assign window_close = open_prev_q & ~window_open;
  assign first_start = |(line_mf_start & line_lock);
  assign any_restart = first_start & (|pending_q | |armed_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_prev_q <= '0;
      pending_q <= '0;
      wait_q <= '0;
      start_late_q <= '0;
    end else begin
      lock_prev_q <= line_lock;
      if (first_start)
        pending_q <= line_lock & ~lock_prev_q;
      else
        pending_q <= pending_q | (line_lock & ~lock_prev_q);
      start_late_q <= {start_late_q[2:0], line_mf_start};
      wait_q <= (wait_q | ({4{any_restart}} & line_lock)) & ~start_late_q[3];
    end
  end

  logic [ROWS-1:0] quiet;
  logic [ROWS-1:0] complete;
  logic [ROWS-1:0] partial;
  logic [ROWS-1:0] row_ready_q;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      quiet[r] = fresh_q[r] | armed_q[r];
      complete[r] = &full_q[r];
      partial[r] = |full_q[r] & ~complete[r];
    end
  end

  // Configuration stage
  logic       cfg_valid_q;
  logic [6:0] cfg_trib_q;
  logic       cfg_enable_q;
  logic [6:0] cfg_base_q;
  logic [3:0] cfg_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_we;
  end

  always_ff @(posedge clk) begin
    if (cfg_we) begin
      cfg_trib_q <= cfg_trib;
      cfg_enable_q <= cfg_enable;
      cfg_base_q <= cfg_base;
      cfg_lines_q <= cfg_lines;
    end
  end

  logic [6:0]      region_last_q;
  logic [7:0]      arriving_end;
  logic [ROWS-1:0] below_base;
  logic [ROWS-1:0] below_end;
  logic [ROWS-1:0] region_next;
  logic [ROWS-1:0] region_q;
  logic [ROWS-1:0] region_first;
  logic [ROWS-1:0] region_final;

  // The region's row mask and last row are made from the configuration as it arrives and
  // registered with it, to keep the adder and the row compares off the update of every row.
  assign arriving_end = {1'b0, cfg_base} + cfg_rows;
  assign below_base = rows_below(cfg_base);
  assign below_end = rows_below(arriving_end[6:0]);

  always_comb begin
    if (cfg_rows[7])
      region_next = '1;
    else if (arriving_end[7])
      region_next = ~below_base | below_end;
    else
      region_next = ~below_base & below_end;
  end

  always_ff @(posedge clk) begin
    if (cfg_we) begin
      region_q <= region_next;
      region_last_q <= arriving_end[6:0] - 7'd1;
    end
  end

  assign region_first = row_decode(cfg_base_q);
  assign region_final = row_decode(region_last_q);

  // Row lookups, one per slice
  // The rows are looked up by each slice's registered request in parallel with the arbiter,
  // and the bank's slice picks among the four results, to keep the 128-row multiplexers off
  // the path from bank_slice to the SRAM write enable. The lookups gather the row's own flags,
  // and the enable and line lock are applied after them, since those come from registers
  // outside the store and would otherwise reach every row first.
  logic [3:0]      slice_accept;
  logic [3:0][1:0] slice_lap_diff;
  logic [3:0][3:0] slice_full;
  logic [3:0]      slice_given;
  logic [3:0]      slice_unquiet;
  logic [3:0]      slice_assigned;
  logic [3:0]      slice_armed;
  logic [3:0]      slice_region;
  logic [3:0]      slice_same;
  logic [3:0][3:0] slice_lines;
  logic [ROWS-1:0] same_trib;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic       settled;
      logic       recent;
      logic [1:0] lap;
      logic [3:0] lines;
      logic       down;

      settled = 1'b0;
      recent = 1'b0;
      lap = '0;
      lines = '0;
      slice_full[i] = '0;
      slice_given[i] = 1'b0;
      slice_assigned[i] = 1'b0;
      slice_armed[i] = 1'b0;
      slice_region[i] = 1'b0;
      slice_same[i] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        settled = settled | (req_onehot_q[i][r] & assigned_q[r] & ~quiet[r]);
        recent = recent | (req_onehot_q[i][r] & recent_q[r]);
        lap = lap | (lap_q[r] & {2{req_onehot_q[i][r]}});
        lines = lines | (lines_q[r] & {4{req_onehot_q[i][r]}});
        slice_full[i] = slice_full[i] | (full_q[r] & {4{req_onehot_q[i][r]}});
        slice_given[i] = slice_given[i] | (req_onehot_q[i][r] & given_q[r]);
        slice_assigned[i] = slice_assigned[i] | (req_onehot_q[i][r] & assigned_q[r]);
        slice_armed[i] = slice_armed[i] | (req_onehot_q[i][r] & armed_q[r]);
        slice_region[i] = slice_region[i] | (req_onehot_q[i][r] & region_q[r]);
        slice_same[i] = slice_same[i] | (req_onehot_q[i][r] & same_trib[r]);
      end
      slice_lines[i] = lines;
      down = |(lines & (~line_lock | pending_q));
      slice_unquiet[i] = enable_q & settled;
      slice_accept[i] = slice_unquiet[i] & ~down & ~(recent & wait_q[i]);
      slice_lap_diff[i] = req_lap_q[i] - lap;
    end
  end

  // Write check, one per bank, on the registered request
  logic [3:0]           write_ok;
  logic [3:0]           write_refuse;
  logic [3:0]           write_late;
  logic [3:0]           late_count;
  logic [3:0][6:0]      write_row;
  logic [3:0][127:0]    write_data;
  logic                 drop_word;
  logic [6:0]           drop_trib;

  always_comb begin
    drop_word = 1'b0;
    drop_trib = req_trib_q[bank_slice[3]];
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slice;
      logic [1:0] lap_diff;
      logic       accept;
      logic       word_full;

      slice = bank_slice[b];
      write_row[b] = req_row_q[slice];
      write_data[b] = req_data_q[slice];
      lap_diff = slice_lap_diff[slice];
      accept = slice_accept[slice];
      word_full = slice_full[slice][b];

      // A word one lap behind lost its row to fill, a stall discard or a restart, and is
      // dropped and counted. The staging age limit keeps words from being later than that.
      write_ok[b] = bank_valid[b] & accept & (lap_diff == 2'd0) & ~word_full;
      write_late[b] = bank_valid[b] & accept & (lap_diff == 2'd3);
      write_refuse[b] = bank_valid[b] & accept & ~write_late[b] & ~write_ok[b];
      late_count[b] = write_late[b] & ~slice_given[slice];
      if (b == 3)
        drop_word = bank_valid[b] & slice_unquiet[slice] & ~accept;
    end
  end

  // Write stage
  // An accepted word goes into its bank SRAM at the end of the check cycle, and its written flag
  // is set one cycle later. The flag is not set when the word's own row was read, dropped or
  // cleared in the check cycle, because the row then moved to another lap. The word itself can
  // stay in the SRAM, since the row reads it only once the flag is set, and a read of the same
  // row in the check cycle gets the old word, which is replaced by fill.
  logic [3:0]           put_valid_q;
  logic [3:0][6:0]      put_row_q;
  logic                 acted_q;
  logic [6:0]           acted_row_q;
  logic [6:0]           acted_trib_q;
  logic [3:0]           cleared_q;
  logic [ROWS-1:0]      clearing;
  logic [3:0]           put_same;
  logic [3:0]           put_ok;
  logic [3:0][ROWS-1:0] write_onehot;

  logic [3:0] refuse_next;

  // An empty row that refuses a write one lap ahead has lost every word of its own lap
  // (staging overflow, or a start inside the region). It would never age as a partial row does,
  // so it is marked and then completed with fill after RX_FILL_LIMIT like a partial row.
  logic [ROWS-1:0] refused_empty;

  // Refusals are made per slice from its own grant and the bank it asked for, since a slice
  // has one request a cycle. They equal the banks' refusals without waiting on the banks' pick
  // of slices. An empty row refuses only a word one or two laps ahead, so each row makes its own
  // mark from its own flags, and the marks take no row lookup. Through the lookups they were the
  // worst placed ends of run 59. Refusals themselves stay on the lookups, because per-row terms
  // gathered afterwards put the request's lap fanout in front of the gather (run 61).
  logic [3:0]      line_down;
  logic [ROWS-1:0] open_empty;

  assign line_down = ~line_lock | pending_q;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      open_empty[r] = assigned_q[r] & ~quiet[r] & ~|(lines_q[r] & line_down) & (full_q[r] == 4'd0);
  end

  always_comb begin
    refused_empty = '0;
    for (int i = 0; i < 4; i++) begin
      logic word_full;

      word_full = slice_full[i][req_bank_q[i]];
      refuse_next[i] = grant[i] & slice_accept[i] & (slice_lap_diff[i] != 2'd3) &
                       ~((slice_lap_diff[i] == 2'd0) & ~word_full);
      for (int r = 0; r < ROWS; r++) begin
        logic [1:0] lap_diff;

        lap_diff = req_lap_q[i] - lap_q[r];
        refused_empty[r] = refused_empty[r] |
                           (req_onehot_q[i][r] & grant[i] & enable_q & open_empty[r] &
                            ~(recent_q[r] & wait_q[i]) & ((lap_diff == 2'd1) | (lap_diff == 2'd2)));
      end
    end
  end

  // A refusal also means that the writer has passed the tributary's next row, which may then
  // never see another write. That row is found by tributary on the shared comparators, one
  // cycle after the refusal or as soon as they are free, and marked in the same way.
  logic       hunt_found;
  logic [6:0] hunt_trib;

  always_comb begin
    hunt_found = |refuse_next;
    hunt_trib = '0;
    for (int b = 3; b >= 0; b--)
      if (write_refuse[b])
        hunt_trib = req_trib_q[bank_slice[b]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      refuse <= '0;
    else
      refuse <= refuse_next;
  end

  // Words of a tributary with a line down are counted once per row, on word 3.
  logic       drop_valid_q;
  logic [6:0] drop_trib_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_valid_q <= 1'b0;
    else
      drop_valid_q <= drop_word;
  end

  always_ff @(posedge clk) begin
    drop_trib_q <= drop_trib;
  end

  // Ready rows into the queue
  logic [ROWS-1:0] candidate;
  logic            pick_any;
  logic [6:0]      pick_row;
  logic            push_valid_q;
  logic [6:0]      push_row_q;
  logic [ROWS-1:0] push_mask;
  logic            queue_full;
  logic            queue_push;
  logic            queue_pop;
  logic            head_valid;
  logic [6:0]      head_row;
  logic [ROWS-1:0] head_onehot;
  logic [6:0]      head_trib;
  logic            head_last;

  logic [ROWS-1:0] readable;

  // A ready row is queued once its predecessor in the region is queued, so that the rows of
  // one tributary follow each other through the queue. The first row waits to be the next row.
  // A picked row enters the queue in the next cycle and is masked from the pick until then.
  // The picked row is held one-hot as well, so that no decoder sits in the pick loop. The
  // one-hot is qualified as it is registered, and the picker gives no row without a request, so
  // push_mask is the register itself and push_valid_q does not fan out to every row in the loop.
  logic [ROWS-1:0] pick_onehot;
  logic [ROWS-1:0] push_onehot_q;

  assign push_mask = push_onehot_q;

  // enable is applied to the pick's result only, since it fans out to every row. The picked row
  // is taken whatever the enable, and push_valid_q alone qualifies it.
  logic candidate_any;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic ready;
      logic chain;
      logic prior;
      prior = queued_q[(r + ROWS - 1) % ROWS] | push_mask[(r + ROWS - 1) % ROWS];
      ready = assigned_q[r] & row_ready_q[r];
      chain = ~first_q[r] & prior;
      readable[r] = ready & next_now[r];
      candidate[r] = ready & ~queued_q[r] & ~push_mask[r] & (next_now[r] | chain);
    end
  end

  odtu_arb_pick #(
    .WIDTH (ROWS)
  ) u_pick (
    .request (candidate),
    .any     (candidate_any),
    .index   (pick_row),
    .onehot  (pick_onehot)
  );

  assign pick_any = enable_q & candidate_any;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_valid_q <= 1'b0;
    else
      push_valid_q <= pick_any;
  end

  always_ff @(posedge clk) begin
    push_row_q <= pick_row;
    push_onehot_q <= pick_onehot & {ROWS{rst_n & enable_q}};
  end

  // A row that finds the queue full is not queued and is picked again later.
  assign queue_push = push_valid_q & ~queue_full;

  odtu_rxs_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (ROW_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_data  (push_row_q),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_row),
    .head_onehot (head_onehot),
    .full       (queue_full)
  );

  // Head row's tributary and last flag, gathered over its one-hot
  always_comb begin
    head_trib = '0;
    head_last = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      head_trib = head_trib | (trib_q[r] & {7{head_onehot[r]}});
      head_last = head_last | (last_q[r] & head_onehot[r]);
    end
  end

  // Fabric stall and fill timers
  // Both limit compares are made on the counts' next values and registered, so that the
  // 16-bit compares stay off the read decision and the ageing of all 128 rows. A limit
  // written by software takes effect a cycle later.
  logic        ready_q;
  logic [15:0] stall_count_q;
  logic [15:0] tick_count_q;
  logic [15:0] stall_count_next;
  logic [15:0] tick_count_next;
  logic        tick;
  logic        discarding;

  always_comb begin
    if (ready_q)
      stall_count_next = '0;
    else if (stall_count_q != 16'hffff)
      stall_count_next = stall_count_q + 16'd1;
    else
      stall_count_next = stall_count_q;
    tick_count_next = tick ? 16'd1 : tick_count_q + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stall_count_q <= '0;
      tick_count_q <= '0;
      tick <= 1'b0;
      discarding <= 1'b0;
    end else begin
      ready_q <= fab_ready;
      stall_count_q <= stall_count_next;
      tick_count_q <= tick_count_next;
      tick <= tick_count_next >= fill_limit;
      discarding <= stall_count_next > stall_limit;
    end
  end

  // Selected row
  logic [3:0]      late_valid_q;
  logic [3:0][6:0] late_trib_q;
  logic            late_any;
  logic [1:0]      late_pick;
  logic            late_take;
  logic            sel_valid_q;
  logic [6:0]      sel_row_q;
  logic [ROWS-1:0] sel_onehot_q;
  logic            sel_ready;
  logic            sel_complete;
  logic [3:0]      sel_missing;
  logic [6:0]      sel_trib_q;
  logic            sel_last_q;
  logic [ROWS-1:0] sel_open;
  logic            act_read;
  logic            act_discard;
  logic            act;
  logic            sel_done;
  logic [1:0]      used_q;
  logic            hold_valid_q;

  // enable is applied after the row select, since it fans out to every row and arrives late.
  // The selected row's written flags are gathered over its one-hot, as the lookups are.
  assign sel_open = readable & queued_q;

  always_comb begin
    logic [3:0] written;

    written = '0;
    for (int r = 0; r < ROWS; r++)
      written = written | (full_q[r] & {4{sel_onehot_q[r]}});
    sel_ready = enable_q & |(sel_open & sel_onehot_q);
    sel_missing = ~written;
    sel_complete = &written;
  end

  // A configuration write takes the tributary comparators, so the row waits a cycle.
  assign act_read = sel_valid_q & sel_ready & ~cfg_valid_q & ~discarding & (used_q != 2'd3);
  assign act_discard = sel_valid_q & sel_ready & ~cfg_valid_q & discarding & ~hold_valid_q & ~late_any;
  assign act = act_read | act_discard;
  assign sel_done = act | (sel_valid_q & ~sel_ready);
  assign queue_pop = ~sel_valid_q | sel_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sel_valid_q <= 1'b0;
    else if (queue_pop)
      sel_valid_q <= head_valid;
  end

  // The tributary and last flag are taken with the row, to keep the row multiplexer off the
  // comparators. They stay valid while the row waits, because a configuration write that
  // changes them also clears the row's queued flag.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      sel_row_q <= head_row;
      sel_onehot_q <= head_onehot;
      sel_trib_q <= head_trib;
      sel_last_q <= head_last;
    end
  end

  // Tributary comparators, shared by configuration, wrap to the first row and the search for a
  // passed next row
  // The compared tributary gets a register of its own, loaded a cycle ahead, so that the 128
  // comparators hang straight off a flop. A configuration write comes first, then a selected
  // row that is the last of its region, since it may wrap. A search waits for a cycle in which
  // neither needs them, and a newer refusal replaces a waiting one.
  logic [6:0]      compare_trib_q;
  logic [6:0]      sel_trib_next;
  logic            wrap_next;
  logic            hunt_any;
  logic [6:0]      hunt_next;
  logic            hunt_wait_q;
  logic [6:0]      hunt_trib_q;
  logic            hunt_go_q;

  always_comb begin
    sel_trib_next = queue_pop ? head_trib : sel_trib_q;
    wrap_next = queue_pop ? head_valid & head_last : sel_valid_q & sel_last_q;
    hunt_any = hunt_found | hunt_wait_q;
    hunt_next = hunt_found ? hunt_trib : hunt_trib_q;
  end

  always_ff @(posedge clk) begin
    if (cfg_we)
      compare_trib_q <= cfg_trib;
    else if (hunt_any && !wrap_next)
      compare_trib_q <= hunt_next;
    else
      compare_trib_q <= sel_trib_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_wait_q <= 1'b0;
      hunt_go_q <= 1'b0;
    end else begin
      hunt_wait_q <= hunt_any & (cfg_we | wrap_next);
      hunt_go_q <= hunt_any & ~cfg_we & ~wrap_next;
    end
  end

  always_ff @(posedge clk) begin
    hunt_trib_q <= hunt_next;
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      same_trib[r] = assigned_q[r] & (trib_q[r] == compare_trib_q);
  end

  logic [ROWS-1:0] hunted;

  assign hunted = same_trib & next_now & ~complete & {ROWS{hunt_go_q}};

  // Row state update
  logic [ROWS-1:0] acted;
  logic [ROWS-1:0] follow;
  logic [ROWS-1:0] assign_row;
  logic [ROWS-1:0] release_row;
  logic [ROWS-1:0] restart_row;

  logic [ROWS-1:0] dropped;

  // A tributary that comes back after a line loss restarts at its old position modulo 4, which
  // can lie inside the first row. The store starts it at position 4 instead, with the first row
  // on lap 1, so the words before that are one lap behind and dropped. A newly enabled
  // tributary starts at position t mod 4 and gives up its first row in the same way, unless
  // t mod 4 is 0. Its dropped words are not counted, since they come before its stream starts.
  logic [ROWS-1:0] sacrifice;
  logic [ROWS-1:0] second;
  logic [ROWS-1:0] spread;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      spread[r] = armed_q[r] & first_q[r] & (trib_q[r][1:0] != 2'd0);
      sacrifice[r] = enable_q & (~armed_q[r] | (trib_q[r][1:0] != 2'd0));
      second[r] = first_q[r] ? last_q[r] : (first_q[(r + ROWS - 1) % ROWS] & ~last_q[(r + ROWS - 1) % ROWS]);
    end
  end

  // A row that reached the head before it was the next row is queued again later.
  // The selected row is read or dropped on its own flags, so each row makes acted and dropped
  // from sel_open and its own bit of sel_onehot_q, which equals the gathered sel_ready there.
  // The gather and its fanout back to every row were the read decision's placed paths in run 59.
  logic act_allowed;

  assign act_allowed = sel_valid_q & enable_q & ~cfg_valid_q &
                       (discarding ? ~hold_valid_q & ~late_any : (used_q != 2'd3));

  always_comb begin
    acted = sel_onehot_q & sel_open & {ROWS{act_allowed}};
    dropped = sel_onehot_q & ~(sel_open & {ROWS{enable_q}}) & {ROWS{sel_valid_q}};
    if (sel_last_q)
      follow = '0;
    else
      follow = {acted[ROWS-2:0], acted[ROWS-1]};
    assign_row = region_q & {ROWS{cfg_valid_q & cfg_enable_q}};
    release_row = same_trib & {ROWS{cfg_valid_q}} & ~assign_row;
    for (int r = 0; r < ROWS; r++)
      restart_row[r] = assigned_q[r] & (~enable_q | (first_start & (|(lines_q[r] & pending_q) | armed_q[r])));
    clearing = assign_row | release_row | restart_row;
  end

  // Ready flags
  // A row is ready when it is complete, or partly written or awaited and aged past the fill
  // limit. The flag is registered from the row's next full, age and awaited state, so that the
  // read decision's gather over the selected row starts one gate after a flop. A newly awaited
  // row is left out of that state, since it is either empty with its age cleared or partly
  // written, and in both cases the mark cannot change the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        logic [3:0] full_next;
        logic [1:0] age_next;
        logic       awaited_next;

        full_next = acted[r] ? 4'd0 :
                    full_q[r] | {write_onehot[3][r], write_onehot[2][r], write_onehot[1][r], write_onehot[0][r]};
        awaited_next = awaited_q[r] & ~acted[r];
        if (!partial[r] && !awaited_q[r])
          age_next = '0;
        else if (tick && !age_q[r][1])
          age_next = age_q[r] + 2'd1;
        else
          age_next = age_q[r];
        row_ready_q[r] <= ~clearing[r] &
                          ((&full_next) | (age_next[1] & ~(&full_next) & ((|full_next) | awaited_next)));
      end
    end
  end

  // Wrap to the first row
  // When the last row of a region is read or dropped, the first row of its tributary becomes the
  // next row. It is marked a cycle later and read back through next_now in the meantime, which
  // equals next_q as if the mark had been made at once. Set in the same cycle, the mark waited
  // for the read decision and then fanned out to every row, the worst placed path of run 77.
  // The decision is registered in eight copies of sixteen rows each.
  localparam int WRAP_COPIES = 8;

  logic [ROWS-1:0]        wrap_target_q;
  logic [WRAP_COPIES-1:0] wrap_act_q;
  logic [ROWS-1:0]        wrapped;

  for (genvar k = 0; k < WRAP_COPIES; k++) begin : g_wrap_act
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        wrap_act_q[k] <= 1'b0;
      else
        wrap_act_q[k] <= act;
    end
  end

  always_ff @(posedge clk) begin
    wrap_target_q <= first_q & same_trib & ~clearing & {ROWS{sel_last_q}};
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      wrapped[r] = wrap_target_q[r] & wrap_act_q[r / (ROWS / WRAP_COPIES)];
    next_now = next_q | wrapped;
  end

  // Whether each slice's row is cleared is made from that row's own flags, gathered in the
  // lookup, with the enable, configuration and line starts applied after the gather, to keep
  // their fanout to every row off this path. It equals clearing at the slice's row.
  logic [3:0] slice_cleared;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic restart;

      restart = slice_assigned[i] & (~enable_q | (first_start & (|(slice_lines[i] & pending_q) | slice_armed[i])));
      slice_cleared[i] = (cfg_valid_q & ((cfg_enable_q & slice_region[i]) | slice_same[i])) | restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_valid_q <= '0;
      acted_q <= 1'b0;
      cleared_q <= '0;
    end else begin
      put_valid_q <= write_ok;
      acted_q <= act;
      for (int b = 0; b < 4; b++)
        cleared_q[b] <= slice_cleared[bank_slice[b]];
    end
  end

  always_ff @(posedge clk) begin
    put_row_q <= write_row;
    acted_row_q <= sel_row_q;
    acted_trib_q <= sel_trib_q;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      put_same[b] = acted_q & (put_row_q[b] == acted_row_q);
      put_ok[b] = put_valid_q[b] & ~cleared_q[b] & ~put_same[b];
      write_onehot[b] = row_decode(put_row_q[b]) & {ROWS{put_ok[b]}};
    end
  end

  // Words that missed their row
  // A word checked in the cycle in which its row is read or discarded, or put in the cycle after,
  // has its flag dropped as the row moves on, and the row leaves with fill in its place. Such a
  // word is counted as late, like one that comes a lap behind. It is found one cycle after the
  // put by comparing rows, to keep the row state update out of the count.
  logic [3:0]      put_late;
  logic [3:0]      put_done_q;
  logic [3:0][6:0] put_done_row_q;
  logic [3:0]      missed_q;
  logic [6:0]      missed_trib_q;

  always_comb begin
    for (int b = 0; b < 4; b++)
      put_late[b] = (put_valid_q[b] & ~cleared_q[b] & put_same[b]) |
                    (put_done_q[b] & acted_q & (put_done_row_q[b] == acted_row_q));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_done_q <= '0;
      missed_q <= '0;
    end else begin
      put_done_q <= put_ok;
      missed_q <= put_late;
    end
  end

  always_ff @(posedge clk) begin
    put_done_row_q <= put_row_q;
    missed_trib_q <= acted_trib_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      lap_q <= '0;
      age_q <= '0;
      next_q <= '0;
      queued_q <= '0;
      recent_q <= '0;
      awaited_q <= '0;
      assigned_q <= '0;
      fresh_q <= '0;
      armed_q <= '0;
      given_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (assign_row[r]) begin
          assigned_q[r] <= 1'b1;
          full_q[r] <= '0;
          lap_q[r] <= '0;
          age_q[r] <= '0;
          next_q[r] <= region_first[r];
          queued_q[r] <= 1'b0;
          recent_q[r] <= 1'b0;
          awaited_q[r] <= 1'b0;
          fresh_q[r] <= 1'b1;
          armed_q[r] <= 1'b0;
          given_q[r] <= 1'b0;
        end else if (release_row[r]) begin
          assigned_q[r] <= 1'b0;
          fresh_q[r] <= 1'b0;
          armed_q[r] <= 1'b0;
          given_q[r] <= 1'b0;
          full_q[r] <= '0;
          age_q[r] <= '0;
          next_q[r] <= 1'b0;
          queued_q[r] <= 1'b0;
          recent_q[r] <= 1'b0;
          awaited_q[r] <= 1'b0;
        end else if (restart_row[r]) begin
          full_q[r] <= '0;
          lap_q[r] <= {1'b0, sacrifice[r] & first_q[r]};
          age_q[r] <= '0;
          next_q[r] <= sacrifice[r] ? second[r] : first_q[r];
          queued_q[r] <= 1'b0;
          recent_q[r] <= enable_q;
          awaited_q[r] <= 1'b0;
          armed_q[r] <= 1'b0;
          given_q[r] <= enable_q & spread[r];
          fresh_q[r] <= fresh_q[r] | ~enable_q;
        end else begin
          if (window_close && fresh_q[r]) begin
            fresh_q[r] <= 1'b0;
            armed_q[r] <= 1'b1;
          end

          // The age of a row that is read clears in the next cycle, once the row is empty.
          if (!partial[r] && !awaited_q[r])
            age_q[r] <= '0;
          else if (tick && !age_q[r][1])
            age_q[r] <= age_q[r] + 2'd1;

          if (acted[r]) begin
            full_q[r] <= '0;
            lap_q[r] <= lap_q[r] + 2'd1;
            given_q[r] <= 1'b0;
            queued_q[r] <= 1'b0;
            awaited_q[r] <= 1'b0;
          end else begin
            // A dropped row stays on its lap, so a flag that lands on it is kept
            for (int b = 0; b < 4; b++)
              if (write_onehot[b][r])
                full_q[r][b] <= 1'b1;
            if (dropped[r]) begin
              queued_q[r] <= 1'b0;
            end else begin
              if (push_mask[r] && queue_push)
                queued_q[r] <= 1'b1;
              if (refused_empty[r] || hunted[r])
                awaited_q[r] <= 1'b1;
            end
          end
          if (follow[r])
            next_q[r] <= 1'b1;
          else if (acted[r])
            next_q[r] <= 1'b0;
          else
            next_q[r] <= next_now[r];
          recent_q[r] <= recent_q[r] & |(lines_q[r] & wait_q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (assign_row[r]) begin
        trib_q[r] <= cfg_trib_q;
        lines_q[r] <= cfg_lines_q;
        first_q[r] <= region_first[r];
        last_q[r] <= region_final[r];
      end
    end
  end

  // Bank SRAMs
  logic [3:0][127:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    odtu_sram_2p u_sram (
      .clk     (clk),
      .wr_en   (write_ok[b]),
      .wr_addr (write_row[b]),
      .wr_data (write_data[b]),
      .rd_en   (act_read),
      .rd_addr (sel_row_q),
      .rd_data (read_data[b])
    );
  end

  // Landing of the read row
  logic       land_valid_q;
  logic [3:0] land_fill_q;
  logic [6:0] land_trib_q;
  logic [511:0] land_data;

  always_comb begin
    for (int b = 0; b < 4; b++)
      land_data[128*b +: 128] = read_data[b] | {128{land_fill_q[b]}};
  end

  // Output buffer: fab registers and two spare entries
  // A landed row moves on in the cycle after its read, to the fab registers when they are free
  // and no spare row is older, else to the next spare entry. That entry is written whatever
  // fab_ready says, which then reaches only the fab registers and the spare count and pointer.
  // used_q allows three rows in all, so a landed row always finds its entry free.
  logic [1:0][511:0] spare_data_q;
  logic [1:0][6:0]   spare_trib_q;
  logic [1:0]        spare_count_q;
  logic              spare_head_q;
  logic              spare_tail;
  logic              spare_any;
  logic              accept;
  logic              load_out;
  logic              spare_take;
  logic              spare_keep;

  assign accept = fab_valid & fab_ready;
  assign load_out = ~fab_valid | accept;
  assign spare_any = spare_count_q != 2'd0;
  assign spare_tail = spare_head_q ^ spare_count_q[0];
  assign spare_take = load_out & spare_any;
  assign spare_keep = land_valid_q & ~(load_out & ~spare_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
      fab_valid <= 1'b0;
      spare_count_q <= '0;
      spare_head_q <= 1'b0;
      used_q <= '0;
    end else begin
      land_valid_q <= act_read;
      if (load_out)
        fab_valid <= spare_any | land_valid_q;
      spare_count_q <= spare_count_q - {1'b0, spare_take} + {1'b0, spare_keep};
      if (spare_take)
        spare_head_q <= ~spare_head_q;
      used_q <= used_q + {1'b0, act_read} - {1'b0, accept};
    end
  end

  always_ff @(posedge clk) begin
    if (act_read) begin
      land_fill_q <= sel_complete ? 4'd0 : sel_missing;
      land_trib_q <= sel_trib_q;
    end
    if (load_out && spare_any) begin
      fab_data <= spare_data_q[spare_head_q];
      fab_trib <= spare_trib_q[spare_head_q];
    end else if (load_out) begin
      fab_data <= land_data;
      fab_trib <= land_trib_q;
    end
    for (int k = 0; k < 2; k++)
      if (land_valid_q && spare_tail == 1'(k)) begin
        spare_data_q[k] <= land_data;
        spare_trib_q[k] <= land_trib_q;
      end
  end

  // Late words waiting to be counted, one per bank
  // A late word that finds its bank's entry still waiting is not counted. Late words come a few
  // at a time after a restart, so the entries are normally empty. A word that missed its row
  // goes first when both come in one cycle, since its select is a register.
  logic [3:0]      late_new;
  logic [3:0][6:0] late_new_trib;
  logic [3:0]      late_load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      late_new[b] = late_count[b] | missed_q[b];
      late_new_trib[b] = missed_q[b] ? missed_trib_q : req_trib_q[bank_slice[b]];
      late_load[b] = late_new[b] & (~late_valid_q[b] | (late_take & (late_pick == 2'(b))));
    end
  end

  always_comb begin
    late_any = |late_valid_q;
    late_pick = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (late_valid_q[b])
        late_pick = 2'(b);
  end

  assign late_take = late_any & ~drop_valid_q & ~hold_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (late_take && late_pick == 2'(b))
          late_valid_q[b] <= 1'b0;
        if (late_load[b])
          late_valid_q[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (late_load[b])
        late_trib_q[b] <= late_new_trib[b];
  end

  // Events
  // A row dropped in the same cycle as a line-down word waits in the hold register, and no
  // further row is dropped until it has gone out. Late words go out before row discards.
  logic [6:0] hold_trib_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_discard_valid <= 1'b0;
      hold_valid_q <= 1'b0;
      ev_fill_valid <= 1'b0;
    end else begin
      ev_discard_valid <= drop_valid_q | hold_valid_q | late_any | act_discard;
      hold_valid_q <= drop_valid_q & (hold_valid_q | act_discard);
      ev_fill_valid <= act_read & ~sel_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid_q)
      ev_discard_trib <= drop_trib_q;
    else if (hold_valid_q)
      ev_discard_trib <= hold_trib_q;
    else if (late_any)
      ev_discard_trib <= late_trib_q[late_pick];
    else
      ev_discard_trib <= sel_trib_q;
    if (act_discard)
      hold_trib_q <= sel_trib_q;
    ev_fill_trib <= sel_trib_q;
  end

endmodule
