// Known cases of the rx side, the JC codec and the register access, run by name with +test=NAME (included in odtu_tb)

  // tx JC monitor
  // Each line's JC bytes of every enabled tributary are read as a G.709 receiver reads them.
  // The answer to a request is on the pins 10 cycles after the request was sampled.
  bit jc_watch_on = 0;
  int jc_watch_values [TRIBS][32];
  int jc_watch_count [TRIBS];

  for (genvar n = 0; n < LINES; n++) begin : g_jc_watch
    int word = 0;
    int asked [16];
    logic [47:0] bytes;
    int row;
    int omfi;
    int trib;
    int cm;
    int last;
    bit crc6_ok;
    bit crc9_ok;
    bit pattern_ok;

    always @(posedge clk) begin
      if (tx_req[n])
        word = tx_sof[n] ? 0 : word + 1;
      asked[cycle % 16] = tx_req[n] ? word : -1;
      if (cycle >= 10 && tx_valid[n] && asked[(cycle - 10) % 16] >= 0
          && asked[(cycle - 10) % 16] % ROW_WORDS == 0) begin
        row = asked[(cycle - 10) % 16] / ROW_WORDS;
        if (row < 3) begin
          bytes[47 - 8 * row -: 8] = tx_data[n][7:0];
          bytes[23 - 8 * row -: 8] = tx_data[n][15:8];
        end else begin
          omfi = int'(tx_data[n][4:0]);
          trib = omfi < MF_FRAMES ? slot_trib[n][omfi] : -1;
          if (jc_watch_on && trib >= 0 && slot_last[n][omfi] && tx_trib_on[trib]) begin
            if (bytes[23] !== 1'b0 || bytes[15] !== 1'b0 || bytes[7] !== 1'b1)
              fail($sformatf("line %0d OMFI %0d trib %0d: JC4 %02h, JC5 %02h, JC6 %02h; bit 1 must be 0, 0 and 1",
                             n, omfi, trib, bytes[23:16], bytes[15:8], bytes[7:0]));
            last = jc_watch_count[trib] > 0 ? jc_watch_values[trib][jc_watch_count[trib] - 1] : 0;
            if (jc_decode(bytes, last, jc_watch_count[trib] > 0, cm, crc6_ok, crc9_ok, pattern_ok) && crc6_ok
                && pattern_ok && (jc_watch_count[trib] == 0 || cm != last) && jc_watch_count[trib] < 32) begin
              jc_watch_values[trib][jc_watch_count[trib]] = cm;
              jc_watch_count[trib]++;
            end
          end
        end
      end
    end
  end

  // Waits for the row 4 overhead of the tx frame with this OMFI on line 0
  task automatic wait_tx_omfi(input int value);
    while (g_line[0].u_tx.omfi_known && g_line[0].u_tx.omfi == value)
      @(posedge clk);
    while (!(g_line[0].u_tx.omfi_known && g_line[0].u_tx.omfi == value))
      @(posedge clk);
  endtask

  // Cm 880 to 952, changing every multiframe by 36 or 37, so that no step is sent as a pattern
  function automatic int cm_walk(input int trib, input int multiframe);
    return 880 + (trib * 23 + multiframe * 37) % 73;
  endfunction

  task automatic plan_cm_walk(input int trib);
    plan_cm(trib, cm_walk(trib, 0));
    for (int k = 1; k < MF_MAX; k++) begin
      /*verilator unroll_disable*/
      rx_cm[trib][k] = cm_walk(trib, k);
    end
  endtask

  // Lenient rx checks and no progress check for one tributary
  task automatic rx_excuse(input int trib);
    rx_gap_ok[trib] = 1;
    rx_fill_ok[trib] = 1;
    rx_resync_ok[trib] = 1;
    progress_skip[trib] = 1;
  endtask

  // Nothing discarded or filled for the tributaries with no slot on the lines in skip_lines, other
  // than skip_trib, and no staging overflow in the other slices
  task automatic rx_untouched(input logic [3:0] skip_lines, input int skip_trib, input string where);
    counters_read();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && (trib_lines[t] & skip_lines) == 0 && t != skip_trib) begin
        if (reg_discards[t] != 0 || reg_fills[t] != 0)
          fail($sformatf("%s: trib %0d, on lines %b, counts %0d rows discarded and %0d filled", where, t,
                         trib_lines[t], reg_discards[t], reg_fills[t]));
      end
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      if (!skip_lines[n] && reg_overflows[n] != 0)
        fail($sformatf("%s: slice %0d counts %0d staging overflows", where, n, reg_overflows[n]));
    end
  endtask

  // tx JC of one-slot tributaries whose limits step by one and two each way and jump. The limits
  // are written in frame 7 of a tx multiframe, before that multiframe's tx window opens, so each
  // value is announced for exactly one multiframe.
  task automatic case_jc_tx_patterns();
    int watched [4];
    int steps [8];
    int programmed [4][12];
    int cm;
    int next;
    watched = '{20, 37, 62, 79};
    steps = '{1, -1, 2, -2, 3, -3, 40, -2};
    plan_reset();
    plan_slot(20, 0, 1);
    plan_slot(37, 1, 3);
    plan_slot(62, 2, 5);
    plan_slot(79, 3, 19);
    plan_slot(12, 0, 19);
    plan_slot(12, 1, 19);
    next = 21;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 8; b < 14; b++) begin
        /*verilator unroll_disable*/
        while (trib_used[next])
          next++;
        plan_slot(next, n, b);
      end
    end
    plan_complete(4);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 930);
    foreach (watched[i]) begin
      plan_cm(watched[i], 900);
      programmed[i][0] = 900;
    end
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    tx_traffic_later = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();

    // Underruns belong to the fetch side's cases. Here only the mapping and the JC bytes count.
    for (int t = 0; t < TRIBS; t++) begin
      tx_zero_ok[t] = 1;
      jc_watch_count[t] = 0;
    end
    wait_tx_traffic();
    jc_watch_on = 1;
    wait_tx_omfi(0);

    for (int k = 0; k < 8; k++) begin
      wait_tx_omfi(7);
      foreach (watched[i]) begin
        cm = programmed[i][k] + steps[(i + k) % 8];
        programmed[i][k + 1] = cm;
        trib_cm_min[watched[i]] = cm;
        trib_cm_max[watched[i]] = cm;
        reg_write(tx_trib_addr(watched[i], T_CM_LIMITS), {6'b0, 10'(cm), 6'b0, 10'(cm)});
      end
    end
    wait_tx_omfi(0);
    wait_tx_omfi(0);
    jc_watch_on = 0;

    // The receiver's reading, repeats left out, must be the limits in the order written
    foreach (watched[i]) begin
      $display("trib %0d: %0d Cm values read from the JC bytes", watched[i], jc_watch_count[watched[i]]);
      if (jc_watch_count[watched[i]] != 9)
        fail($sformatf("trib %0d: the JC bytes give %0d Cm values, the limits were written 9 times", watched[i],
                       jc_watch_count[watched[i]]));
      for (int k = 0; k < 9 && k < jc_watch_count[watched[i]]; k++)
        if (jc_watch_values[watched[i]][k] != programmed[i][k])
          fail($sformatf("trib %0d: value %0d read from the JC bytes is %0d, expected %0d", watched[i], k,
                         jc_watch_values[watched[i]][k], programmed[i][k]));
    end
    run_checked(2000, "jc_tx_patterns");
  endtask

  // rx JC steps of two with a good CRC-6 and steps of one with a bad CRC-6, in the JC bytes of
  // multiframes 3 and 4. Each tributary starts at Cm 950.
  task automatic case_jc_rx_patterns();
    int watched [6];
    int first [6];
    int second [6];
    logic [31:0] value;
    int frame;
    watched = '{20, 21, 22, 23, 24, 25};
    first = '{952, 948, 951, 949, 951, 948};
    second = '{950, 950, 950, 950, 949, 940};
    plan_reset();
    plan_slot(20, 0, 2);
    plan_slot(21, 1, 4);
    plan_slot(22, 2, 6);
    plan_slot(23, 3, 8);
    plan_slot(24, 0, 9);
    plan_slot(25, 1, 11);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 14; b < 20; b++)
        plan_slot(50 + 6 * n + b - 14, n, b);
    end
    plan_complete(2);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 910);
    foreach (watched[i]) begin
      plan_cm(watched[i], 950);
      rx_cm[watched[i]][4] = first[i];
      for (int k = 5; k < MF_MAX; k++) begin
        /*verilator unroll_disable*/
        rx_cm[watched[i]][k] = second[i];
      end
    end
    rx_jc_fault[22][3] = JC_CRC6_PATTERN;
    rx_jc_fault[22][4] = JC_CRC6_PATTERN;
    rx_jc_fault[23][3] = JC_CRC6_PATTERN;
    rx_jc_fault[23][4] = JC_CRC6_PATTERN;
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    if (rx_frame[0] / MF_FRAMES > 3)
      fail($sformatf("traffic came up only in multiframe %0d, after the steps", rx_frame[0] / MF_FRAMES));

    // Cm last sent, read after the JC frames, then the data mapped with it
    while (rx_frame[0] / MF_FRAMES < 6) begin
      progress_mark();
      wait_rx_mf_point(15 * 1163);
      foreach (watched[i]) begin
        frame = rx_frame[0];
        reg_read(rx_trib_addr(watched[i], T_CM), value);
        if (!rx_cm_sent(watched[i], frame, int'(value[9:0])))
          fail($sformatf("RX_TRIB_CM[%0d] reads %0d in frame %0d of multiframe %0d, expected %0d",
                         watched[i], value[9:0], frame % MF_FRAMES, frame / MF_FRAMES,
                         rx_cm[watched[i]][mf_clip(frame / MF_FRAMES + 1)]));
      end
      wait_rx_mf(1);
      progress_check($sformatf("jc_rx_patterns multiframe %0d", rx_frame[0] / MF_FRAMES - 1));
    end
    run_checked(6000, "jc_rx_patterns");
    counters_read();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && reg_jc_errors[t] != (t inside {22, 23} ? 2 : 0))
        fail($sformatf("RX_TRIB_JC_ERRORS[%0d] = %0d, expected %0d", t, reg_jc_errors[t], t inside {22, 23} ? 2 : 0));
    rx_untouched(4'h0, -1, "jc_rx_patterns");
  endtask

  // Line 1 sends 25 frames with its OMFI 10 ahead (+omfi_shift), relocks on them and starts a
  // multiframe about 11,600 cycles late, then relocks at the right phase. Tributary 8 (slots 1.4
  // and 2.20) goes unchecked until then, and the tributaries of lines 0, 2 and 3 must run on
  // untouched.
  task automatic case_rx_relock_phase();
    int shift;
    if (!$value$plusargs("omfi_shift=%d", shift))
      shift = 10;
    plan_reset();
    plan_slot(8, 0, 3);
    plan_slot(8, 1, 19);
    plan_slot(9, 0, 10);
    plan_slot(40, 0, 7);
    plan_slot(40, 2, 7);
    plan_slot(40, 3, 7);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      if (n == 1)
        continue;
      for (int b = 14; b < 20; b++)
        plan_slot(50 + 6 * n + b - 14, n, b);
    end
    trib_rows_rx[8] = 4;
    trib_rows_rx[9] = 1;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 952);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    run_checked(4000, "before the wrong OMFI");

    status_check_on = 0;
    rx_unchecked[8] = 1;
    progress_skip[8] = 1;
    wait_rx_mf(1);
    wait_cycles(1163 + 600);
    rx_omfi_shift[1] = shift;
    progress_mark();
    wait_cycles(25 * 1163);
    rx_omfi_shift[1] = 0;
    progress_check("line 1 with its OMFI 10 ahead");

    // Line 1 relocks at the right phase, and tributary 8 runs again from a restart
    wait_rx_mf(4);
    reg_expect(A_STATUS, 32'hF, 32'hF, "rx lock after line 1's OMFI is right again");
    rx_expect_valid[8] = 0;
    rx_unchecked[8] = 0;
    progress_skip[8] = 0;
    status_check_on = 1;
    run_checked(MF_CYCLES / 2, "after line 1 relocked");
    rx_untouched(4'h2, -1, "rx_relock_phase");
  endtask

  // Line 3 sends no word for 40,000 cycles (+silent_cycles). A 20-slot tributary spans all lines
  // and the others stay on their own line, with Cm changing every multiframe.
  task automatic case_rx_line_silent();
    logic [31:0] value;
    int waited;
    int silence;
    if (!$value$plusargs("silent_cycles=%d", silence))
      silence = 40000;
    plan_reset();
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      plan_slots(5, n, 0, 5);
      plan_slots(20 + n, n, 5, 8);
      plan_slots(30 + n, n, 13, 3);
      for (int b = 16; b < 20; b++)
        plan_slot(40 + 4 * n + b - 16, n, b);
    end
    plan_complete(8);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm_walk(t);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    run_checked(4000, "before line 3 goes silent");

    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && trib_lines[t][3])
        rx_excuse(t);
    rx_down[3] = silence > 0;
    rx_silent[3] = silence > 0;
    run_checked(10000, "line 3 silent");
    if (silence > 0)
      reg_expect(A_STATUS, 32'hF, 32'h7, "rx lock 10,000 cycles into line 3's silence");
    if (silence > 10000)
      run_checked(silence - 10000, "line 3 silent");
    rx_silent[3] = 0;
    rx_down[3] = 0;

    waited = 0;
    value = 0;
    while (!value[3] && waited < 2 * MF_CYCLES) begin
      wait_cycles(1000);
      waited += 1000;
      reg_read(A_STATUS, value);
    end
    if (!value[3])
      fail("line 3 did not relock after its silence");
    wait_rx_mf(2);
    wait_cycles(3000);
    strict_on();
    for (int t = 0; t < TRIBS; t++)
      progress_skip[t] = 0;
    run_checked(MF_CYCLES / 2, "after line 3 relocked");
    rx_untouched(4'h8, -1, "rx_line_silent");
    reg_expect(A_IRQ_STATUS, 32'hF, silence > 0 ? 32'h8 : 32'h0, "rx lock lost on line 3 alone");
  endtask

  // Cycle in which irq last rose, for cases that enable one interrupt source alone
  longint unsigned irq_rise_cycle = 0;
  logic irq_before = 0;

  always @(posedge clk) begin
    if (irq === 1'b1 && irq_before !== 1'b1)
      irq_rise_cycle = cycle;
    irq_before = irq;
  end

  // Silence limit of mf_rx_lock. The interface gives no latency from a slice's loss of lock to
  // irq, so up to 64 cycles of registers and synchronizers are accepted.
  localparam int SILENCE_LIMIT = 384;
  localparam int LOCK_IRQ_LATENCY = 64;

  // Line 3 stops right after the last word of a frame and sends nothing for 40,000 cycles
  // (+silent_cycles). +stop_word=N stops it before word N of a frame instead. Tributary 78 has
  // slots n.4, n.8, n.12, n.16 and n.20 of every line, and the other slots go to single-line
  // tributaries, among them tributary 10 on slots 1.1 and 1.6. Every region is one row above the
  // rule and the Cm changes every multiframe. Line 3 must lose its lock 384 cycles after its last
  // word, and the tributaries of lines 0 to 2 must lose nothing.
  task automatic case_rx_line_silent_last();
    logic [31:0] value;
    int waited;
    int silence;
    int stop_word;
    int free;
    int trib;
    int lost;
    longint unsigned last_word;
    string counts;
    if (!$value$plusargs("silent_cycles=%d", silence))
      silence = 40000;
    if (!$value$plusargs("stop_word=%d", stop_word))
      stop_word = 0;
    plan_reset();
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      free = 0;
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        if (b % 4 == 3) begin
          plan_slot(78, n, b);
          continue;
        end
        case (n)
          0: trib = b inside {0, 5} ? 10 : free < 6 ? 11 : 6 + free;
          1: trib = free < 6 ? 30 : free < 10 ? 31 : 22 + free;
          2: trib = free < 8 ? 50 : 43 + free;
          default: trib = 70;
        endcase
        plan_slot(trib, n, b);
        free++;
      end
    end
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        trib_rows_rx[t]++;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm_walk(t);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    run_checked(4000, "before line 3 stops");

    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && trib_lines[t][3])
        rx_excuse(t);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_ENABLE, 32'h8);
    irq_rise_cycle = 0;
    rx_stop_word[3] = stop_word;
    while (!rx_silent[3])
      @(posedge clk);
    last_word = rx_word_cycle[3];
    $display("line 3 stops before word %0d of frame %0d, its last word at cycle %0d", stop_word, rx_frame[3],
             last_word);

    // Lock lost once 384 cycles have passed without a word, not earlier
    run_checked(silence < 10000 ? silence : 10000, "line 3 silent");
    if (irq_rise_cycle <= last_word)
      fail($sformatf("line 3 still has its lock %0d cycles after its last word", cycle - last_word));
    else if (irq_rise_cycle < last_word + SILENCE_LIMIT
             || irq_rise_cycle > last_word + SILENCE_LIMIT + LOCK_IRQ_LATENCY)
      fail($sformatf("line 3 lock lost %0d cycles after its last word, expected %0d to %0d", irq_rise_cycle - last_word,
                     SILENCE_LIMIT, SILENCE_LIMIT + LOCK_IRQ_LATENCY));
    else
      $display("line 3 lock lost %0d cycles after its last word (irq)", irq_rise_cycle - last_word);
    reg_expect(A_STATUS, 32'hF, 32'h7, "rx lock while line 3 is silent");
    reg_write(A_IRQ_ENABLE, 32'h0);
    if (silence > 10000)
      run_checked(silence - 10000, "line 3 silent");
    rx_silent[3] = 0;
    rx_down[3] = 0;

    waited = 0;
    value = 0;
    while (!value[3] && waited < 2 * MF_CYCLES) begin
      wait_cycles(1000);
      waited += 1000;
      reg_read(A_STATUS, value);
    end
    if (!value[3])
      fail("line 3 did not relock after its silence");
    wait_rx_mf(2);
    wait_cycles(3000);
    strict_on();
    for (int t = 0; t < TRIBS; t++)
      progress_skip[t] = 0;
    run_checked(MF_CYCLES / 2, "after line 3 relocked");

    // Counts of the tributaries of lines 0 to 2, then the checks
    counters_read();
    lost = 0;
    counts = "";
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t] && !trib_lines[t][3]) begin
        lost += reg_discards[t] + reg_fills[t];
        if (reg_discards[t] + reg_fills[t] > 0)
          counts = {counts, $sformatf(" %0d:%0d", t, reg_discards[t] + reg_fills[t])};
      end
    $display("rx_line_silent_last: RX_STATUS_COUNT %0d %0d %0d %0d; rows discarded or filled on lines 0 to 2: %0d%s",
             reg_overflows[0], reg_overflows[1], reg_overflows[2], reg_overflows[3], lost, counts);
    rx_untouched(4'h8, -1, "rx_line_silent_last");
    reg_expect(A_IRQ_STATUS, 32'hF, 32'h8, "rx lock lost on line 3 alone");
  endtask

  // Framer 3 sends each frame back to back (+b2b_line) and framer 1 jitters (+jitter_line), with
  // 20 tributaries on all 80 slots in regions one or two rows above the rule. Tributary 61 has 14
  // slots over lines 1 to 3. A line number of -1 leaves every framer spreading.
  task automatic case_rx_back_to_back();
    int rx_skew [LINES];
    int b2b_line;
    int jitter_line;
    if (!$value$plusargs("b2b_line=%d", b2b_line))
      b2b_line = 3;
    if (!$value$plusargs("jitter_line=%d", jitter_line))
      jitter_line = 1;
    plan_reset();
    plan_slots(61, 1, 0, 5);
    plan_slots(61, 2, 0, 5);
    plan_slots(61, 3, 0, 4);
    plan_slots(0, 0, 0, 8);
    plan_slots(4, 0, 8, 3);
    plan_slots(4, 3, 4, 3);
    plan_slots(13, 2, 5, 10);
    plan_slots(22, 1, 5, 2);
    plan_slots(22, 2, 15, 2);
    plan_slots(35, 1, 7, 9);
    plan_slots(47, 3, 7, 8);
    plan_slot(52, 0, 11);
    plan_slot(52, 1, 16);
    plan_slot(52, 3, 15);
    plan_slot(66, 2, 17);
    plan_slot(66, 3, 16);
    plan_slots(70, 0, 12, 4);
    plan_slots(75, 0, 16, 2);
    plan_slot(78, 0, 18);
    plan_slot(79, 0, 19);
    plan_slot(30, 1, 17);
    plan_slot(31, 1, 18);
    plan_slot(32, 1, 19);
    plan_slot(40, 2, 18);
    plan_slot(41, 2, 19);
    plan_slot(55, 3, 17);
    plan_slots(56, 3, 18, 2);
    trib_rows_rx[61] = 14;
    trib_rows_rx[0] = 5;
    trib_rows_rx[4] = 7;
    trib_rows_rx[13] = 6;
    trib_rows_rx[22] = 5;
    trib_rows_rx[35] = 6;
    trib_rows_rx[47] = 5;
    trib_rows_rx[52] = 5;
    trib_rows_rx[66] = 4;
    trib_rows_rx[70] = 4;
    trib_rows_rx[75] = 4;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 952);
    plan_schedule();
    if (plan_slot_count() != 80)
      $fatal(1, "rx_back_to_back plan holds %0d slots", plan_slot_count());
    if (jitter_line >= 0)
      rx_pacing[jitter_line] = RX_JITTER;
    if (b2b_line >= 0)
      rx_pacing[b2b_line] = RX_BACK_TO_BACK;
    rx_skew = '{0, 12, 25, 35};
    rx_first_frame = 16;
    lines_start(rx_skew, rx_skew);
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    for (int k = 0; k < 3; k++) begin
      progress_mark();
      wait_rx_mf(1);
      progress_check($sformatf("rx_back_to_back multiframe %0d", k));
    end
    rx_untouched(4'h0, -1, "rx_back_to_back");
    reg_expect(A_STATUS, 32'hF, 32'hF, "rx lock with a back-to-back framer");
    reg_expect(A_IRQ_STATUS, 32'hF, 32'h0, "rx lock lost with a back-to-back framer");
  endtask

  // Tributaries configured and enabled while CONTROL is 0, then RX_EN set 60,000 cycles later
  // (+enable_delay). Every beat must hold four consecutive blocks from the first one on.
  task automatic case_rx_enable_late();
    int delay;
    if (!$value$plusargs("enable_delay=%d", delay))
      delay = 60000;
    plan_reset();
    plan_slot(1, 0, 0);
    plan_slot(6, 2, 5);
    plan_slot(3, 0, 3);
    plan_slot(3, 1, 3);
    plan_slot(3, 3, 3);
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 940);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();

    lenient_on();
    checker_reset();
    reset_both(20);
    quiet_check_on = 1;
    read_after_release(1, A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after reset");
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++)
        if (slot_trib[n][b] >= 0)
          calendar_write(n, b, 1);
    end
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        trib_write(t, 1, 0, 0);
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      reg_write(slice_addr(n, S_CONTROL), 32'h3);
    end
    wait_lock(3 * MF_CYCLES);
    strict_on();
    wait_cycles(delay);
    reg_write(A_CONTROL, 32'h1);
    $display("CONTROL.RX_EN set at cycle %0d", cycle);
    wait_traffic(4 * MF_CYCLES);
    run_checked(MF_CYCLES / 2, "after RX_EN");
  endtask

  // Tributary 75 alone (slot 2.16, 3 rows, Cm 880 to 952) has rows completed with fill, beside
  // four-slot tributaries whose rows fill in one round. Every block that the fabric got as fill
  // comes later from the line and must be counted in RX_TRIB_DISCARDS.
  task automatic case_rx_late_fill();
    int late;
    plan_reset();
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b += 4) begin
        /*verilator unroll_disable*/
        if (n != 1 || b != 12)
          plan_slots(20 * n + b, n, b, 4);
      end
    end
    plan_slot(75, 1, 15);
    trib_rows_rx[75] = 3;
    plan_complete(0);
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 952);
    plan_cm_walk(75);
    plan_schedule();
    rx_first_frame = 16;
    lines_start_aligned();
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    run_checked(2000, "before the fill limit of 67");

    rx_fill_ok[75] = 1;
    reg_write(A_RX_FILL_LIMIT, 32'd67);
    run_checked(MF_CYCLES, "fill limit 67");
    run_checked(MF_CYCLES, "fill limit 67");
    reg_write(A_RX_FILL_LIMIT, 32'd1024);
    wait_cycles(3000);
    counters_read();
    late = rx_fill_blocks[75];
    $display("rx_late_fill: trib 75 reached the fabric with %0d rows and %0d blocks of fill", rx_fill_rows[75], late);
    if (late == 0)
      fail("rx_late_fill: no row of trib 75 was completed with fill");
    if (reg_discards[75] != late)
      fail($sformatf("RX_TRIB_DISCARDS[75] = %0d, the fabric got %0d blocks of fill whose words came later", reg_discards[75],
                     late));
    if (reg_fills[75] != rx_fill_rows[75])
      fail($sformatf("RX_TRIB_FILLS[75] = %0d, the fabric got %0d rows with fill", reg_fills[75], rx_fill_rows[75]));
    rx_untouched(4'h0, 75, "rx_late_fill");
  endtask

  // A context register read handed to the core just after the core reset, which waits there for
  // the context's initialization, then an AXI reset of the minimum length. The access after it
  // must get its own answer: a write of IRQ_ENABLE, or a read of ID.
  task automatic case_axi_reset_context(input bit write);
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    longint unsigned released;
    lenient_on();
    checker_reset();
    reset_both(20);
    released = cycle;
    quiet_check_on = 1;
    repeat (2) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_start(0, rx_trib_addr(0, T_CONFIG), 32'h0);
    while (!(m_busy && m_ar_done))
      @(posedge axi_clk);
    $display("RX_TRIB_CONFIG[0] read handed to the core %0d cycles after rst_n was released", cycle - released);
    if (cycle - released > 100)
      fail($sformatf("the read of RX_TRIB_CONFIG[0] was taken only %0d cycles after rst_n was released",
                     cycle - released));

    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (8)
      @(posedge axi_clk);
    axi_rst_n <= 1;
    axi_finish(resp, aborted, value);
    if (!aborted)
      $display("note: the read of RX_TRIB_CONFIG[0] was answered %0d before the AXI reset", resp);
    repeat (2) @(posedge axi_clk);
    #(period_ns / 4.0);
    if (write) begin
      axi_access(1, A_IRQ_ENABLE, 32'h1_FFFF, value, resp, aborted);
      if (aborted || resp != 2'b00)
        fail($sformatf("IRQ_ENABLE write after the AXI reset answered %0d%s", resp, aborted ? " (aborted)" : ""));
      reg_expect(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1_FFFF, "IRQ_ENABLE after its write behind an AXI reset");
      reg_write(A_IRQ_ENABLE, 32'h0);
    end else begin
      axi_access(0, A_ID, 32'h0, value, resp, aborted);
      if (aborted || resp != 2'b00)
        fail($sformatf("ID read after the AXI reset answered %0d%s", resp, aborted ? " (aborted)" : ""));
      else if (value != ID_VALUE)
        fail($sformatf("ID read after the AXI reset gives %h, expected %h", value, ID_VALUE));
    end
    wait_cycles(2000);
    reg_expect(rx_trib_addr(0, T_CONFIG), 32'hFFFF_FFFF, 32'h0, "RX_TRIB_CONFIG[0] after the resets");
  endtask

  // Random mixes of the guard cases below, repeatable from the seed that the bench gives as the
  // case's delay (rx_full_rate:3 is seed 3)
  int unsigned mix_state;

  function automatic int mix_random(input int range);
    mix_state = mix_state * 1103515245 + 12345;
    return int'((mix_state >> 8) % 32'(range));
  endfunction

  // Tributaries on all 80 slots, numbered at random: about 45% one-slot ones, the others of 2 to
  // 16 slots, half of them kept on one line where it has room and the rest spread over the lines
  task automatic rx_mix_plan();
    int free_line [80];
    int free_slot [80];
    int free_count;
    int order [TRIBS];
    int pick;
    int swap;
    int ts;
    int line;
    int taken;
    plan_reset();
    for (int t = 0; t < TRIBS; t++)
      order[t] = t;
    for (int t = TRIBS - 1; t > 0; t--) begin
      pick = mix_random(t + 1);
      swap = order[t];
      order[t] = order[pick];
      order[pick] = swap;
    end
    free_count = 0;
    for (int n = 0; n < LINES; n++)
      for (int b = 0; b < SLOTS; b++) begin
        free_line[free_count] = n;
        free_slot[free_count] = b;
        free_count++;
      end

    for (int i = 0; i < TRIBS && free_count > 0; i++) begin
      ts = mix_random(100) < 45 ? 1 : 2 + mix_random(15);
      if (ts > free_count)
        ts = free_count;
      line = -1;
      if (ts > 1 && mix_random(2) == 0) begin
        line = mix_random(LINES);
        for (int k = 0; k < LINES; k++) begin
          taken = 0;
          for (int f = 0; f < free_count; f++)
            taken += free_line[f] == (line + k) % LINES;
          if (taken >= ts) begin
            line = (line + k) % LINES;
            break;
          end
          if (k == LINES - 1)
            line = -1;
        end
      end
      for (int j = 0; j < ts; j++) begin
        do
          pick = mix_random(free_count);
        while (line >= 0 && free_line[pick] != line);
        plan_slot(order[i], free_line[pick], free_slot[pick]);
        free_count--;
        free_line[pick] = free_line[free_count];
        free_slot[pick] = free_slot[free_count];
      end
    end
    plan_complete(STORE_ROWS);
  endtask

  function automatic string rx_mix_text();
    string text;
    int count;
    int spanning;
    count = 0;
    spanning = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        count++;
        if (!(trib_lines[t] inside {4'b0001, 4'b0010, 4'b0100, 4'b1000}))
          spanning++;
      end
    return $sformatf("%0d tributaries on %0d slots, %0d of them over several lines", count, plan_slot_count(),
                     spanning);
  endfunction

  // All 80 rx slots at Cm 952
  // Seed 1 has the 80 one-slot tributaries (20n + b on slot b of line n), any other seed a random
  // mix. The rx frame starts lie within 40 cycles of each other at random and the fabric is always
  // ready. No row may be discarded or filled, no slice may overflow, and the rx figure over one
  // multiframe must reach 400 Gb/s.
  task automatic case_rx_full_rate();
    int rx_skew [LINES];
    mix_state = 32'(phase_delay);
    if (phase_delay == 1) begin
      plan_reset();
      for (int n = 0; n < LINES; n++)
        for (int b = 0; b < SLOTS; b++)
          plan_slot(20 * n + b, n, b);
      plan_complete(STORE_ROWS);
    end else begin
      rx_mix_plan();
    end
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, MF_ROUNDS);
    plan_schedule();
    for (int n = 0; n < LINES; n++)
      rx_skew[n] = mix_random(41);
    $display("rx_full_rate: seed %0d, %s, rx skews %0d %0d %0d %0d", phase_delay, rx_mix_text(), rx_skew[0],
             rx_skew[1], rx_skew[2], rx_skew[3]);
    rx_first_frame = 16;
    lines_start(rx_skew, rx_skew);
    rx_alone = 1;
    bring_up(1024);
    wait_cycles(3000);
    strict_on();
    progress_mark();
    measure(1);
    progress_check("rx_full_rate");
    rx_untouched(4'h0, -1, "rx_full_rate");
    reg_expect(A_IRQ_STATUS, 32'hC00, 32'h0, "rx_full_rate: rows discarded or filled");
    $display("rx_full_rate: rx %0.2f Gb/s", rx_gbps);
    if (rx_gbps < 400.0)
      fail($sformatf("rx_full_rate: rx throughput %0.2f Gb/s, below 400", rx_gbps));
  endtask

  // A random mix on all 80 rx slots, each tributary at its own Cm of 226 to 952, with the
  // fabric ready in 92% of the cycles at random. The fabric then takes up to 0.92 rows a cycle
  // against the 0.82 that full lines bring, and a run of low cycles as long as RX_STALL_LIMIT
  // (64) has a chance of 0.08^64, so no row may be discarded or filled and no slice may overflow.
  localparam int RX_READY_PERMILLE = 920;

  task automatic case_rx_ready_share();
    int rx_skew [LINES];
    mix_state = 32'(phase_delay);
    rx_mix_plan();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, 226 + mix_random(MF_ROUNDS - 226 + 1));
    plan_schedule();
    for (int n = 0; n < LINES; n++)
      rx_skew[n] = mix_random(41);
    $display("rx_ready_share: seed %0d, %s, rx skews %0d %0d %0d %0d", phase_delay, rx_mix_text(), rx_skew[0],
             rx_skew[1], rx_skew[2], rx_skew[3]);
    rx_first_frame = 16;
    lines_start(rx_skew, rx_skew);
    rx_alone = 1;
    bring_up(1024);
    rx_ready_random = 32'(phase_delay);
    rx_ready_permille = RX_READY_PERMILLE;
    wait_cycles(3000);
    strict_on();
    for (int k = 0; k < 2; k++)
      run_checked(MF_CYCLES, $sformatf("rx_ready_share multiframe %0d", k));
    rx_untouched(4'h0, -1, "rx_ready_share");
    reg_expect(A_IRQ_STATUS, 32'hC00, 32'h0, "rx_ready_share: rows discarded or filled");
    $display("rx_ready_share: slice overflows %0d %0d %0d %0d", reg_overflows[0], reg_overflows[1],
             reg_overflows[2], reg_overflows[3]);
  endtask

  // Stalls at the limit
  // RX_STALL_LIMIT is set to 4 to 64 at random and fab_rx_ready goes low sixteen times, for
  // RX_STALL_LIMIT cycles or one less, 300 to 1,500 cycles apart. Rows are discarded only once
  // the ready has been low for more than the limit, so IRQ_STATUS bit 10 must stay clear and no
  // row may be discarded or filled. Tributaries as in rx_full_rate, at Cm 952.
  task automatic case_rx_stall_limit();
    int rx_skew [LINES];
    int limit;
    int length;
    int longest;
    mix_state = 32'(phase_delay);
    rx_mix_plan();
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t])
        plan_cm(t, MF_ROUNDS);
    plan_schedule();
    for (int n = 0; n < LINES; n++)
      rx_skew[n] = mix_random(41);
    limit = 4 + mix_random(61);
    $display("rx_stall_limit: seed %0d, %s, RX_STALL_LIMIT %0d", phase_delay, rx_mix_text(), limit);
    rx_first_frame = 16;
    lines_start(rx_skew, rx_skew);
    rx_alone = 1;
    bring_up(1024);
    reg_write(A_RX_STALL_LIMIT, 32'(limit));
    wait_cycles(3000);
    strict_on();
    progress_mark();
    longest = 0;
    for (int i = 0; i < 16; i++) begin
      length = limit - mix_random(2);
      if (length > longest)
        longest = length;
      rx_stall_request = length;
      wait_cycles(300 + mix_random(1201));
    end
    wait_cycles(3000);
    progress_check("rx_stall_limit");
    rx_untouched(4'h0, -1, "rx_stall_limit");
    reg_expect(A_IRQ_STATUS, 32'hC00, 32'h0, "rx_stall_limit: rows discarded or filled");
    $display("rx_stall_limit: sixteen stalls of up to %0d cycles with RX_STALL_LIMIT %0d", longest, limit);
  endtask

  task automatic cases_rx(input string name, output bit found);
    found = 1;
    case (name)
      "jc_tx_patterns":          case_jc_tx_patterns();
      "jc_rx_patterns":          case_jc_rx_patterns();
      "rx_relock_phase":         case_rx_relock_phase();
      "rx_line_silent":          case_rx_line_silent();
      "rx_line_silent_last":     case_rx_line_silent_last();
      "rx_back_to_back":         case_rx_back_to_back();
      "rx_enable_late":          case_rx_enable_late();
      "rx_late_fill":            case_rx_late_fill();
      "rx_full_rate":            case_rx_full_rate();
      "rx_ready_share":          case_rx_ready_share();
      "rx_stall_limit":          case_rx_stall_limit();
      "axi_reset_context_write": case_axi_reset_context(1);
      "axi_reset_context_read":  case_axi_reset_context(0);
      default: found = 0;
    endcase
  endtask
