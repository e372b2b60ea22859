// Known cases of the top tx contexts and store, run by name with +test=NAME (included in odtu_tb)

  task automatic cases_txctx(input string name, output bit found);
    found = 1;
    case (name)
      "credit_drain":   case_credit_drain();
      "enable_running": case_enable_running();
      "region_move":    case_region_move();
      "cm_full_fabric": case_cm_full_fabric();
      "cm_client":      case_cm_client();
      "late_return":    case_late_return();
      "tx_enable_late": case_tx_enable_late();
      "tx_enable_running": case_tx_enable_running(0);
      "tx_enable_idle": case_tx_enable_running(1);
      "cm_client_rate": case_cm_client_rate();
      default: found = 0;
    endcase
  endtask

  // tx multiframes at a framer
  // The OMFI of a frame is known once the checker has read its row 4, so the frame before the
  // current one gives the number of the next frame with OMFI 0.
  longint unsigned txctx_mf_cycle;

  function automatic int txctx_omfi_frame(input int line, input int omfi);
    int frame;
    int target;
    frame = tx_frame[line] - 1;
    if (frame < 0 || tx_omfi_frame[frame % 64][line] != frame)
      return -1;
    target = frame - tx_omfi[frame % 64][line] + omfi;
    while (target <= tx_frame[line])
      target += MF_FRAMES;
    return target;
  endfunction

  // Returns as the framer of a line asks for word 0 of the next frame with the given OMFI
  task automatic txctx_wait_omfi(input int line, input int omfi);
    int target;
    target = txctx_omfi_frame(line, omfi);
    if (target < 0) begin
      fail($sformatf("line %0d: no OMFI known in frame %0d", line, tx_frame[line] - 1));
      return;
    end
    while (tx_frame[line] < target - 1)
      wait_cycles(500);
    while (tx_frame[line] < target)
      @(posedge clk);
    txctx_mf_cycle = cycle;
  endtask

  // First block of one tributary, at or after a given block number, on any line
  bit txctx_snoop_on = 0;
  bit txctx_snoop_seen;
  int txctx_snoop_trib;
  int unsigned txctx_snoop_from;
  int unsigned txctx_snoop_seq;
  int txctx_snoop_line;
  longint unsigned txctx_snoop_cycle;

  task automatic txctx_snoop_start(input int trib, input int unsigned from);
    txctx_snoop_trib = trib;
    txctx_snoop_from = from;
    txctx_snoop_seen = 0;
    txctx_snoop_on = 1;
  endtask

  always @(negedge clk)
    if (txctx_snoop_on && !txctx_snoop_seen)
      for (int n = 0; n < LINES; n++) begin
        int trib;
        int unsigned seq;
        if (!txctx_snoop_seen && tx_valid[n] && parse_block(tx_data[n], trib, seq) && trib == txctx_snoop_trib
            && int'(seq - txctx_snoop_from) >= 0) begin
          txctx_snoop_seen = 1;
          txctx_snoop_seq = seq;
          txctx_snoop_line = n;
          txctx_snoop_cycle = cycle;
        end
      end

  // Multiframes that the Cm has to follow the clients, and the words a client may hold a slot
  localparam int TXCTX_SETTLE = 4;
  localparam int TXCTX_CLIENT_WORDS = 64;

  // Lowest Cm that the JC bytes announced for each tributary over some multiframes, and the
  // clients found above their bound meanwhile
  int txctx_cm_lowest [TRIBS];
  bit txctx_client_over [TRIBS];
  int txctx_cm_lowest_mf [TRIBS];

  task automatic txctx_cm_watch(input int multiframes);
    int seen [TRIBS];
    longint unsigned end_cycle;
    for (int t = 0; t < TRIBS; t++) begin
      seen[t] = tx_jc_count[t];
      txctx_cm_lowest[t] = MF_ROUNDS + 1;
      txctx_cm_lowest_mf[t] = -1;
    end
    end_cycle = cycle + longint'(multiframes) * MF_CYCLES;
    while (cycle < end_cycle) begin
      wait_cycles(250);
      if (tx_client_on)
        for (int t = 0; t < TRIBS; t++)
          if (trib_used[t] && tx_client_rate[t] > 0 && !txctx_client_over[t]
              && tx_client_peak[t] > TXCTX_CLIENT_WORDS * trib_ts[t]) begin
            txctx_client_over[t] = 1;
            fail($sformatf("trib %0d (%0d slots, client at %0d per mille): the client holds %0d words, Cm %0d",
                           t, trib_ts[t], tx_client_rate[t], tx_client_peak[t], tx_cm_last[t]));
          end
      for (int t = 0; t < TRIBS; t++)
        if (tx_jc_count[t] != seen[t]) begin
          seen[t] = tx_jc_count[t];
          if (tx_cm_last[t] < txctx_cm_lowest[t]) begin
            txctx_cm_lowest[t] = tx_cm_last[t];
            txctx_cm_lowest_mf[t] = rx_frame[0] / MF_FRAMES;
          end
        end
    end
  endtask

  // Every tributary of the plan on hold, with underruns accepted meanwhile
  task automatic txctx_hold(input bit hold);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        if (hold) begin
          tx_zero_ok[t] = 1;
          tx_resync_ok[t] = 1;
          progress_skip[t] = 1;
        end
        tx_source_hold[t] = hold;
      end
  endtask

  // Credits through stops
  // A row that empties, is written again against another row's credit and empties again before
  // its own credit has gone out owes two credits. The workload's tributaries run in their
  // smallest regions at a fixed Cm, tributary 27 is starved, and the whole fabric then stops for
  // 1,500 cycles, four times. While the lines recover, the fabric holds back every 2,500 cycles
  // until every region has drained, and must then hold exactly one credit per row of every
  // tributary. The starving starts 3,100 cycles after the check (plus +phase_delay), a phase at
  // which a row of a larger region (tributary 5 or 71) empties twice before its credit goes out.
  // At many other phases no row does.
  task automatic case_credit_drain();
    int starved;
    int recovered;
    workload_plan();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        trib_rows_rx[t] = 0;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        trib_cm_min[t] = rx_cm[t][0];
        trib_cm_max[t] = rx_cm[t][0];
      end
    plan_schedule();
    lines_start_aligned();
    tx_traffic_later = 1;
    bring_up(1024);
    wait_tx_traffic();
    wait_cycles(3000);
    strict_on();
    run_checked(4000, "before the stops");

    starved = 27;
    tx_zero_ok[starved] = 1;
    tx_resync_ok[starved] = 1;
    progress_skip[starved] = 1;
    tx_source_hold[starved] = 1;
    wait_cycles(3100 + phase_delay);
    for (int i = 0; i < 4; i++) begin
      txctx_hold(1);
      wait_cycles(1500);
      txctx_hold(0);
      recovered = 0;
      while (recovered < 15000) begin
        wait_cycles(2500 + 31 * i);
        recovered += 2500 + 31 * i;
        txctx_hold(1);
        expect_full_credit($sformatf("drain %0d cycles after stop %0d", recovered, i));
        txctx_hold(0);
      end
    end
  endtask

  // A tributary enabled while its lines run
  // Tributaries 1 and 2 run, and the one-slot tributary 26 is enabled in tx 2,000 cycles into a
  // tx multiframe m. Its first write comes in the window of m, it restarts at m+1 at position
  // 26 mod 4 = 2, and carries payload from m+2. Fabric blocks 0 and 1 fill the words of its
  // first row before that position, so block 2 is the first on the line.
  task automatic case_enable_running();
    int late;
    int slot;
    longint unsigned payload_cycle;
    late = 26;
    slot = 9;
    plan_reset();
    plan_slot(1, 0, 2);
    plan_slot(2, 1, 5);
    plan_slot(late, 2, slot);
    late_trib = late;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 940);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    tx_traffic_later = 1;
    bring_up(1024);
    wait_tx_traffic();
    strict_on();
    run_checked(2000, "before the enable");

    // tx calendar entry while the tributary is disabled
    reg_write(slice_addr(2, S_TX_CAL + 8 * slot), {1'b0, 7'(slot_rank[2][slot]), 1'b0, 7'(trib_ts[late]), 1'b0,
                                                    7'(late), 6'b0, slot_last[2][slot], 1'b1});
    reg_write(slice_addr(2, S_TX_CAL + 8 * slot + 4), {16'h0, 8'(trib_rows_tx[late]), 1'b0,
                                                        7'(trib_base_tx[late])});
    txctx_wait_omfi(2, 0);
    txctx_wait_omfi(2, 0);
    wait_cycles(2000);
    txctx_snoop_start(late, 0);
    trib_write(late, 0, 1, 1);
    txctx_wait_omfi(2, 0);
    txctx_wait_omfi(2, 0);
    payload_cycle = txctx_mf_cycle + TX_LATENCY;
    txctx_wait_omfi(2, 0);
    run_checked(3000, "after the enable");

    if (!txctx_snoop_seen || !tx_origin_valid[late])
      fail($sformatf("trib %0d enabled while its lines run: no payload by cycle %0d", late, cycle));
    else begin
      if (txctx_snoop_cycle < payload_cycle)
        fail($sformatf("trib %0d enabled while its lines run: block %0d on line %0d at cycle %0d, before its payload multiframe at %0d",
                       late, txctx_snoop_seq, txctx_snoop_line, txctx_snoop_cycle, payload_cycle));
      if (txctx_snoop_seq != late % 4 || tx_origin[late] != late % 4)
        fail($sformatf("trib %0d enabled while its lines run: block %0d first on the line, stream position %0d carries block %0d, expected %0d",
                       late, txctx_snoop_seq, late % 4, tx_origin[late], late % 4));
    end
    $display("enable_running: trib %0d first block %0d at cycle %0d, payload multiframe from %0d", late, txctx_snoop_seq,
             txctx_snoop_cycle, payload_cycle);
  endtask

  // A tributary re-enabled with a new region
  // The three-slot tributary 22 on slots 2.5, 3.5 and 2.12 runs in both directions. Its tx
  // source stops, TX ENABLE is cleared, its tx calendar entries are written again with a new
  // base and one row more, and 30,000 cycles after the disable it is enabled again 2,000
  // cycles into a tx multiframe m. It restarts at m+1 at position 22 mod 4 = 2. Nothing of the
  // new region may reach a line before that start, and from it fabric block S + 2 comes first,
  // at position 2, where S is the first block that the fabric sends after the enable.
  task automatic case_region_move();
    int moved;
    int used_rows;
    int new_base;
    int unsigned first_block;
    int resyncs;
    longint unsigned disabled_cycle;
    longint unsigned restart_cycle;
    moved = 22;
    plan_reset();
    plan_slot(moved, 1, 4);
    plan_slot(moved, 2, 4);
    plan_slot(moved, 1, 11);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 14; b < 18; b++)
        plan_slot(50 + 4 * n + b - 14, n, b);
    end
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 930 + t % 5);
    plan_schedule();
    used_rows = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        used_rows += trib_rows_tx[t];
    rx_first_frame = 16;
    lines_start_aligned();
    tx_traffic_later = 1;
    bring_up(1024);
    wait_tx_traffic();
    strict_on();
    run_checked(3000, "before the move");

    // Source stopped, then TX ENABLE cleared
    tx_source_hold[moved] = 1;
    wait_cycles(4);
    tx_unsent_from[moved] = tx_source_seq[moved];
    tx_unsent_ok[moved] = 1;
    wait_cycles(400);
    config_write(1, moved, trib_ts[moved], trib_base_tx[moved], trib_rows_tx[moved], 0);
    disabled_cycle = cycle;
    tx_trib_on[moved] = 0;
    tx_unsent_ok[moved] = 0;

    // New tx calendar entries, slots left enabled
    wait_cycles(3000);
    new_base = (STORE_ROWS - used_rows) / 2;
    trib_base_tx[moved] = new_base;
    trib_rows_tx[moved]++;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        if (slot_trib[n][b] == moved) begin
          reg_write(slice_addr(n, S_TX_CAL + 8 * b), {1'b0, 7'(slot_rank[n][b]), 1'b0, 7'(trib_ts[moved]), 1'b0,
                                                      7'(moved), 6'b0, slot_last[n][b], 1'b1});
          reg_write(slice_addr(n, S_TX_CAL + 8 * b + 4), {16'h0, 8'(trib_rows_tx[moved]), 1'b0, 7'(new_base)});
        end
      end
    end
    run_checked(MF_CYCLES, "while disabled");
    while (cycle < disabled_cycle + 30000)
      txctx_wait_omfi(1, 0);

    // Enabled again 2,000 cycles into multiframe m
    wait_cycles(2000);
    first_block = tx_source_seq[moved];
    resyncs = tx_resync_count[moved];
    txctx_snoop_start(moved, first_block);
    tx_zero_ok[moved] = 1;
    tx_resync_ok[moved] = 1;
    progress_skip[moved] = 1;
    config_write(1, moved, trib_ts[moved], new_base, trib_rows_tx[moved], 1);
    tx_trib_on[moved] = 1;
    tx_source_hold[moved] = 0;
    txctx_wait_omfi(1, 0);
    restart_cycle = txctx_mf_cycle + TX_LATENCY;
    if (txctx_snoop_seen)
      fail($sformatf("trib %0d moved: block %0d of the new region on line %0d at cycle %0d, before the restart at %0d",
                     moved, txctx_snoop_seq, txctx_snoop_line, txctx_snoop_cycle, restart_cycle));
    txctx_wait_omfi(1, 0);
    for (int t = 0; t < TRIBS; t++)
      progress_skip[t] = 0;
    strict_on();
    run_checked(MF_CYCLES / 2, "after the move");

    if (!txctx_snoop_seen)
      fail($sformatf("trib %0d moved: no block of the new region by cycle %0d", moved, cycle));
    else if (txctx_snoop_seq != first_block + moved % 4)
      fail($sformatf("trib %0d moved: block %0d first on the line after the restart, expected %0d", moved,
                     txctx_snoop_seq, first_block + moved % 4));
    if (!tx_origin_valid[moved] || tx_origin[moved] != first_block + moved % 4)
      fail($sformatf("trib %0d moved: stream position %0d of the restart multiframe carries block %0d, expected %0d",
                     moved, moved % 4, tx_origin[moved], first_block + moved % 4));
    if (tx_resync_count[moved] != resyncs)
      fail($sformatf("trib %0d moved: %0d realignments after the restart", moved, tx_resync_count[moved] - resyncs));
    $display("region_move: trib %0d first block %0d at cycle %0d, restart at %0d", moved, txctx_snoop_seq, txctx_snoop_cycle,
             restart_cycle);
  endtask

  // Cm with a fabric that is never short
  // With CM_MIN 0 and CM_MAX 952 and the fabric sending whenever it holds a credit, every region
  // stays full, so no tributary may announce a Cm far below 952. One-slot tributaries have one
  // row and the 20-slot tributary 5 sixteen.
  localparam int TXCTX_CM_LOWEST = 900;

  task automatic case_cm_full_fabric();
    workload_plan();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        trib_rows_rx[t] = 0;
    plan_complete(0);
    plan_schedule();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        trib_cm_min[t] = 0;
        trib_cm_max[t] = MF_ROUNDS;
      end
    lines_start_aligned();
    bring_up(1024);
    tx_cm_range_on = 1;
    wait_rx_mf(2);
    strict_on();
    progress_mark();
    txctx_cm_watch(3);
    progress_check("cm_full_fabric");
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        if (txctx_cm_lowest_mf[t] < 0)
          fail($sformatf("trib %0d: no JC decoded in three multiframes", t));
        else if (txctx_cm_lowest[t] < TXCTX_CM_LOWEST)
          fail($sformatf("trib %0d (%0d slots, %0d rows): Cm %0d announced near multiframe %0d with the fabric never short",
                         t, trib_ts[t], trib_rows_tx[t], txctx_cm_lowest[t], txctx_cm_lowest_mf[t]));
      end
  endtask

  // Cm following clients below the full rate
  // Each tributary's client brings a constant 85 to 95% of what Cm 952 carries, within CM_MIN 700
  // and CM_MAX 952. The clients start with the first payload, when every region is full. From
  // then on no client may hold more than 64 words a slot, and once the Cm has had four
  // multiframes to follow the arrivals, no word may go out as zeros.
  task automatic case_cm_client();
    workload_plan();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        trib_cm_min[t] = 700;
        trib_cm_max[t] = MF_ROUNDS;
        tx_client_rate[t] = 850 + (t * 37) % 101;
      end
    lines_start_aligned();
    bring_up(1024);
    tx_cm_range_on = 1;
    for (int t = 0; t < TRIBS; t++) begin
      tx_client_words[t] = 0;
      tx_client_acc[t] = 0;
      tx_client_peak[t] = 0;
    end
    tx_client_on = 1;
    $display("cm_client: clients start at cycle %0d", cycle);
    for (int t = 0; t < TRIBS; t++)
      txctx_client_over[t] = 0;
    txctx_cm_watch(TXCTX_SETTLE);
    strict_on();
    progress_mark();
    txctx_cm_watch(3);
    progress_check("cm_client");
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && trib_ts[t] > 1)
        $display("cm_client: trib %0d (%0d slots) client %0d per mille, Cm down to %0d, client up to %0d words",
                 t, trib_ts[t], tx_client_rate[t], txctx_cm_lowest[t], tx_client_peak[t]);
  endtask

  // Zeros of a returning line before its restart
  // Framer 3 stops, and comes back at the frame with OMFI 16, so that its timing is valid again
  // from the frame with OMFI 17, three frames before a tx multiframe start and after that
  // multiframe's tx window opened. Its tributaries then restart one multiframe later. The
  // zeros that line 3 carries from the return up to the restart frame (the first frame asked
  // for after a credit init of a line 3 tributary) are not underruns, so the bench takes them
  // out of its counts as it sees them.
  localparam int TXCTX_LINE = 3;

  bit txctx_return_on = 0;
  bit txctx_return_init;
  int txctx_return_seen;
  int txctx_return_frame;
  int txctx_return_line_zeros;
  int txctx_return_zeros [TRIBS];

  always @(posedge clk)
    if (txctx_return_on) begin
      if (fab_tx_credit && fab_tx_credit_init && core_seen[3] && fab_tx_credit_trib < 7'(TRIBS)
          && trib_lines[fab_tx_credit_trib][TXCTX_LINE]) begin
        if (!txctx_return_init)
          $display("late_return: credit init of trib %0d at cycle %0d in framer frame %0d", fab_tx_credit_trib, cycle,
                   tx_frame[TXCTX_LINE]);
        txctx_return_init = 1;
      end
      if (txctx_return_init && tx_sof[TXCTX_LINE] && txctx_return_frame < 0)
        txctx_return_frame = tx_frame[TXCTX_LINE];
    end

  always @(negedge clk)
    if (txctx_return_on) begin
      if (tx_zero_line[TXCTX_LINE] != txctx_return_seen
          && (txctx_return_frame < 0 || g_line[TXCTX_LINE].u_tx.asked_frame < txctx_return_frame)) begin
        txctx_return_zeros[g_line[TXCTX_LINE].u_tx.trib]++;
        txctx_return_line_zeros++;
        tx_zero_count[g_line[TXCTX_LINE].u_tx.trib]--;
        tx_zero_line[TXCTX_LINE]--;
      end
      txctx_return_seen = tx_zero_line[TXCTX_LINE];
      if (txctx_return_frame >= 0 && g_line[TXCTX_LINE].u_tx.asked_frame >= txctx_return_frame)
        txctx_return_on = 0;
    end

  task automatic txctx_underruns_match(input int trib);
    logic [31:0] value;
    reg_read(tx_trib_addr(trib, T_UNDERRUNS), value);
    if (int'(value[15:0]) != tx_zero_count[trib])
      fail($sformatf("TX_TRIB_UNDERRUNS[%0d] = %0d for %0d zero words, leaving out %0d before the restart", trib,
                     value[15:0], tx_zero_count[trib], txctx_return_zeros[trib]));
  endtask

  task automatic case_late_return();
    int traced;
    int back_frame;
    logic [31:0] value;
    traced = 72;
    plan_reset();
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 2; b < 6; b++)
        plan_slot(4 * n + b, n, b);
    end
    plan_slot(traced, TXCTX_LINE, 17);
    plan_slot(30, 1, 12);
    plan_slot(30, 2, 12);
    plan_complete(2);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 940 + t % 7);
    plan_schedule();
    lines_start_aligned();
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    run_checked(4000, "before framer 3 stops");
    counters_clean("before framer 3 stops");

    // Framer 3 away from the frame with OMFI 9 to the one with OMFI 15
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && trib_lines[t][TXCTX_LINE]) begin
        tx_zero_ok[t] = 1;
        tx_resync_ok[t] = 1;
        progress_skip[t] = 1;
      end
    status_check_on = 0;
    txctx_wait_omfi(0, 8);
    wait_cycles(500);
    tx_stop[TXCTX_LINE] = 1;
    $display("late_return: framer 3 stops after frame %0d, cycle %0d", tx_frame[0], cycle);
    txctx_wait_omfi(0, 15);
    wait_cycles(500);
    txctx_return_init = 0;
    txctx_return_seen = tx_zero_line[TXCTX_LINE];
    txctx_return_frame = -1;
    txctx_return_line_zeros = 0;
    for (int t = 0; t < TRIBS; t++)
      txctx_return_zeros[t] = 0;
    back_frame = tx_frame[0] + 1;
    txctx_return_on = 1;
    tx_stop[TXCTX_LINE] = 0;
    $display("late_return: framer 3 asks again from frame %0d, cycle %0d", back_frame, cycle);

    // The restart frame, a multiframe after the next start
    while (txctx_return_on && cycle < txctx_mf_cycle + 3 * MF_CYCLES)
      wait_cycles(1000);
    if (txctx_return_frame < 0) begin
      fail($sformatf("framer 3 back in frame %0d: no credit init by cycle %0d", back_frame, cycle));
      return;
    end
    wait_cycles(1200);
    if (tx_omfi_frame[txctx_return_frame % 64][TXCTX_LINE] != txctx_return_frame || tx_omfi[txctx_return_frame % 64][TXCTX_LINE] != 0)
      fail($sformatf("framer 3 back: frame %0d after the credit init has OMFI %0d", txctx_return_frame,
                     tx_omfi[txctx_return_frame % 64][TXCTX_LINE]));
    if (txctx_return_frame - back_frame <= MF_FRAMES)
      fail($sformatf("framer 3 back in frame %0d restarted in frame %0d, not a multiframe late", back_frame,
                     txctx_return_frame));
    if (txctx_return_line_zeros == 0)
      fail("framer 3 back: line 3 carried no zeros before the restart");
    wait_cycles(1800);
    status_check_on = 1;
    for (int t = 0; t < TRIBS; t++)
      progress_skip[t] = 0;
    strict_on();
    run_checked(MF_CYCLES / 2, "after the restart");

    // Counters without the zeros before the restart
    reg_read(slice_addr(TXCTX_LINE, S_TX_UNDERRUN), value);
    if (int'(value[15:0]) != tx_zero_line[TXCTX_LINE])
      fail($sformatf("slice 3 TX_UNDERRUN_COUNT = %0d for %0d zero words, leaving out %0d before the restart",
                     value[15:0], tx_zero_line[TXCTX_LINE], txctx_return_line_zeros));
    txctx_underruns_match(traced);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && trib_lines[t] == 4'(1 << TXCTX_LINE) && t != traced)
        txctx_underruns_match(t);
    $display("late_return: line 3 back in frame %0d, restarted in frame %0d, %0d zero words before it (%0d of trib %0d)",
             back_frame, txctx_return_frame, txctx_return_line_zeros, txctx_return_zeros[traced], traced);
  endtask

  // TX_EN set while tributaries are enabled
  // Six tributaries of every t mod 4, from one slot to five and two of them across slices,
  // are configured and enabled in both directions with CONTROL = RX_EN, and rx runs strictly.
  // About 60,000 cycles after lock (+enable_delay), TX_EN is set 2,000 cycles (plus
  // +phase_delay) into a tx multiframe m. Every tributary restarts as an enable does: its
  // position t mod 4 is written in the window of m, and no block of it reaches a line before
  // m+1. There the block that the fabric sent first after the init message, plus t mod 4, is
  // at stream position t mod 4. Words of m+1 may still be zeros, and from m+2 no zero or
  // realignment is accepted (from TX_EN on, no realignment at all). Each tributary gets one
  // init message after its configuration, and holds its rows in credits once its source is held.
  // +tx_early=1 sets TX_EN with the configuration instead. The tributaries then restart when
  // the tx timing of their lines becomes valid, which sends a second init message, so this
  // variant only asks for no init message from m on and leaves out the checks tied to m+1.
  bit txctx_first_on = 0;
  bit txctx_first_seen [TRIBS];
  int unsigned txctx_first_seq [TRIBS];
  int txctx_first_line [TRIBS];
  longint unsigned txctx_first_cycle [TRIBS];
  int unsigned txctx_init_seq [TRIBS];

  // Beats up to the cycle of an init message are discarded, so the fabric's stream restarts
  // with the block that its source offers next. Sampled at the falling edge, after the source
  // has counted a beat taken in that cycle.
  always @(negedge clk)
    if (txctx_first_on && fab_tx_credit && fab_tx_credit_init && core_seen[3] && fab_tx_credit_trib < 7'(TRIBS))
      txctx_init_seq[fab_tx_credit_trib] = tx_source_seq[fab_tx_credit_trib];

  always @(negedge clk)
    if (txctx_first_on)
      for (int n = 0; n < LINES; n++) begin
        int trib;
        int unsigned seq;
        if (tx_valid[n] && parse_block(tx_data[n], trib, seq) && !txctx_first_seen[trib]) begin
          txctx_first_seen[trib] = 1;
          txctx_first_seq[trib] = seq;
          txctx_first_line[trib] = n;
          txctx_first_cycle[trib] = cycle;
        end
      end

  task automatic case_tx_enable_late();
    int early;
    int delay;
    int inits [TRIBS];
    int unsigned first_block;
    longint unsigned locked_cycle;
    longint unsigned restart_cycle;
    if (!$value$plusargs("tx_early=%d", early))
      early = 0;
    if (!$value$plusargs("enable_delay=%d", delay))
      delay = 60000;
    plan_reset();
    plan_slot(1, 0, 6);
    plan_slot(6, 2, 5);
    plan_slot(3, 0, 3);
    plan_slot(3, 1, 3);
    plan_slot(3, 3, 3);
    plan_slots(8, 1, 8, 4);
    plan_slot(14, 2, 12);
    plan_slot(14, 3, 12);
    plan_slots(23, 3, 14, 5);
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 940);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    tx_traffic_later = 1;

    // Configuration with TX_EN clear
    lenient_on();
    checker_reset();
    reset_both(20);
    quiet_check_on = 1;
    read_after_release(1, A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after reset");
    for (int t = 0; t < TRIBS; t++) begin
      txctx_first_seen[t] = 0;
      txctx_init_seq[t] = 0;
      inits[t] = tx_credit_inits[t];
    end
    txctx_first_on = 1;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++)
        if (slot_trib[n][b] >= 0)
          calendar_write(n, b, 1);
    end
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        trib_write(t, 1, 1, 1);
        tx_trib_on[t] = 0;
      end
    reg_write(A_CONTROL, early ? 32'h3 : 32'h1);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      reg_write(slice_addr(n, S_CONTROL), 32'h3);
    end
    wait_lock(3 * MF_CYCLES);
    locked_cycle = cycle;
    wait_traffic(traffic_timeout);
    if (traffic_missing)
      return;
    strict_on();
    while (cycle + 3000 < locked_cycle + delay)
      run_checked(3000, "rx with TX_EN clear");

    // tx checked from multiframe m on, its chain of Cm starting at m+1
    txctx_wait_omfi(0, 0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        tx_trib_on[t] = 1;
        tx_zero_ok[t] = 1;
        tx_resync_ok[t] = early;
        if (early)
          inits[t] = tx_credit_inits[t];
      end
    wait_cycles(2000 + phase_delay);
    if (!early) begin
      reg_write(A_CONTROL, 32'h3);
      $display("tx_enable_late: TX_EN set at cycle %0d, %0d cycles into a tx multiframe", cycle, cycle - txctx_mf_cycle);
    end
    txctx_wait_omfi(0, 0);
    restart_cycle = txctx_mf_cycle + TX_LATENCY;
    txctx_wait_omfi(0, 0);
    strict_on();
    tx_traffic_later = 0;
    run_checked(MF_CYCLES / 2, "after the restart multiframe");

    // Start of each tributary
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        if (!txctx_first_seen[t]) begin
          fail($sformatf("trib %0d: no block on the lines by cycle %0d", t, cycle));
          continue;
        end
        first_block = txctx_init_seq[t] + t % 4;
        $display("tx_enable_late: trib %0d (%0d slots) first block %0d on line %0d at cycle %0d, restart multiframe at %0d",
                 t, trib_ts[t], txctx_first_seq[t], txctx_first_line[t], txctx_first_cycle[t], restart_cycle);
        if (!early && txctx_first_cycle[t] < restart_cycle)
          fail($sformatf("trib %0d: block %0d on line %0d at cycle %0d, before its restart multiframe at %0d",
                         t, txctx_first_seq[t], txctx_first_line[t], txctx_first_cycle[t], restart_cycle));
        if (!early && (!tx_origin_valid[t] || tx_origin[t] != first_block))
          fail($sformatf("trib %0d: stream position %0d of the restart multiframe carries block %0d, expected %0d",
                         t, t % 4, tx_origin[t], first_block));
        if (!early && tx_credit_inits[t] - inits[t] != 1)
          fail($sformatf("trib %0d: %0d credit init messages since the configuration", t, tx_credit_inits[t] - inits[t]));
        if (early && tx_credit_inits[t] != inits[t])
          fail($sformatf("trib %0d: %0d credit init messages in the checked multiframes", t, tx_credit_inits[t] - inits[t]));
      end
    txctx_first_on = 0;

    // One credit per row
    txctx_hold(1);
    expect_full_credit("sources held after the restart");
  endtask

  // Zeros and data of each tributary by the tx multiframe of its line, and its highest block on
  // the lines, as the line checkers see them. A checker parses its word at the rising edge, so at
  // the falling edge its multiframe and block are still those of that word.
  localparam int TXCTX_TALLY_MF = 32;

  bit txctx_tally_on = 0;
  int txctx_tally_zeros [LINES];
  int txctx_tally_data [TRIBS];
  int txctx_zero_mf [TRIBS][TXCTX_TALLY_MF];
  int txctx_data_mf [TRIBS];
  longint unsigned txctx_data_cycle [TRIBS];
  bit txctx_line_any [TRIBS];
  int unsigned txctx_line_high [TRIBS];

  task automatic txctx_tally_start();
    for (int n = 0; n < LINES; n++)
      txctx_tally_zeros[n] = tx_zero_line[n];
    for (int t = 0; t < TRIBS; t++) begin
      txctx_tally_data[t] = tx_data_count[t];
      txctx_data_mf[t] = -1;
      txctx_line_any[t] = 0;
      for (int k = 0; k < TXCTX_TALLY_MF; k++)
        txctx_zero_mf[t][k] = 0;
    end
    txctx_tally_on = 1;
  endtask

  function automatic int txctx_mf_index(input int mf_id);
    int index;
    index = (mf_id + MF_FRAMES) / MF_FRAMES;
    return index < 0 ? 0 : index >= TXCTX_TALLY_MF ? TXCTX_TALLY_MF - 1 : index;
  endfunction

  function automatic void txctx_tally(input int line, input int trib, input int mf_id, input int unsigned seq);
    int mf;
    mf = txctx_mf_index(mf_id);
    if (tx_zero_line[line] != txctx_tally_zeros[line]) begin
      txctx_tally_zeros[line] = tx_zero_line[line];
      if (trib >= 0 && trib < TRIBS)
        txctx_zero_mf[trib][mf]++;
    end
    if (trib >= 0 && trib < TRIBS && tx_data_count[trib] != txctx_tally_data[trib]) begin
      txctx_tally_data[trib] = tx_data_count[trib];
      if (!txctx_line_any[trib] || int'(seq - txctx_line_high[trib]) > 0)
        txctx_line_high[trib] = seq;
      txctx_line_any[trib] = 1;
      if (txctx_data_mf[trib] < 0) begin
        txctx_data_mf[trib] = mf;
        txctx_data_cycle[trib] = bench_cycle;
      end
    end
  endfunction

  for (genvar n = 0; n < LINES; n++) begin : g_tally
    always @(negedge clk)
      if (txctx_tally_on)
        txctx_tally(n, g_line[n].u_tx.trib, g_line[n].u_tx.mf_id, g_line[n].u_tx.seq);
  end

  function automatic int txctx_zeros_from(input int trib, input int mf);
    int zeros;
    zeros = 0;
    for (int k = mf < 0 ? 0 : mf; k < TXCTX_TALLY_MF; k++)
      zeros += txctx_zero_mf[trib][k];
    return zeros;
  endfunction

  // A failing run goes on to its end, so that every figure is printed
  task automatic txctx_run_to_end();
    @(posedge clk);
    if (!$test$plusargs("fail_grace="))
      fail_grace = watchdog_cycles;
  endtask

  // CONTROL.TX_EN set while the framers run
  // The 80 one-slot tributaries (20n + b on slot b of line n, one row at base t) are enabled in
  // tx with CONTROL = 0, every framer spreading and the frame starts within 40 cycles. TX_EN is
  // written 60,000 cycles (plus +phase_delay) after the framers start. Every tributary then
  // restarts as after an enable, with its init message and credits sent at once, and its first
  // multiframe with payload is its restart multiframe. From that multiframe on the fabric always
  // keeps up, so no word may go out as zeros and no write may be late. Fabric block t mod 4 after
  // the init message is the first on the line, and TX_TRIB_UNDERRUNS equals the zeros that the
  // line sent from the restart multiframe on. With alone set, tributary 1 runs by itself on slot
  // 0 of line 0 and TX_EN comes 100,000 cycles after the framers start.
  task automatic case_tx_enable_running(input bit alone);
    int tx_skew [LINES];
    int rx_skew [LINES];
    int delay;
    int restart_mf;
    int zeros;
    int trib_zeros [TRIBS];
    int late_before [TRIBS];
    int underruns_before [TRIBS];
    int resyncs [TRIBS];
    int late;
    int underruns;
    int first_block;
    int with_zeros;
    int with_late;
    int counts_off;
    int zeros_low;
    int zeros_high;
    int total_zeros;
    bit started;
    longint unsigned framers_cycle;
    longint unsigned enable_cycle;
    logic [31:0] value;
    txctx_run_to_end();
    plan_reset();
    if (alone)
      plan_slot(1, 0, 0);
    else
      for (int n = 0; n < LINES; n++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < SLOTS; b++)
          plan_slot(20 * n + b, n, b);
      end
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        plan_cm(t, MF_ROUNDS);
        trib_base_tx[t] = t;
      end
    plan_schedule();
    delay = (alone ? 100000 : 60000) + phase_delay;

    // Framers spreading, frame starts within 40 cycles
    rx_skew = '{0, 0, 0, 0};
    tx_skew = '{0, 17, 40, 29};
    lines_start(rx_skew, tx_skew);
    framers_cycle = tx_start[0];

    // Configuration in tx alone with CONTROL = 0
    lenient_on();
    checker_reset();
    reset_both(20);
    quiet_check_on = 1;
    read_after_release(1, A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after reset");
    for (int t = 0; t < TRIBS; t++) begin
      txctx_first_seen[t] = 0;
      txctx_init_seq[t] = 0;
    end
    txctx_first_on = 1;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        if (slot_trib[n][b] >= 0) begin
          reg_write(slice_addr(n, S_TX_CAL + 8 * b), {1'b0, 7'(slot_rank[n][b]), 1'b0, 7'(trib_ts[slot_trib[n][b]]),
                                                      1'b0, 7'(slot_trib[n][b]), 6'b0, slot_last[n][b], 1'b1});
          reg_write(slice_addr(n, S_TX_CAL + 8 * b + 4), {16'h0, 8'(trib_rows_tx[slot_trib[n][b]]), 1'b0,
                                                          7'(trib_base_tx[slot_trib[n][b]])});
        end
      end
    end
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        trib_write(t, 0, 1, 1);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      reg_write(slice_addr(n, S_CONTROL), 32'h3);
    end
    $display("%s: configured at cycle %0d, framers from cycle %0d", test_name, cycle, framers_cycle);

    // Counters before TX_EN
    wait_cycles(int'(framers_cycle + delay - 4000 - cycle));
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        reg_read(tx_trib_addr(t, T_LATE), value);
        late_before[t] = int'(value[15:0]);
        reg_read(tx_trib_addr(t, T_UNDERRUNS), value);
        underruns_before[t] = int'(value[15:0]);
        if (underruns_before[t] != 0)
          fail($sformatf("TX_TRIB_UNDERRUNS[%0d] = %0d with TX_EN clear", t, underruns_before[t]));
      end

    // TX_EN
    txctx_tally_start();
    wait_cycles(int'(framers_cycle + delay - cycle));
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        tx_zero_ok[t] = 1;
        tx_resync_ok[t] = 1;
        resyncs[t] = tx_resync_count[t];
      end
    tx_check_on = 1;
    reg_write(A_CONTROL, 32'h2);
    enable_cycle = cycle;
    $display("%s: TX_EN set at cycle %0d, %0d cycles after the framers start, in framer 0 frame %0d", test_name,
             enable_cycle, enable_cycle - framers_cycle, tx_frame[0]);

    // Every tributary's restart multiframe, then one multiframe more
    started = 0;
    while (!started && cycle < enable_cycle + 3 * MF_CYCLES) begin
      wait_cycles(1000);
      started = 1;
      for (int t = 0; t < TRIBS; t++)
        if (trib_used[t] && txctx_data_mf[t] < 0)
          started = 0;
    end
    wait_cycles(MF_CYCLES + 2000);
    txctx_tally_on = 0;

    // Start, zeros and counters of each tributary
    with_zeros = 0;
    with_late = 0;
    counts_off = 0;
    zeros_low = -1;
    zeros_high = 0;
    total_zeros = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        reg_read(tx_trib_addr(t, T_LATE), value);
        late = int'(value[15:0]) - late_before[t];
        reg_read(tx_trib_addr(t, T_UNDERRUNS), value);
        underruns = int'(value[15:0]) - underruns_before[t];
        if (!txctx_first_seen[t] || txctx_data_mf[t] < 0) begin
          fail($sformatf("trib %0d: no block on the lines by cycle %0d", t, cycle));
          continue;
        end
        restart_mf = txctx_data_mf[t];
        zeros = txctx_zeros_from(t, restart_mf);
        first_block = txctx_init_seq[t] + t % 4;
        $display("%s: trib %0d first block %0d (expected %0d) on line %0d at cycle %0d, restart multiframe %0d: %0d zeros from it, TX_TRIB_UNDERRUNS %0d, TX_TRIB_LATE %0d",
                 test_name, t, txctx_first_seq[t], first_block, txctx_first_line[t], txctx_first_cycle[t], restart_mf,
                 zeros, underruns, late);
        if (txctx_first_seq[t] != first_block)
          fail($sformatf("trib %0d: block %0d first on the line after TX_EN, expected %0d", t, txctx_first_seq[t],
                         first_block));
        if (zeros != 0)
          fail($sformatf("trib %0d: %0d zero words from its restart multiframe on, with the fabric keeping up", t,
                         zeros));
        if (late != 0)
          fail($sformatf("trib %0d: TX_TRIB_LATE rose by %0d after TX_EN", t, late));
        if (underruns != zeros)
          fail($sformatf("trib %0d: TX_TRIB_UNDERRUNS = %0d for %0d zero words from its restart multiframe", t,
                         underruns, zeros));
        if (tx_resync_count[t] != resyncs[t])
          fail($sformatf("trib %0d: %0d realignments after TX_EN", t, tx_resync_count[t] - resyncs[t]));
        with_zeros += zeros != 0;
        with_late += late != 0;
        counts_off += underruns != zeros;
        total_zeros += zeros;
        if (zeros_low < 0 || zeros < zeros_low)
          zeros_low = zeros;
        if (zeros > zeros_high)
          zeros_high = zeros;
      end
    txctx_first_on = 0;
    $display("%s: %0d tributaries with zeros after their restart (%0d to %0d, %0d in all), %0d with late writes, %0d with TX_TRIB_UNDERRUNS off the zeros",
             test_name, with_zeros, zeros_low, zeros_high, total_zeros, with_late, counts_off);
  endtask

  // Cm following constant-rate clients
  // Ten one-slot tributaries 0 to 9 on slots 0 to 9 of line 0 and tributary 79 on slot 19 of
  // line 3, one row each, tributary 21 on slots 10 to 13 of line 0 in 3 rows, tributary 42 on
  // slots 0 to 9 of lines 1 and 2 in 17 rows, and tributary 63 on slots 0, 5 and 7 of line 3 in 3
  // rows, all within CM_MIN 700 and CM_MAX 952. Every client brings the same constant share of
  // what Cm 952 carries (93%, or 89% with +share89=1, any of +share85 to +share95) from the first
  // payload, when every region is full, and holds up to 64 words a slot plus 64. With +share905=1
  // the clients bring 90.5% (861.6 words a multiframe a slot) and the tx framers start 0, 17, 40
  // and 29 cycles apart instead of together.
  // The plan's 20-slot client at 93.4% (889.2 words a slot) settles at Cm 889 and 890, the
  // integers around its rate. The fill term moves the Cm by less than one more word a slot, so
  // from the fourth multiframe after the clients start every announced Cm must lie within 3 of
  // the client's words a multiframe a slot. From the fifth, the first mapped with such a Cm, no
  // fabric write may be late and every block that the fabric sent must reach a line, so that no
  // zero stands in place of delivered data. A client slower than the Cm leaves rows empty, and
  // the skipped rows move its stream on the line (realignments, counted only). The clients must
  // never hold more than their buffer.
  localparam int TXCTX_RATE_SETTLE = 4;
  localparam int TXCTX_RATE_CHECKED = 5;
  localparam int TXCTX_RATE_TOLERANCE = 3;
  localparam int TXCTX_RATE_JC = 16;

  task automatic case_cm_client_rate();
    int share;
    int tx_skew [LINES];
    int rx_skew [LINES];
    int buffer [TRIBS];
    int cm_seen [TRIBS];
    int cm_count [TRIBS];
    int cm_values [TRIBS][TXCTX_RATE_JC];
    longint unsigned cm_cycles [TRIBS][TXCTX_RATE_JC];
    int cm_off [TRIBS];
    int cm_off_value [TRIBS];
    longint unsigned cm_off_cycle [TRIBS];
    int unsigned checked [TRIBS];
    int lost [TRIBS];
    int unsigned last_seen;
    bit window_on;
    longint unsigned window_cycle;
    int zeros_before [TRIBS];
    int late_before [TRIBS];
    int late;
    int resyncs [TRIBS];
    real rate;
    string values;
    longint unsigned client_cycle;
    longint unsigned settle_cycle;
    longint unsigned end_cycle;
    logic [31:0] value;
    txctx_run_to_end();
    share = 930;
    for (int s = 85; s <= 95; s++)
      if ($test$plusargs($sformatf("share%0d", s)))
        share = 10 * s;
    rx_skew = '{0, 0, 0, 0};
    tx_skew = '{0, 0, 0, 0};
    if ($test$plusargs("share905")) begin
      share = 905;
      tx_skew = '{0, 17, 40, 29};
    end

    plan_reset();
    plan_slots(0, 0, 0, 1);
    for (int t = 1; t < 10; t++)
      plan_slot(t, 0, t);
    plan_slots(21, 0, 10, 4);
    plan_slots(42, 1, 0, 10);
    plan_slots(42, 2, 0, 10);
    plan_slot(63, 3, 0);
    plan_slot(63, 3, 5);
    plan_slot(63, 3, 7);
    plan_slot(79, 3, 19);
    trib_rows_rx[21] = 3;
    trib_rows_rx[42] = 17;
    trib_rows_rx[63] = 3;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        plan_cm(t, MF_ROUNDS);
        trib_cm_min[t] = 700;
        trib_cm_max[t] = MF_ROUNDS;
        tx_client_rate[t] = share;
        buffer[t] = TXCTX_CLIENT_WORDS * trib_ts[t] + TXCTX_CLIENT_WORDS;
      end
    plan_schedule();
    lines_start(rx_skew, tx_skew);
    bring_up(1024);
    tx_cm_range_on = 1;

    // Clients on, strict except for the tx zeros and realignments that the case counts
    strict_on();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        tx_zero_ok[t] = 1;
        tx_resync_ok[t] = 1;
        resyncs[t] = tx_resync_count[t];
        tx_client_words[t] = 0;
        tx_client_acc[t] = 0;
        tx_client_peak[t] = 0;
        cm_seen[t] = tx_jc_count[t];
        cm_count[t] = 0;
        cm_off[t] = 0;
      end
    txctx_tally_start();
    tx_order_on = 1;
    tx_client_on = 1;
    client_cycle = cycle;
    settle_cycle = client_cycle + TXCTX_RATE_SETTLE * MF_CYCLES;
    end_cycle = client_cycle + (TXCTX_RATE_SETTLE + TXCTX_RATE_CHECKED) * MF_CYCLES;
    rate = real'(MF_ROUNDS) * share / 1000.0;
    $display("cm_client_rate: clients at %0.1f%% (%0.1f words a multiframe a slot) from cycle %0d", share / 10.0,
             rate, client_cycle);

    // Announced Cm, and blocks lost from one multiframe after the settling. A block 8 ts + 64
    // below the highest on the lines is either there or lost.
    window_on = 0;
    while (cycle < end_cycle) begin
      wait_cycles(250);
      if (cycle >= settle_cycle + MF_CYCLES && !window_on) begin
        window_on = 1;
        window_cycle = cycle;
        for (int t = 0; t < TRIBS; t++)
          if (trib_used[t]) begin
            zeros_before[t] = txctx_zeros_from(t, 0);
            checked[t] = txctx_line_high[t] + 1;
            lost[t] = 0;
            reg_read(tx_trib_addr(t, T_LATE), value);
            late_before[t] = int'(value[15:0]);
          end
      end
      if (window_on)
        for (int t = 0; t < TRIBS; t++)
          if (trib_used[t]) begin
            last_seen = txctx_line_high[t] - 8 * trib_ts[t] - 64;
            while (int'(last_seen - checked[t]) > 0) begin
              if (tx_block_seen[t][checked[t] % 4096] != checked[t])
                lost[t]++;
              checked[t]++;
            end
          end
      for (int t = 0; t < TRIBS; t++)
        if (trib_used[t] && tx_jc_count[t] != cm_seen[t]) begin
          cm_seen[t] = tx_jc_count[t];
          if (cm_count[t] < TXCTX_RATE_JC) begin
            cm_values[t][cm_count[t]] = tx_cm_last[t];
            cm_cycles[t][cm_count[t]] = cycle;
          end
          cm_count[t]++;
          if (cycle >= settle_cycle && (real'(tx_cm_last[t]) > rate + TXCTX_RATE_TOLERANCE
                                        || real'(tx_cm_last[t]) < rate - TXCTX_RATE_TOLERANCE)) begin
            if (cm_off[t] == 0) begin
              cm_off_value[t] = tx_cm_last[t];
              cm_off_cycle[t] = cycle;
            end
            cm_off[t]++;
          end
        end
    end
    txctx_tally_on = 0;

    // Figures of each tributary
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        values = "";
        for (int k = 0; k < cm_count[t] && k < TXCTX_RATE_JC; k++)
          values = {values, $sformatf(" %0d%s", cm_values[t][k], cm_cycles[t][k] >= settle_cycle ? "" : "*")};
        reg_read(tx_trib_addr(t, T_LATE), value);
        late = int'(value[15:0]) - late_before[t];
        $display("cm_client_rate: trib %0d (%0d slots, %0d rows): Cm by multiframe%s", t, trib_ts[t], trib_rows_tx[t],
                 values);
        $display("cm_client_rate: trib %0d: %0d zeros and TX_TRIB_LATE %0d by cycle %0d, then %0d zeros, %0d blocks lost, TX_TRIB_LATE +%0d; %0d realignments, client up to %0d words of %0d",
                 t, zeros_before[t], late_before[t], window_cycle, txctx_zeros_from(t, 0) - zeros_before[t], lost[t], late,
                 tx_resync_count[t] - resyncs[t], tx_client_peak[t], buffer[t]);
        if (cm_off[t] != 0)
          fail($sformatf("trib %0d (%0d slots, %0d rows): %0d settled Cm values off a client of %0.1f words a multiframe a slot, the first %0d at cycle %0d",
                         t, trib_ts[t], trib_rows_tx[t], cm_off[t], rate, cm_off_value[t], cm_off_cycle[t]));
        if (lost[t] != 0 || late != 0)
          fail($sformatf("trib %0d: %0d blocks that the fabric sent never reached a line and TX_TRIB_LATE rose by %0d from cycle %0d to %0d",
                         t, lost[t], late, window_cycle, cycle));
        if (tx_client_peak[t] > buffer[t])
          fail($sformatf("trib %0d (%0d slots): the client held %0d words, its buffer is %0d", t, trib_ts[t],
                         tx_client_peak[t], buffer[t]));
      end
    $display("cm_client_rate: Cm marked * was announced before the fourth multiframe after the clients start");
  endtask
