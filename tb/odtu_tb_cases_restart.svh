// Known cases of tx restarts and their underrun counts, run by name with +test=NAME (included in odtu_tb)

  task automatic cases_restart(input string name, output bit found);
    found = 1;
    case (name)
      "tx_line_restart": case_tx_line_restart();
      "tx_early_start":  case_tx_early_start();
      default: found = 0;
    endcase
  endtask

  // Zeros of a returning line before its restart
  // The tributaries of a line that lost its tx timing restart at a tx multiframe start, and the
  // line's zeros before that frame are not underruns. The restart frame is the line's frame with
  // OMFI 0 nearest to the first credit init of one of its tributaries, since the init goes out
  // close to that start on either side. The bench takes those zeros out of its counts as it sees
  // them and keeps them apart.
  bit restart_track_on = 0;
  int restart_line;
  int restart_seen;
  int restart_frame;
  int restart_line_zeros;
  int restart_zeros [TRIBS];

  task automatic restart_track_start(input int line);
    restart_line = line;
    restart_seen = tx_zero_line[line];
    restart_frame = -1;
    restart_line_zeros = 0;
    for (int t = 0; t < TRIBS; t++)
      restart_zeros[t] = 0;
    restart_track_on = 1;
  endtask

  always @(posedge clk)
    if (restart_track_on && restart_frame < 0 && fab_tx_credit && fab_tx_credit_init && core_seen[3]
        && fab_tx_credit_trib < 7'(TRIBS) && trib_lines[fab_tx_credit_trib][restart_line]) begin
      int frame;
      int base;
      frame = tx_frame[restart_line];
      if (frame < 1 || tx_omfi_frame[(frame - 1) % 64][restart_line] != frame - 1) begin
        fail($sformatf("line %0d: credit init in frame %0d with no OMFI known", restart_line, frame));
        restart_track_on = 0;
      end else begin
        base = frame - 1 - tx_omfi[(frame - 1) % 64][restart_line];
        restart_frame = base + MF_FRAMES * ((frame - base + MF_FRAMES / 2) / MF_FRAMES);
        $display("line %0d: credit init of trib %0d at cycle %0d in framer frame %0d, restart frame %0d",
                 restart_line, fab_tx_credit_trib, cycle, frame, restart_frame);
      end
    end

  for (genvar n = 0; n < LINES; n++) begin : g_restart
    always @(negedge clk)
      if (restart_track_on && restart_line == n) begin
        if (tx_zero_line[n] != restart_seen
            && (restart_frame < 0 || g_line[n].u_tx.asked_frame < restart_frame)) begin
          restart_zeros[g_line[n].u_tx.trib]++;
          restart_line_zeros++;
          tx_zero_count[g_line[n].u_tx.trib]--;
          tx_zero_line[n]--;
        end
        restart_seen = tx_zero_line[n];
        if (restart_frame >= 0 && g_line[n].u_tx.asked_frame >= restart_frame)
          restart_track_on = 0;
      end
  end

  // Zeros of one tributary by line, less those that the tracker above leaves out. Sampled a
  // quarter cycle after the falling edge, once the tracker has made its change.
  int restart_trib_line_zeros [LINES];
  int restart_watched = -1;
  int restart_watched_seen [LINES];

  for (genvar n = 0; n < LINES; n++) begin : g_restart_watch
    always @(negedge clk) begin
      #(period_ns / 4.0);
      if (restart_watched >= 0) begin
        if (tx_zero_line[n] > restart_watched_seen[n] && g_line[n].u_tx.trib == restart_watched)
          restart_trib_line_zeros[n] += tx_zero_line[n] - restart_watched_seen[n];
        restart_watched_seen[n] = tx_zero_line[n];
      end
    end
  end

  task automatic restart_watch(input int trib);
    for (int n = 0; n < LINES; n++) begin
      restart_trib_line_zeros[n] = 0;
      restart_watched_seen[n] = tx_zero_line[n];
    end
    restart_watched = trib;
  endtask

  // TX_TRIB_UNDERRUNS of every tributary against the zeros that its lines sent while it ran, and
  // TX_UNDERRUN_COUNT of every slice against its line's zeros
  task automatic restart_counts(input string where);
    int off;
    counters_read();
    off = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        $display("%s: trib %0d: TX_TRIB_UNDERRUNS %0d, zeros while it ran %0d, zeros left out before the restart %0d",
                 where, t, reg_underruns[t], tx_zero_count[t], restart_zeros[t]);
        if (reg_underruns[t] != tx_zero_count[t]) begin
          fail($sformatf("%s: TX_TRIB_UNDERRUNS[%0d] = %0d, its lines sent %0d zero words while it ran", where, t,
                         reg_underruns[t], tx_zero_count[t]));
          off++;
        end
      end
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      $display("%s: slice %0d: TX_UNDERRUN_COUNT %0d, line %0d zeros %0d", where, n, reg_slice_underruns[n], n,
               tx_zero_line[n]);
      if (reg_slice_underruns[n] != tx_zero_line[n]) begin
        fail($sformatf("%s: slice %0d TX_UNDERRUN_COUNT = %0d, line %0d sent %0d zero words", where, n,
                       reg_slice_underruns[n], n, tx_zero_line[n]));
        off++;
      end
    end
    $display("%s: %0d counters off the zeros", where, off);
  endtask

  // Line restart of a spanning tributary
  // Tributary 15 has slots 4.1, 4.3, 2.8, 2.12 and 1.14 (5 slots over lines 0, 1 and 3) in 6
  // rows, and tributary 22 slot 1.4, both at Cm 952. The framers spread their idle cycles with
  // frame starts 0 to 33 cycles apart. Framer 1 asks for nothing in frames 72 to 81 of its count
  // and comes back on the frame grid, so tributary 15 restarts at the multiframe of frame 100.
  // Lines 0 and 3 carry zeros for it through the freeze, and these are underruns. Tributary 22
  // must never send a zero, and after the restart multiframe neither may tributary 15. From the
  // credit init on, every word of tributary 15 on a line must be in order, since a word fetched
  // before the freeze must go out as zeros and never in place of the restarted stream. The
  // fabric sends nothing during the freeze, so the restarted stream does not continue the old
  // count. Its expected blocks are taken from the first beat after the init, whose word 15 mod 4
  // is the first on the line.
  task automatic case_tx_line_restart();
    int rx_skew [LINES];
    int tx_skew [LINES];
    int inits [TRIBS];
    txctx_run_to_end();
    plan_reset();
    plan_slot(15, 3, 0);
    plan_slot(15, 3, 2);
    plan_slot(15, 1, 7);
    plan_slot(15, 1, 11);
    plan_slot(15, 0, 13);
    plan_slot(22, 0, 3);
    trib_rows_rx[15] = 6;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, MF_ROUNDS);
    plan_schedule();

    rx_skew = '{0, 0, 0, 0};
    tx_skew = '{0, 33, 14, 25};
    tx_away_first[1] = 72;
    tx_away_last[1] = 81;
    tx_order_on = 1;
    lines_start(rx_skew, tx_skew);
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    if (tx_frame[1] >= 71)
      fail($sformatf("traffic came up only in frame %0d of framer 1", tx_frame[1]));
    run_checked(3000, "before framer 1 goes away");
    counters_clean("before framer 1 goes away");
    while (tx_frame[1] < 72)
      wait_cycles(50);

    // Framer 1 away, then back
    status_check_on = 0;
    fetch_excuse(4'b0010);
    restart_watch(15);
    restart_track_start(1);
    for (int t = 0; t < TRIBS; t++)
      inits[t] = tx_credit_inits[t];
    fork
      begin
        wait (restart_frame >= 0);
        tx_restart_seq[15] = tx_init_seq[15];
        tx_restart_at[15] = restart_frame;
        tx_resync_ok[15] = 0;
      end
    join_none
    while (tx_frame[1] < 82)
      run_checked(2000, "framer 1 away");
    $display("tx_line_restart: framer 1 asks again from frame %0d, cycle %0d", tx_frame[1], cycle);
    fetch_wait_restart(1, inits);

    // One whole multiframe after the restart multiframe
    tx_zero_ok[15] = 0;
    fetch_unexcuse();
    strict_on();
    run_checked(MF_CYCLES, "after the restart multiframe");
    $display("tx_line_restart: trib 15 zeros by line %0d %0d %0d %0d, %0d left out on line 1 before frame %0d",
             restart_trib_line_zeros[0], restart_trib_line_zeros[1], restart_trib_line_zeros[2],
             restart_trib_line_zeros[3], restart_line_zeros, restart_frame);
    restart_counts("tx_line_restart");
  endtask

  // A frame start a request early
  // Tributary 5 has slot 3.6 (2 rows), tributary 6 slots 3.10 and 4.10 (4 rows) and tributary
  // 7 slot 1.2 (1 row), all at Cm 952, with the framers spreading and their frame starts within
  // 30 cycles. 2,000 cycles after tx runs, framer 2 gives the start flag of its next frame to the
  // last request of the frame before, which costs it its timing, and then goes on with regular
  // frames. Tributaries 5 and 6 restart, and line 3 carries zeros for tributary 6 through line
  // 2's freeze. Tributary 7 must never send a zero, and after the restart multiframe neither may
  // tributaries 5 and 6.
  task automatic case_tx_early_start();
    int rx_skew [LINES];
    int tx_skew [LINES];
    int inits [TRIBS];
    txctx_run_to_end();
    plan_reset();
    plan_slot(5, 2, 5);
    plan_slot(6, 2, 9);
    plan_slot(6, 3, 9);
    plan_slot(7, 0, 1);
    trib_rows_rx[5] = 2;
    trib_rows_rx[6] = 4;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, MF_ROUNDS);
    plan_schedule();

    rx_skew = '{0, 0, 0, 0};
    tx_skew = '{0, 19, 30, 8};
    tx_order_on = 1;
    lines_start(rx_skew, tx_skew);
    bring_up(1024);
    wait_cycles(2000);
    strict_on();
    counters_clean("before the early frame start");

    status_check_on = 0;
    fetch_excuse(4'b0100);
    restart_watch(6);
    restart_track_start(2);
    for (int t = 0; t < TRIBS; t++)
      inits[t] = tx_credit_inits[t];
    tx_early_frame[2] = tx_frame[2];
    $display("tx_early_start: framer 2 starts frame %0d a request early, cycle %0d", tx_frame[2] + 1, cycle);
    fetch_wait_restart(2, inits);

    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        tx_zero_ok[t] = 0;
    fetch_unexcuse();
    strict_on();
    run_checked(MF_CYCLES, "after the restart multiframe");
    $display("tx_early_start: trib 6 zeros by line %0d %0d %0d %0d, %0d left out on line 2 before frame %0d",
             restart_trib_line_zeros[0], restart_trib_line_zeros[1], restart_trib_line_zeros[2],
             restart_trib_line_zeros[3], restart_line_zeros, restart_frame);
    if (restart_trib_line_zeros[3] == 0)
      fail("tx_early_start: line 3 sent no zero for trib 6 during line 2's freeze");
    restart_counts("tx_early_start");
  endtask
