// Transmit elastic store: whole tributary rows in from the fabric, single words out to slices.
// The fabric writes each beat into its tributary's fabric row against credits, and the slices
// read or consume the words one by one. Rows retire in stream order once all four words are gone.
// A retired row returns a credit, unless the fabric never wrote it, in which case the fabric
// pointer steps past it. One scanner over the rows sends initial messages, wraps and credits.
module odtu_tx_store
  import odtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          req_valid,
  input  logic [3:0]          req_consume,
  input  logic [3:0]          req_stale,
  input  logic [3:0][1:0]     req_bank,
  input  logic [3:0][1:0]     req_lap,
  input  logic [3:0][6:0]     req_row,
  input  logic [3:0][6:0]     req_trib,
  output logic [3:0]          grant,
  output logic [3:0]          rvalid,
  output logic [3:0]          rhit,
  output logic [3:0][127:0]   rdata,
  input  logic [3:0][7:0]     backlog,
  output logic [3:0][1:0]     owner,

  input  logic [511:0]        fab_data,
  input  logic [6:0]          fab_trib,
  input  logic                fab_valid,
  output logic                fab_ready,
  output logic                fab_credit,
  output logic                fab_credit_init,
  output logic [6:0]          fab_credit_trib,

  input  logic                cfg_we,
  input  logic [6:0]          cfg_trib,
  input  logic                cfg_enable,
  input  logic [6:0]          cfg_base,
  input  logic [7:0]          cfg_rows,
  input  logic [3:0]          cfg_lines,
  input  logic                enable,

  input  logic [3:0]          line_timing,
  input  logic [3:0]          line_mf_start,
  input  logic                window_start,
  input  logic                region_start,

  output logic [3:0]          ev_underrun_valid,
  output logic [3:0][6:0]     ev_underrun_trib,
  output logic                ev_late_valid,
  output logic [6:0]          ev_late_trib,

  input  logic [6:0]          fill_trib,
  input  logic [TRIBS-1:0]    fill_select,
  input  logic                fill_take,
  output logic [9:0]          fill_words,
  output logic [14:0]         fill_arrivals
);

  localparam int ROWS = STORE_ROWS;

  // Row decoders
  function automatic logic [ROWS-1:0] rows_below(input logic [6:0] limit);
    return (ROWS'(1) << limit) - ROWS'(1);
  endfunction

  // Words of a restarted tributary's first row that lie before its position t mod 4
  function automatic logic [3:0] head_words(input logic [1:0] position);
    return (4'd1 << position) - 4'd1;
  endfunction

  function automatic logic [ROWS-1:0] row_decode(input logic [6:0] row);
    return ROWS'(1) << row;
  endfunction

  // Each index bit is the OR of the rows whose number has that bit set
  function automatic logic [ROWS-1:0] index_mask(input int bit_index);
    logic [ROWS-1:0] mask;
    for (int r = 0; r < ROWS; r++)
      mask[r] = r[bit_index];
    return mask;
  endfunction

  localparam logic [6:0][ROWS-1:0] INDEX_MASK = '{index_mask(6), index_mask(5), index_mask(4),
                                                  index_mask(3), index_mask(2), index_mask(1),
                                                  index_mask(0)};

  function automatic logic [6:0] row_encode(input logic [ROWS-1:0] onehot);
    for (int k = 0; k < 7; k++)
      row_encode[k] = |(onehot & INDEX_MASK[k]);
  endfunction

  // Bank ownership and arbiter
  // A slice chooses a request three cycles before it reaches the pins, so it gets its bank
  // three cycles ahead.
  logic [3:0][1:0] owner_now;
  logic [3:0]      bank_valid;
  logic [3:0][1:0] bank_slice;

  odtu_bank_scheduler #(
    .LEAD (3)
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
  // are AND-OR trees over the rows. Through the binary index, the 7 select bits fanned out
  // to every row multiplexer and took about 400 ps of buffering before the first select.
  logic [3:0][6:0]      req_row_q;
  logic [3:0][ROWS-1:0] req_onehot_q;
  logic [3:0][1:0]      req_lap_q;
  logic [3:0][6:0]      req_trib_q;
  logic [3:0]           req_consume_q;
  logic [3:0]           req_stale_q;

  always_ff @(posedge clk) begin
    req_row_q <= req_row;
    req_lap_q <= req_lap;
    req_trib_q <= req_trib;
    req_consume_q <= req_consume;
    req_stale_q <= req_stale;
    for (int i = 0; i < 4; i++)
      req_onehot_q[i] <= row_decode(req_row[i]);
  end

  // Local copy of the enable
  // The enable comes from the register bridge by the AXI pins, several hundred um from
  // the rows that it gates, so the store takes it a cycle later from a register of its own.
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= enable;
  end

  // Row state
  // early_q holds the consumes that came before the row reached their lap, for the next lap
  // and the one after.
  logic [ROWS-1:0][3:0]      done_q;
  logic [ROWS-1:0][1:0][3:0] early_q;
  logic [ROWS-1:0][1:0]      lap_q;
  logic [ROWS-1:0]           written_q;
  logic [ROWS-1:0]           sweep_same_q;
  logic [ROWS-1:0]           fnext_q;
  logic [ROWS-1:0]           rnext_q;
  logic [ROWS-1:0]           fnext_now;
  logic [ROWS-1:0]           rnext_now;
  logic [ROWS-1:0]           rwrap_q;
  logic [ROWS-1:0]           missed_q;
  logic [ROWS-1:0][1:0]      owed_q;
  logic [ROWS-1:0]           fresh_q;
  logic [ROWS-1:0]           init_q;
  logic [ROWS-1:0]           recent_q;
  logic [ROWS-1:0]           assigned_q;
  logic [ROWS-1:0]           held_q;
  logic [ROWS-1:0]           armed_q;
  logic [ROWS-1:0]           opened_q;

  // Row configuration
  logic [ROWS-1:0][6:0] trib_q;
  logic [ROWS-1:0][3:0] lines_q;
  logic [ROWS-1:0]      first_q;
  logic [ROWS-1:0]      last_q;

  // Line status
  logic [3:0] timing_prev_q;
  logic [3:0] pending_q;
  logic [3:0] started_q;
  logic [3:0] restart_line;
  logic [3:0] line_running;
  logic [3:0] returned_q;

  // Lines come back together at a window opening, and every multiframe start after that
  // belongs to the restart multiframe. started_q records which lines have begun it.
  // A slice stops reading the words that its restarting slots fetched before its multiframe
  // start in the cycle of that start, so its last such read is checked here in the cycle in
  // which the start arrives, before any row can restart or open on it. Their later consumes
  // come marked stale.

  assign restart_line = line_mf_start & pending_q;
  // A returning line runs for the underrun count from its restart. Its stale consumes belong to
  // the time before, so returned_q leaves them out until its next multiframe start.
  assign line_running = line_timing & ~pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_prev_q <= '0;
      pending_q <= '0;
      started_q <= '0;
      returned_q <= '0;
    end else begin
      timing_prev_q <= line_timing;
      pending_q <= (pending_q | (line_timing & ~timing_prev_q)) & ~restart_line;
      started_q <= (window_start ? 4'd0 : started_q) | line_mf_start;
      returned_q <= restart_line | (returned_q & ~line_mf_start);
    end
  end

  // Fabric ready and configuration stage
  logic       cfg_valid_q;
  logic [6:0] cfg_trib_q;
  logic       cfg_enable_q;
  logic [6:0] cfg_base_q;
  logic [3:0] cfg_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ready <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      fab_ready <= enable_q;
      cfg_valid_q <= cfg_we;
    end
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
  logic [ROWS-1:0] assign_row;
  logic [ROWS-1:0] release_row;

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
  // As in the rx store, the rows are looked up by each slice's registered request in parallel
  // with the arbiter, and the bank's slice picks among the four results. The lookups gather the
  // row's own flags, and the enable and line status are applied after them, since those come
  // from registers outside the store and would otherwise reach every row first.
  logic [3:0]      slice_here;
  logic [3:0][1:0] slice_early;
  logic [3:0][3:0] slice_done;
  logic [3:0]      slice_written;
  logic [3:0]      slice_open;
  logic [3:0]      slice_counted;
  logic [3:0]      slice_counted_stale;

  // Done marks of the previous check, applied to done_q in this cycle
  // A consume for one of the row's next two laps goes to early_q instead. Its distance counts
  // one lap less on a row that retired in the check cycle (retired_q), since the row has moved
  // on to the next lap by then. Each row applies that itself, because selecting the retire of
  // the marked row took over a cycle at the top's placement.
  logic [3:0][6:0]           mark_row_q;
  logic [3:0][15:0]          mark_high_q;
  logic [3:0][7:0]           mark_low_q;
  logic [ROWS-1:0]           retired_q;
  logic [3:0]                mark_near_q;
  logic [3:0]                mark_next_q;
  logic [3:0]                mark_after_q;
  logic [3:0]                mark_cleared_q;
  logic [3:0]                mark_near;
  logic [3:0]                mark_next;
  logic [3:0]                mark_after;
  logic [3:0][ROWS-1:0]      mark_onehot;
  logic [1:0][3:0][ROWS-1:0] early_onehot;

  // The marked row is held in two decoded halves and each distance as a flag of its own, so that
  // each row's match is two gates on registers. Decoded from the binary row and distance at every
  // row, they took about 350 ps of buffers at the top's placement before the first row gate.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ROWS-1:0] row;
      for (int r = 0; r < ROWS; r++)
        row[r] = mark_high_q[b][r / 8] & mark_low_q[b][r % 8];
      mark_near[b] = mark_near_q[b] & ~mark_cleared_q[b];
      mark_next[b] = mark_next_q[b] & ~mark_cleared_q[b];
      mark_after[b] = mark_after_q[b] & ~mark_cleared_q[b];
      mark_onehot[b] = row & ({ROWS{mark_near[b]}} | (retired_q & {ROWS{mark_next[b]}}));
      early_onehot[0][b] = row & ((~retired_q & {ROWS{mark_next[b]}}) | (retired_q & {ROWS{mark_after[b]}}));
      early_onehot[1][b] = row & ~retired_q & {ROWS{mark_after[b]}};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic       assigned;
      logic       recent;
      logic       held;
      logic       opened;
      logic [1:0] lap;
      logic [3:0] lines;
      logic       frozen;
      logic       retired;

      assigned = 1'b0;
      recent = 1'b0;
      held = 1'b0;
      opened = 1'b0;
      lap = '0;
      lines = '0;
      slice_done[i] = '0;
      slice_written[i] = 1'b0;
      retired = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        assigned = assigned | (req_onehot_q[i][r] & assigned_q[r]);
        recent = recent | (req_onehot_q[i][r] & recent_q[r]);
        held = held | (req_onehot_q[i][r] & held_q[r]);
        opened = opened | (req_onehot_q[i][r] & opened_q[r]);
        lap = lap | (lap_q[r] & {2{req_onehot_q[i][r]}});
        lines = lines | (lines_q[r] & {4{req_onehot_q[i][r]}});
        slice_done[i] = slice_done[i] | (done_q[r] & {4{req_onehot_q[i][r]}});
        slice_written[i] = slice_written[i] | (req_onehot_q[i][r] & written_q[r]);
        retired = retired | (req_onehot_q[i][r] & retired_q[r]);
      end
      for (int b = 0; b < 4; b++)
        slice_done[i][b] = slice_done[i][b] | ((mark_near[b] | (retired & mark_next[b])) &
                                               (mark_row_q[b] == req_row_q[i]));

      // A line without tx timing freezes the rows of every tributary in its LINES mask, and so
      // does a line back but not yet restarted, so that the other lines cannot lap the words it
      // still owes.
      // A region assigned by a configuration write stays closed until its restart.
      frozen = (|(lines & ~line_timing)) | ((|(lines & pending_q)) & ~recent) | held;
      // A stale consume belongs to the stream before the restart and marks no row
      slice_open[i] = assigned & enable_q;
      slice_here[i] = slice_open[i] & ~req_stale_q[i] & ~frozen & ~(recent & ~started_q[i]) &
                      (req_lap_q[i] == lap);
      slice_early[i][0] = slice_open[i] & ~req_stale_q[i] & ~frozen & ~(recent & ~started_q[i]) &
                          (req_lap_q[i] == lap + 2'd1);
      slice_early[i][1] = slice_open[i] & ~req_stale_q[i] & ~frozen & ~(recent & ~started_q[i]) &
                          (req_lap_q[i] == lap + 2'd2);

      // Zeros that a line carries before the tributary runs on it are not underruns. A stale
      // zero counts only where the tributary already ran before its restart, so neither on a
      // region that opened at that restart nor on the line that returned.
      slice_counted[i] = slice_open[i] & ~held & line_running[i];
      slice_counted_stale[i] = slice_counted[i] & ~opened & ~returned_q[i];
    end
  end

  // Slice access check, one per bank, on the registered request
  logic [3:0]           access_hit;
  logic [3:0]           access_underrun;
  logic [3:0][6:0]      access_row;
  logic [3:0][6:0]      access_trib;
  logic [3:0]           access_mark;
  logic [3:0][1:0]      access_early;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slice;
      logic       here;

      slice = bank_slice[b];
      access_row[b] = req_row_q[slice];
      access_trib[b] = req_trib_q[slice];

      here = slice_here[slice] & ~slice_done[slice][b];
      access_hit[b] = bank_valid[b] & here & slice_written[slice];
      access_underrun[b] = bank_valid[b] & req_consume_q[slice] &
                           (req_stale_q[slice] ? slice_counted_stale[slice] : slice_counted[slice]);
      access_mark[b] = bank_valid[b] & here & (slice_written[slice] | req_consume_q[slice]);

      // Only a consume is kept for a later lap. A read for one is refused and asked again.
      access_early[b] = slice_early[slice] & {2{bank_valid[b] & req_consume_q[slice]}};
    end
  end

  logic [3:0]      answer_valid_q;
  logic [3:0]      answer_hit_q;
  logic [3:0][1:0] answer_slice_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= '0;
      answer_hit_q <= '0;
    end else begin
      answer_valid_q <= bank_valid;
      answer_hit_q <= access_hit;
    end
  end

  always_ff @(posedge clk) begin
    answer_slice_q <= bank_slice;
  end

  // Fabric write stage
  logic [6:0]   beat_trib_q;
  logic [511:0] beat_data_q;

  always_ff @(posedge clk) begin
    beat_trib_q <= fab_trib;
    beat_data_q <= fab_data;
  end

  logic [ROWS-1:0] beat_same;
  logic [ROWS-1:0] lap_zero;
  logic [ROWS-1:0] target;
  logic [6:0]      target_row;
  logic            target_any;
  logic            target_missed;
  logic            target_written;
  logic [3:0]      target_done;
  logic [3:0]      target_head;
  logic [3:0]      beat_write;
  logic            beat_late;
  logic            beat_store;
  logic            beat_advance;
  logic [ROWS-1:0] beat_follow;

  // Beats sent against credits from before an init message are discarded, up to and including
  // a beat in the cycle that the message is on the port, so that they never take a row.
  logic       init_last_q;
  logic [6:0] init_last_trib_q;
  logic       beat_stale;

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_last_q <= 1'b0;
    else
      init_last_q <= fab_credit_init;
  end

  always_ff @(posedge clk) begin
    init_last_trib_q <= fab_credit_trib;
  end

  // Rows of the beat's tributary
  // The 128 tributary compares are made on fab_trib a cycle ahead and registered with the beat,
  // to keep them off the SRAM write enable. Each row compares fab_trib with its tributary as it
  // will be after the configuration write of that cycle, so beat_same_q matches the rows as they
  // are when the beat is written. The configuration's own compare with fab_trib is not sent to
  // every row, since it limited the placed setup (run 59). beat_same_q also holds the beat's
  // valid, so no single valid flop fans out to every row.
  logic [ROWS-1:0]      beat_same_q;
  logic                 beat_taken;
  logic [ROWS-1:0][6:0] trib_next;

  assign beat_taken = rst_n & fab_valid & fab_ready;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      trib_next[r] = assign_row[r] ? cfg_trib_q : trib_q[r];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++)
      beat_same_q[r] <= beat_taken & (assign_row[r] | (assigned_q[r] & ~release_row[r])) &
                        (trib_next[r] == fab_trib);
  end

  always_comb begin
    beat_same = beat_same_q;
    for (int r = 0; r < ROWS; r++)
      lap_zero[r] = lap_q[r] == 2'd0;
    beat_stale = (|(init_q & beat_same)) | (fab_credit_init & (fab_credit_trib == beat_trib_q)) |
                 (init_last_q & (init_last_trib_q == beat_trib_q));
    target = fnext_now & beat_same;
    target_row = row_encode(target);
    target_any = |target;
    target_missed = |(target & missed_q);
    target_written = |(target & written_q);
    for (int b = 0; b < 4; b++) begin
      logic [ROWS-1:0] done_bank;
      for (int r = 0; r < ROWS; r++)
        done_bank[r] = done_q[r][b] | mark_onehot[b][r];
      target_done[b] = |(target & done_bank);
    end
    target_head = (|(target & first_q & lap_zero)) ? head_words(beat_trib_q[1:0]) : 4'd0;
  end

  // A beat into a row already written broke the credit rule, so it is dropped and the
  // pointer stays. A beat into a row that was missed is dropped, and its credit is returned.
  // The stale check gates the results rather than the target, to keep it off the row search
  // that already limits the write enable. beat_store and beat_advance are only used together
  // with a target row, so they leave target_any out.
  always_comb begin
    for (int b = 0; b < 4; b++)
      beat_write[b] = target_any & ~beat_stale & ~target_missed & ~target_written & ~target_done[b];
    beat_late = target_any & ~beat_stale & (target_missed | target_written | |(target_done & ~target_head));
    beat_store = ~beat_stale & ~target_missed & ~target_written;
    beat_advance = ~beat_stale & ~target_written;
    if (|(target & last_q))
      beat_follow = first_q & beat_same & {ROWS{beat_advance}};
    else
      beat_follow = {target[ROWS-2:0], target[ROWS-1]} & {ROWS{beat_advance}};
  end

  // Wraps of small regions
  // The first row of a region is the nearest first row at or below its last row. When it lies
  // within NEAR_ROWS rows, both pointers wrap here and the scanner is left to credits, which
  // it must send at up to 0.82 a cycle. Only larger regions, which wrap rarely, use the scanner.
  localparam int NEAR_ROWS = 4;

  logic [ROWS-1:0]                empty;
  logic [NEAR_ROWS-1:0][ROWS-1:0] near_wrap;
  logic [ROWS-1:0]                near_any;
  logic [ROWS-1:0]                near_fetch;
  logic [ROWS-1:0]                near_retire;
  logic [ROWS-1:0]                near_fetch_follow;
  logic [ROWS-1:0]                near_retire_follow;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic passed;
      passed = 1'b0;
      near_any[r] = 1'b0;
      for (int d = 0; d < NEAR_ROWS; d++) begin
        near_wrap[d][r] = last_q[r] & first_q[(r - d + ROWS) % ROWS] & ~passed;
        passed = passed | first_q[(r - d + ROWS) % ROWS];
        near_any[r] = near_any[r] | near_wrap[d][r];
      end
    end
    near_fetch = fnext_now & missed_q & last_q & near_any & assigned_q;
    near_retire = empty & last_q & near_any;
    near_fetch_follow = '0;
    near_retire_follow = '0;
    for (int r = 0; r < ROWS; r++)
      for (int d = 0; d < NEAR_ROWS; d++) begin
        near_fetch_follow[r] = near_fetch_follow[r] | (near_fetch[(r + d) % ROWS] & near_wrap[d][(r + d) % ROWS]);
        near_retire_follow[r] = near_retire_follow[r] | (near_retire[(r + d) % ROWS] & near_wrap[d][(r + d) % ROWS]);
      end
  end

  // Credit scanner: initial messages first, then pointer wraps, then the credits of emptied
  // rows, then the first credits of a new or restarted region. A 57-row region enabled at full
  // load otherwise held every other credit for 57 cycles, and one-row regions underran. A row
  // keeps the two kinds of credit in separate flags, so that it can owe both.
  logic [ROWS-1:0] wrap_wanted;
  logic            scan_init;
  logic            scan_wrap;
  logic            scan_returned;
  logic            pick_any;
  logic [6:0]      pick_row;
  logic            scan_valid_q;
  logic            scan_init_q;
  logic            scan_wrap_q;
  logic            scan_fresh_q;
  logic [6:0]      scan_row_q;
  logic [6:0]      scan_trib;

  logic            wrap_act;
  logic [ROWS-1:0] wrap_follow;
  logic [ROWS-1:0] restart_row;
  logic [ROWS-1:0] retire_follow;

  // The row picked in the previous cycle is cleared in this one, so it is masked meanwhile.
  // The class comes from the masked flags. Taken from the unmasked ones, it left an idle cycle
  // after every pointer wrap, about 33 in 1,000 cycles at full load, when the scanner was
  // already busy nine cycles in ten. The mask is the pickers' one-hot result, registered and
  // cleared with scan_valid_q, so that no decoder sits at the start of the scan.
  logic [ROWS-1:0]      scan_mask_q;
  logic [3:0][ROWS-1:0] class_request;
  logic [3:0]           class_use;
  logic [ROWS-1:0]      owing;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      owing[r] = |owed_q[r];
  end

  always_comb begin
    wrap_wanted = ((fnext_now & missed_q & last_q & ~near_any) | rwrap_q) & assigned_q;
    class_request[0] = init_q & ~scan_mask_q;
    class_request[1] = wrap_wanted & ~scan_mask_q;
    class_request[2] = owing & assigned_q & ~scan_mask_q;
    class_request[3] = fresh_q & assigned_q & ~scan_mask_q;
    scan_init = |init_q;
    scan_wrap = ~scan_init & |class_request[1];
    scan_returned = |class_request[2];
    class_use[0] = scan_init;
    class_use[1] = scan_wrap;
    class_use[2] = ~scan_init & ~scan_wrap & scan_returned;
    class_use[3] = ~scan_init & ~scan_wrap & ~scan_returned;
  end

  // Round robin from the row after the last pick. Lowest row first left a high row waiting up to
  // 76 cycles for its credit at full load, and the one-row region at row 127 underran.
  // Every class has its own pickers, and the class chooses among their results. Choosing the
  // request vector first put the class's 128-row OR in front of the pickers.
  // The rows after the last pick are held in scan_after_q, which always equals the rows above
  // scan_row_q. Decoded from scan_row_q, the seven row bits fanned out to all 128 rows at the
  // start of the scanner's loop.
  logic [ROWS-1:0]      scan_after_q;
  logic [3:0]           after_any;
  logic [3:0][6:0]      after_row;
  logic [3:0][ROWS-1:0] after_onehot;
  logic [3:0][ROWS-1:0] after_above;
  logic [3:0]           first_any;
  logic [3:0][6:0]      first_row;
  logic [3:0][ROWS-1:0] first_onehot;
  logic [3:0][ROWS-1:0] first_above;
  logic [ROWS-1:0]      pick_onehot;
  logic [ROWS-1:0]      pick_above;

  for (genvar c = 0; c < 4; c++) begin : g_class
    odtu_arb_pick #(
      .WIDTH (ROWS)
    ) u_pick_after (
      .request (class_request[c] & scan_after_q),
      .any     (after_any[c]),
      .index   (after_row[c]),
      .onehot  (after_onehot[c]),
      .above   (after_above[c])
    );

    odtu_arb_pick #(
      .WIDTH (ROWS)
    ) u_pick (
      .request (class_request[c]),
      .any     (first_any[c]),
      .index   (first_row[c]),
      .onehot  (first_onehot[c]),
      .above   (first_above[c])
    );
  end

  always_comb begin
    pick_any = 1'b0;
    pick_row = '0;
    pick_onehot = '0;
    pick_above = '0;
    for (int c = 0; c < 4; c++) begin
      pick_any = pick_any | (class_use[c] & first_any[c]);
      if (after_any[c]) begin
        pick_row = pick_row | (after_row[c] & {7{class_use[c]}});
        pick_onehot = pick_onehot | (after_onehot[c] & {ROWS{class_use[c]}});
        pick_above = pick_above | (after_above[c] & {ROWS{class_use[c]}});
      end else begin
        pick_row = pick_row | (first_row[c] & {7{class_use[c]}});
        pick_onehot = pick_onehot | (first_onehot[c] & {ROWS{class_use[c]}});
        pick_above = pick_above | (first_above[c] & {ROWS{class_use[c]}});
      end
    end
  end

  logic            scan_go;
  logic [ROWS-1:0] scan_clear;
  logic [ROWS-1:0] fresh_clear;
  logic [ROWS-1:0] init_clear;

  // A wrap is held back in a cycle with a configuration write, and the scanner stops meanwhile,
  // so that nothing is picked twice.
  assign scan_go = fab_ready & ~(scan_valid_q & scan_wrap_q & cfg_valid_q);
  assign scan_clear = scan_mask_q & {ROWS{~scan_wrap_q & ~scan_init_q & ~scan_fresh_q}};
  assign fresh_clear = scan_mask_q & {ROWS{scan_fresh_q}};
  assign init_clear = scan_mask_q & {ROWS{scan_init_q}};

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_ready) begin
      scan_valid_q <= 1'b0;
      scan_mask_q <= '0;
    end else if (scan_go) begin
      scan_valid_q <= pick_any;
      scan_mask_q <= pick_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_go) begin
      scan_init_q <= scan_init;
      scan_wrap_q <= scan_wrap;
      scan_fresh_q <= ~scan_init & ~scan_wrap & ~scan_returned;
      scan_row_q <= pick_row;
      // With no pick, pick_row is 0 and the rows above it are all but row 0
      scan_after_q <= pick_above | ({ROWS{~pick_any}} & ~ROWS'(1));
    end
  end

  logic            scan_missed;
  logic            scan_rwrap;

  always_comb begin
    scan_trib = trib_q[scan_row_q];
    scan_missed = |(scan_mask_q & fnext_now & missed_q);
    scan_rwrap = |(scan_mask_q & rwrap_q);
  end

  logic retire_wrap_act;

  assign wrap_act = scan_valid_q & scan_wrap_q & ~cfg_valid_q & scan_missed;
  assign retire_wrap_act = scan_valid_q & scan_wrap_q & ~cfg_valid_q & scan_rwrap;

  // Rows of the wrapping tributary
  // A wrap compares only while scan_valid_q is set, when scan_mask_q is the scanned row's
  // one-hot, so its tributary is read by AND-OR over that mask instead of through scan_row_q.
  logic [6:0]      wrap_trib;
  logic [ROWS-1:0] same_trib;

  always_comb begin
    wrap_trib = '0;
    for (int r = 0; r < ROWS; r++)
      wrap_trib = wrap_trib | (trib_q[r] & {7{scan_mask_q[r]}});
    for (int r = 0; r < ROWS; r++)
      same_trib[r] = assigned_q[r] & (trib_q[r] == wrap_trib);
    wrap_follow = first_q & same_trib & {ROWS{wrap_act}};
    retire_follow = first_q & same_trib & {ROWS{retire_wrap_act}};
  end

  // A wrap's move to the first row is registered and applied a cycle later, and fnext_now and
  // rnext_now read the pointers as if it had been made at once. Made at once, the scanned row's
  // tributary compare reached every row's pointer update, the worst placed pointer paths of run 77.
  // A row that is assigned, released or restarted in the wrap's cycle takes no move, as before.
  logic [ROWS-1:0] fetch_wrap_q;
  logic [ROWS-1:0] retire_wrap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wrap_q <= '0;
      retire_wrap_q <= '0;
    end else begin
      fetch_wrap_q <= wrap_follow & ~assign_row & ~release_row & ~restart_row;
      retire_wrap_q <= retire_follow & ~assign_row & ~release_row & ~restart_row;
    end
  end

  assign fnext_now = fnext_q | fetch_wrap_q;
  assign rnext_now = rnext_q | retire_wrap_q;

  // Rows of the configured tributary, set below
  logic [ROWS-1:0] config_same_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_credit <= 1'b0;
      fab_credit_init <= 1'b0;
    end else begin
      fab_credit <= scan_valid_q & ~scan_wrap_q & fab_ready;
      fab_credit_init <= scan_valid_q & scan_init_q & fab_ready;
    end
  end

  always_ff @(posedge clk) begin
    fab_credit_trib <= scan_trib;
  end

  // Row state update
  logic [ROWS-1:0] retire_step;
  logic [ROWS-1:0] retire_shift;
  logic [ROWS-1:0] step;
  logic [ROWS-1:0] step_follow;
  logic [ROWS-1:0] wrap_row;
  logic [ROWS-1:0] start_row;
  logic [ROWS-1:0] owe;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      empty[r] = assigned_q[r] & rnext_now[r] &
                 (&(done_q[r] | {mark_onehot[3][r], mark_onehot[2][r], mark_onehot[1][r], mark_onehot[0][r]})) &
                 ~target[r];
      // A tributary restarts once, at the first start of any line of its mask
      restart_row[r] = assigned_q[r] & (~enable_q | ((|(lines_q[r] & pending_q)) &
                                                   (|(lines_q[r] & line_mf_start)) & ~recent_q[r]));
      // A new region opens at the first start of its lines that follows the engine's restart
      start_row[r] = armed_q[r] & (|(lines_q[r] & line_mf_start));
      owe[r] = (empty[r] & written_q[r]) | (target[r] & target_missed & ~beat_stale);
    end
    retire_step = empty & ~last_q;
    retire_shift = {retire_step[ROWS-2:0], retire_step[ROWS-1]};
    step = fnext_now & missed_q & ~last_q;
    step_follow = {step[ROWS-2:0], step[ROWS-1]};
    wrap_row = scan_mask_q & {ROWS{wrap_act}};
    assign_row = region_q & {ROWS{cfg_valid_q & cfg_enable_q}};
    release_row = config_same_q & {ROWS{cfg_valid_q}} & ~assign_row;
  end

  // Rows of the configured tributary
  // They are compared on cfg_trib as it arrives, with the row updates of that cycle applied,
  // so config_same_q holds them in the cycle of cfg_valid_q. Shared with the wraps, the
  // comparators put the scanned row's tributary in front of every row's release.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (assign_row[r])
        config_same_q[r] <= cfg_trib_q == cfg_trib;
      else if (release_row[r])
        config_same_q[r] <= 1'b0;
      else
        config_same_q[r] <= assigned_q[r] & (trib_q[r] == cfg_trib);
    end
  end

  // Done marks
  // A read or consume marks its word one cycle after the check, so that the check's decision no
  // longer fans out to all 128 rows in its own cycle. Until then the lookups, the beat check and
  // the retire see the mark through mark_onehot. A mark on a row that is assigned or released in
  // the check cycle is dropped, since the row has started over. No mark can fall on a row that
  // restarts in the check cycle, because the lookup finds such a row frozen or the store
  // disabled. A row that retires then has all four words marked, so only a consume for a later
  // lap can fall on it, and that one is applied one lap nearer.
  // Leaving the restart out keeps the lines' multiframe starts off the marks.
  logic [ROWS-1:0] clearing;
  logic [3:0]      slice_cleared;

  always_comb begin
    clearing = assign_row | release_row;
    for (int i = 0; i < 4; i++)
      slice_cleared[i] = |(clearing & req_onehot_q[i]);
  end

  // A consume is marked at exactly one distance, since the lookup's lap compares exclude each
  // other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_near_q <= '0;
      mark_next_q <= '0;
      mark_after_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        mark_near_q[b] <= access_mark[b];
        mark_next_q[b] <= access_early[b][0];
        mark_after_q[b] <= access_early[b][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      mark_row_q[b] <= access_row[b];
      mark_cleared_q[b] <= slice_cleared[bank_slice[b]];
      mark_high_q[b] <= 16'd1 << access_row[b][6:3];
      mark_low_q[b] <= 8'd1 << access_row[b][2:0];
    end
    retired_q <= empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      early_q <= '0;
      lap_q <= '0;
      written_q <= '0;
      fnext_q <= '0;
      rnext_q <= '0;
      rwrap_q <= '0;
      missed_q <= '0;
      owed_q <= '0;
      fresh_q <= '0;
      init_q <= '0;
      recent_q <= '0;
      assigned_q <= '0;
      held_q <= '0;
      armed_q <= '0;
      opened_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (assign_row[r]) begin
          assigned_q[r] <= 1'b1;
          done_q[r] <= region_first[r] ? head_words(cfg_trib_q[1:0]) : 4'd0;
          early_q[r] <= '0;
          lap_q[r] <= '0;
          written_q[r] <= 1'b0;
          fnext_q[r] <= region_first[r];
          rnext_q[r] <= region_first[r];
          rwrap_q[r] <= 1'b0;
          missed_q[r] <= 1'b0;
          owed_q[r] <= '0;
          fresh_q[r] <= 1'b1;
          init_q[r] <= region_first[r];
          recent_q[r] <= 1'b0;
          held_q[r] <= 1'b1;
          armed_q[r] <= 1'b0;
          opened_q[r] <= 1'b0;
        end else if (release_row[r]) begin
          assigned_q[r] <= 1'b0;
          done_q[r] <= '0;
          early_q[r] <= '0;
          written_q[r] <= 1'b0;
          fnext_q[r] <= 1'b0;
          rnext_q[r] <= 1'b0;
          rwrap_q[r] <= 1'b0;
          missed_q[r] <= 1'b0;
          owed_q[r] <= '0;
          fresh_q[r] <= 1'b0;
          init_q[r] <= 1'b0;
          recent_q[r] <= 1'b0;
          held_q[r] <= 1'b0;
          armed_q[r] <= 1'b0;
          opened_q[r] <= 1'b0;
        end else if (restart_row[r]) begin
          done_q[r] <= first_q[r] ? head_words(trib_q[r][1:0]) : 4'd0;
          early_q[r] <= '0;
          lap_q[r] <= '0;
          written_q[r] <= 1'b0;
          fnext_q[r] <= first_q[r];
          rnext_q[r] <= first_q[r];
          rwrap_q[r] <= 1'b0;
          missed_q[r] <= 1'b0;
          owed_q[r] <= '0;
          fresh_q[r] <= 1'b1;
          init_q[r] <= first_q[r];
          recent_q[r] <= enable_q;
          // While TX_EN is clear every row is held, so that once it is set the region opens only
          // at the restart that the engine sends in its next window.
          held_q[r] <= ~enable_q | (held_q[r] & ~armed_q[r]);
          armed_q[r] <= armed_q[r] & ~enable_q;
          opened_q[r] <= 1'b0;
        end else begin
          // A retiring row takes the early consumes of its new lap, and those of the lap after
          // move up one
          if (empty[r]) begin
            for (int b = 0; b < 4; b++) begin
              done_q[r][b] <= early_q[r][0][b] | early_onehot[0][b][r];
              early_q[r][0][b] <= early_q[r][1][b] | early_onehot[1][b][r];
            end
            early_q[r][1] <= '0;
            lap_q[r] <= lap_q[r] + 2'd1;
            written_q[r] <= 1'b0;
          end else begin
            for (int b = 0; b < 4; b++) begin
              if (mark_onehot[b][r])
                done_q[r][b] <= 1'b1;
              if (early_onehot[0][b][r])
                early_q[r][0][b] <= 1'b1;
              if (early_onehot[1][b][r])
                early_q[r][1][b] <= 1'b1;
            end
            if (target[r] && beat_store)
              written_q[r] <= 1'b1;
          end

          if (beat_follow[r] || step_follow[r] || near_fetch_follow[r])
            fnext_q[r] <= 1'b1;
          else if ((target[r] && beat_advance) || step[r] || wrap_row[r] || near_fetch[r])
            fnext_q[r] <= 1'b0;
          else
            fnext_q[r] <= fnext_now[r];

          if (retire_shift[r] || near_retire_follow[r])
            rnext_q[r] <= 1'b1;
          else if (empty[r] || (retire_wrap_act && scan_mask_q[r]))
            rnext_q[r] <= 1'b0;
          else
            rnext_q[r] <= rnext_now[r];

          if (empty[r] && last_q[r] && !near_any[r])
            rwrap_q[r] <= 1'b1;
          else if (retire_wrap_act && scan_mask_q[r])
            rwrap_q[r] <= 1'b0;

          if (empty[r] && !written_q[r])
            missed_q[r] <= 1'b1;
          else if ((target[r] && beat_advance) || step[r] || wrap_row[r] || near_fetch[r])
            missed_q[r] <= 1'b0;

          // A row can empty again before the scanner has sent its last credit, so it counts
          // what it owes. Round robin reaches it before the fabric can refill it three times.
          if (owe[r] && !scan_clear[r] && owed_q[r] != 2'd3)
            owed_q[r] <= owed_q[r] + 2'd1;
          else if (!owe[r] && scan_clear[r] && owed_q[r] != 2'd0)
            owed_q[r] <= owed_q[r] - 2'd1;

          if (fresh_clear[r])
            fresh_q[r] <= 1'b0;

          if (init_clear[r])
            init_q[r] <= 1'b0;

          if (start_row[r]) begin
            held_q[r] <= 1'b0;
            armed_q[r] <= 1'b0;
            opened_q[r] <= 1'b1;
            recent_q[r] <= enable_q;
          end else begin
            recent_q[r] <= recent_q[r] & ~(&(started_q | ~lines_q[r]));
            if (region_start && sweep_same_q[r] && held_q[r])
              armed_q[r] <= 1'b1;
          end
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
      .wr_en   (beat_write[b]),
      .wr_addr (target_row),
      .wr_data (beat_data_q[128*b +: 128]),
      .rd_en   (bank_valid[b]),
      .rd_addr (access_row[b]),
      .rd_data (read_data[b])
    );
  end

  // Answers to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= '0;
      rhit <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        rvalid[i] <= |(answer_valid_q & {answer_slice_q[3] == 2'(i), answer_slice_q[2] == 2'(i),
                                         answer_slice_q[1] == 2'(i), answer_slice_q[0] == 2'(i)});
        rhit[i] <= |(answer_hit_q & {answer_slice_q[3] == 2'(i), answer_slice_q[2] == 2'(i),
                                     answer_slice_q[1] == 2'(i), answer_slice_q[0] == 2'(i)});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [127:0] word;
      word = '0;
      for (int b = 0; b < 4; b++)
        word = word | (read_data[b] & {128{answer_hit_q[b] & (answer_slice_q[b] == 2'(i))}});
      rdata[i] <= word;
    end
  end

  // Underrun events, one per bank
  // Every bank can take a consume in the same cycle, so each bank passes its own event on to
  // the context, which counts all four in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_underrun_valid <= '0;
    else
      ev_underrun_valid <= access_underrun;
  end

  always_ff @(posedge clk) begin
    ev_underrun_trib <= access_trib;
  end

  // Late beats
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_late_valid <= 1'b0;
    else
      ev_late_valid <= beat_late;
  end

  always_ff @(posedge clk) begin
    ev_late_trib <= beat_trib_q;
  end

  // Fill of the tributary asked for by the Cm engine
  // The count of 128 rows does not fit one cycle, so it is pipelined and the answer is valid
  // three cycles after fill_trib. sweep_same_q also marks the rows that an engine restart opens.
  logic [ROWS/8-1:0][5:0] words_group_q;
  logic [9:0]             words_sum;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++)
      sweep_same_q[r] <= assigned_q[r] & (trib_q[r] == fill_trib);
  end

  // Words a written row still holds
  function automatic logic [2:0] unread(input logic [3:0] done);
    return 3'd4 - 3'($countones(done));
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < ROWS/8; g++) begin
      logic [5:0] words;
      words = '0;
      for (int r = 8 * g; r < 8 * g + 8; r++) begin
        words = words + ((sweep_same_q[r] & written_q[r]) ? 6'(unread(done_q[r])) : 6'd0);
      end
      words_group_q[g] <= words;
    end
  end

  // Adder tree over the sixteen group counts
  always_comb begin
    words_sum = '0;
    for (int g = 0; g < ROWS/8; g++) begin
      words_sum = words_sum + 10'(words_group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    fill_words <= words_sum;
  end

  // Arrivals
  // Each tributary counts the beats the fabric delivered into its region, saturating, and the
  // engine takes and clears the count of fill_trib once a sweep. A beat that comes too late for
  // its words is counted as well, because the count stands for the client's rate while the line
  // runs ahead of the fabric. A beat in the cycle of the take starts the next count. Every
  // counter has its own incrementer, since a shared one selected by the beat's tributary took
  // over a cycle at the top's placement.
  localparam logic [14:0] ARRIVALS_MAX = '1;

  logic [14:0]      arrivals_q [TRIBS];
  logic             arrive_q;
  logic [TRIBS-1:0] arrive_select_q;
  logic [TRIBS-1:0] arrive;
  logic [14:0]      arrive_next [TRIBS];
  logic [14:0]      taken;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_q <= 1'b0;
    else
      arrive_q <= target_any & beat_advance;
  end

  // The beat's tributary is decoded as it is registered, so that no compare sits in front of
  // the counters.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBS; t++)
      arrive_select_q[t] <= beat_trib_q == 7'(t);
  end

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      arrive[t] = arrive_q & arrive_select_q[t];
      arrive_next[t] = (arrivals_q[t] == ARRIVALS_MAX) ? ARRIVALS_MAX : arrivals_q[t] + 15'd1;
    end
    taken = '0;
    for (int t = 0; t < TRIBS; t++)
      taken = taken | (arrivals_q[t] & {15{fill_select[t]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TRIBS; t++)
        arrivals_q[t] <= '0;
      fill_arrivals <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        if (fill_take && fill_select[t])
          arrivals_q[t] <= 15'(arrive[t]);
        else if (arrive[t])
          arrivals_q[t] <= arrive_next[t];
      end
      if (fill_take)
        fill_arrivals <= taken;
    end
  end

endmodule
