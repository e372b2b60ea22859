// Reference model of the OTUC line format, GMP and JC coding, and the bench's shared state
`timescale 1ns / 1ps
package odtu_tb_pkg;

  // Line format
  localparam int LINES = 4;
  localparam int SLOTS = 20;
  localparam int TRIBS = 80;
  localparam int FRAME_WORDS = 956;
  localparam int ROW_WORDS = 239;
  localparam int ROW_PAYLOAD = 238;
  localparam int FRAME_PAYLOAD = 952;
  localparam int MF_FRAMES = 20;
  localparam int MF_ROUNDS = 952;
  localparam int TX_LATENCY = 10;
  localparam int STORE_ROWS = 128;

  // 4780 words in every 5813 cycles is 956 words in 1162.6 cycles
  localparam int PACE_STEP = 4780;
  localparam int PACE_WRAP = 5813;
  localparam int MF_CYCLES = 23252;

  // Schedules cover this many multiframes, and later ones reuse the last entry
  localparam int MF_MAX = 32;

  // rx framer pacing
  localparam int RX_SPREAD = 0;
  localparam int RX_BACK_TO_BACK = 1;
  localparam int RX_JITTER = 2;

  // JC faults injected by the line source
  localparam int JC_CLEAN = 0;
  localparam int JC_CRC6_PATTERN = 1;
  localparam int JC_CRC6_GARBLED = 2;
  localparam int JC_CRC9 = 3;
  localparam int JC_LOW_GARBLED = 4;
  localparam int JC_MIXED_UP = 5;
  localparam int JC_MIXED_DOWN = 6;

  // Top registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_RX_STALL_LIMIT = 16'h0014;
  localparam logic [15:0] A_RX_FILL_LIMIT = 16'h0018;
  localparam logic [15:0] A_SKEW_LIMIT = 16'h001C;
  localparam logic [15:0] A_RX_TRIB = 16'h1000;
  localparam logic [15:0] A_TX_TRIB = 16'h2000;
  localparam logic [15:0] A_SLICE = 16'h8000;

  // Offsets within a tributary's block of 0x20
  localparam int T_CONFIG = 'h00;
  localparam int T_LINES = 'h04;
  localparam int T_CM = 'h08;
  localparam int T_POS = 'h0C;
  localparam int T_DISCARDS = 'h10;
  localparam int T_FILLS = 'h14;
  localparam int T_JC_ERRORS = 'h18;
  localparam int T_CM_LIMITS = 'h08;
  localparam int T_TX_CM = 'h0C;
  localparam int T_UNDERRUNS = 'h10;
  localparam int T_LATE = 'h14;
  localparam int T_REGION = 'h1C;

  // Slice registers (byte offsets within the slice window)
  localparam int S_RX_CAL = 'h000;
  localparam int S_TX_CAL = 'h100;
  localparam int S_CONTROL = 'h200;
  localparam int S_STATUS = 'h204;
  localparam int S_RX_DROP = 'h208;
  localparam int S_RX_CRC6 = 'h20C;
  localparam int S_RX_CRC9 = 'h210;
  localparam int S_RX_OVERFLOW = 'h214;
  localparam int S_TX_UNDERRUN = 'h218;

  localparam logic [31:0] ID_VALUE = 32'h0D7C_0401;

  // Tributary plan, the same calendar in both directions
  int slot_trib [LINES][SLOTS];
  int slot_rank [LINES][SLOTS];
  bit slot_last [LINES][SLOTS];
  bit trib_used [TRIBS];
  int trib_ts [TRIBS];
  bit [3:0] trib_lines [TRIBS];
  int trib_rows_rx [TRIBS];
  int trib_base_rx [TRIBS];
  int trib_rows_tx [TRIBS];
  int trib_base_tx [TRIBS];
  int trib_cm_min [TRIBS];
  int trib_cm_max [TRIBS];

  // An rx LINES mask written before CONFIG and replaced by trib_lines after it (-1 for none)
  int rx_lines_stale [TRIBS];

  // rx source schedule: Cm in use per multiframe, JC fault, and the first block of each multiframe
  int rx_cm [TRIBS][MF_MAX];
  int rx_jc_fault [TRIBS][MF_MAX];
  int unsigned rx_seq_base [TRIBS][MF_MAX];

  // Line controls written by the scenario. The rx sources start in frame rx_first_frame, by
  // default 14 frames before a multiframe boundary, so that the whole configuration is in place
  // at that boundary. A run that waits for the first multiframe start after its checks begin
  // sets 16 instead: the lines then start four frames before a boundary, and a multiframe starts
  // at cycle 74,470, about 1,000 cycles after the checks begin, rather than at 86,100.
  int rx_first_frame = 6;
  longint unsigned rx_start [LINES];
  bit rx_down [LINES];
  bit rx_omfi_bad [LINES];
  int rx_delay [LINES];
  int rx_frame [LINES];

  // rx framer pacing (RX_SPREAD, RX_BACK_TO_BACK or RX_JITTER), a silent line that keeps its frame
  // timing but sends no word, and a shift added to the OMFI that a line sends
  int rx_pacing [LINES];
  bit rx_silent [LINES];
  int rx_omfi_shift [LINES];

  // A line that reaches word rx_stop_word of a frame goes silent and down in place of sending it,
  // so 0 stops it right after the last word of a frame. rx_word_cycle is the cycle in which the
  // line's latest word was put on its pins.
  int rx_stop_word [LINES] = '{-1, -1, -1, -1};
  longint unsigned rx_word_cycle [LINES];

  longint unsigned tx_start [LINES];
  bit tx_stop [LINES];
  int tx_delay [LINES];
  int tx_frame [LINES];

  // A back-to-back framer asks for its 956 words in consecutive cycles and then idles until its
  // next frame start. A framer is away (sends no request) in frames tx_away_first to
  // tx_away_last of its own count.
  bit tx_back_to_back [LINES] = '{0, 0, 0, 0};
  int tx_away_first [LINES] = '{-1, -1, -1, -1};
  int tx_away_last [LINES] = '{-1, -1, -1, -1};

  // In frame tx_early_frame of its count a framer gives its frame start flag to the last request
  // of the frame, so that frame has 955 words and every later frame starts a request early
  int tx_early_frame [LINES] = '{-1, -1, -1, -1};

  // rx source progress: highest block number sent per line and tributary
  int unsigned rx_sent_last [LINES][TRIBS];
  bit rx_sent_any [LINES][TRIBS];

  // tx line checker state, shared by the four lines
  bit tx_check_on;
  bit tx_cm_range_on;
  bit tx_trib_on [TRIBS];
  bit tx_zero_ok [TRIBS];
  bit tx_resync_ok [TRIBS];
  int tx_cm_table [TRIBS][16];
  int tx_cm_id [TRIBS][16];
  longint tx_entity_base [TRIBS][16];
  int tx_entity_id [TRIBS][16];
  int tx_cm_last [TRIBS];
  bit tx_cm_last_valid [TRIBS];
  int unsigned tx_origin [TRIBS];
  bit tx_origin_valid [TRIBS];
  // Restart multiframe and first fabric block of a watched restart
  int tx_restart_at [TRIBS];
  int unsigned tx_restart_seq [TRIBS];
  int tx_zero_count [TRIBS];
  int tx_zero_line [LINES];
  int tx_data_count [TRIBS];
  int tx_resync_count [TRIBS];
  int tx_cm_changes [TRIBS];
  int tx_jc_count [TRIBS];
  int tx_omfi [64][LINES];
  int tx_omfi_frame [64][LINES];
  int tx_omfi_checks;
  int tx_epoch;

  // With its fabric source held, a tributary's words from block tx_unsent_from on are missing
  bit tx_unsent_ok [TRIBS];
  int unsigned tx_unsent_from [TRIBS];

  // Order checks that hold through stalls and restarts: each slot's blocks rise, and no block
  // goes out twice (the last block seen at each index of a 4096-block window). Data words are
  // counted per slot.
  bit tx_order_on = 0;
  int unsigned tx_block_seen [TRIBS][4096];
  int tx_slot_words [LINES][SLOTS];

  // Errors
  longint unsigned bench_cycle;
  int trace_trib = -1;
  int errors;
  int error_prints;
  bit quiet_check_on;

  // Each kind of failure (its text without numbers) is printed three times at most
  int error_kinds [string];

  function automatic void fail(input string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, message.substr(i, i)};
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && error_prints < 200) begin
      error_prints++;
      $display("BENCH FAIL: %s (cycle %0d)", message, bench_cycle);
    end
  endfunction

  // CRC-6 of G.709 Annex D (x^6 + x^3 + x^2 + 1), most significant bit first
  function automatic logic [5:0] crc6(input logic [11:0] message);
    logic [5:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 11; i >= 0; i--) begin
      feedback = message[i] ^ remainder[5];
      remainder = {remainder[4:0], 1'b0};
      if (feedback)
        remainder ^= 6'b001101;
    end
    return remainder;
  endfunction

  // CRC-9 of G.709 Annex D (x^9 + x^3 + x^2 + 1)
  function automatic logic [8:0] crc9(input logic [17:0] message);
    logic [8:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 17; i >= 0; i--) begin
      feedback = message[i] ^ remainder[8];
      remainder = {remainder[7:0], 1'b0};
      if (feedback)
        remainder ^= 9'b000001101;
    end
    return remainder;
  endfunction

  // JC1 to JC6 as {JC1, JC2, JC3, JC4, JC5, JC6}. G.709 bit 1 is the byte's bit 7.
  // C1 is cbits[9], D1 is dsum[17]. Bit 1 of JC4 and JC5 is reserved (0), and bit 1 of JC6 is
  // their odd parity (OP), so 1.
  function automatic logic [47:0] jc_pack(input logic [9:0] cbits, input logic ii, input logic di,
                                          input logic [17:0] dsum, input logic [5:0] crc_c,
                                          input logic [8:0] crc_d);
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    logic [7:0] jc4;
    logic [7:0] jc5;
    logic [7:0] jc6;
    jc1 = {dsum[10:9], cbits[9:4]};
    jc2 = {dsum[1:0], cbits[3:0], ii, di};
    jc3 = {crc_d[1:0], crc_c};
    jc4 = {1'b0, dsum[17:11]};
    jc5 = {1'b0, dsum[8:2]};
    jc6 = {1'b1, crc_d[8:2]};
    return {jc1, jc2, jc3, jc4, jc5, jc6};
  endfunction

  // Inversion patterns of G.709 Table D.3, C1 the most significant bit: +1 inverts C1 C3 C5 C7 C9,
  // -1 C1 C4 C6 C7 C10, +2 C2 C4 C5 C8 C10 and -2 C2 C3 C6 C8 C9
  localparam logic [9:0] INC_MASK = 10'h2AA;
  localparam logic [9:0] DEC_MASK = 10'h259;
  localparam logic [9:0] INC2_MASK = 10'h165;
  localparam logic [9:0] DEC2_MASK = 10'h196;

  // Encodes Cm(t) after Cm(t-1): unchanged with II = DI = 0, a step up by one or two with its
  // pattern and II = 1, a step down with its pattern and DI = 1, and any larger step as the
  // plain value with II = DI = 1.
  function automatic logic [47:0] jc_encode(input int cm, input int cm_prev, input logic [17:0] dsum,
                                            input int fault);
    logic [9:0] cbits;
    logic ii;
    logic di;
    logic [5:0] crc_c;
    logic [8:0] crc_d;
    if (cm == cm_prev) begin
      cbits = 10'(cm);
      ii = 0;
      di = 0;
    end else if (cm == cm_prev + 1) begin
      cbits = 10'(cm_prev) ^ INC_MASK;
      ii = 1;
      di = 0;
    end else if (cm == cm_prev - 1) begin
      cbits = 10'(cm_prev) ^ DEC_MASK;
      ii = 0;
      di = 1;
    end else if (cm == cm_prev + 2) begin
      cbits = 10'(cm_prev) ^ INC2_MASK;
      ii = 1;
      di = 0;
    end else if (cm == cm_prev - 2) begin
      cbits = 10'(cm_prev) ^ DEC2_MASK;
      ii = 0;
      di = 1;
    end else begin
      cbits = 10'(cm);
      ii = 1;
      di = 1;
    end

    // Faults that change the Cm field. The mixed ones carry the high bits of one step
    // direction and the low bits of the other, which the receiver must not trust.
    case (fault)
      JC_CRC6_GARBLED: begin
        cbits ^= 10'b10_0110_0001;
        ii = 1;
        di = 0;
      end
      JC_LOW_GARBLED: cbits[3:0] ^= 4'b0110;
      JC_MIXED_UP: begin
        cbits = {6'(cm_prev >> 4) ^ DEC_MASK[9:4], 4'(cm_prev) ^ INC_MASK[3:0]};
        ii = 1;
        di = 0;
      end
      JC_MIXED_DOWN: begin
        cbits = {6'(cm_prev >> 4) ^ INC_MASK[9:4], 4'(cm_prev) ^ DEC_MASK[3:0]};
        ii = 0;
        di = 1;
      end
      default: ;
    endcase
    crc_c = crc6({cbits, ii, di});
    crc_d = crc9(dsum);

    // Every fault but JC_CRC9 breaks CRC-6
    if (fault == JC_CRC9)
      crc_d ^= 9'b0_0010_0000;
    else if (fault != JC_CLEAN)
      crc_c ^= 6'b000100;
    return jc_pack(cbits, ii, di, dsum, crc_c, crc_d);
  endfunction

  // Decodes the JC bytes against the previous Cm. Returns 0 when Cm can't be known.
  function automatic bit jc_decode(input logic [47:0] jc, input int cm_prev, input bit prev_valid,
                                   output int cm, output bit crc6_ok, output bit crc9_ok,
                                   output bit pattern_ok);
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    logic [7:0] jc4;
    logic [7:0] jc5;
    logic [7:0] jc6;
    logic [9:0] cbits;
    logic ii;
    logic di;
    logic [17:0] dsum;
    {jc1, jc2, jc3, jc4, jc5, jc6} = jc;
    cbits = {jc1[5:0], jc2[5:2]};
    ii = jc2[1];
    di = jc2[0];
    dsum = {jc4[6:0], jc1[7:6], jc5[6:0], jc2[7:6]};
    crc6_ok = crc6({cbits, ii, di}) == jc3[5:0];
    crc9_ok = crc9(dsum) == {jc6[6:0], jc3[7:6]};
    pattern_ok = 1;
    cm = int'(cbits);
    if (!ii && !di)
      return 1;

    // Without the previous value only a plain step (II = DI = 1) can be read
    if (ii && di)
      return 1;
    if (!prev_valid)
      return 0;
    if (ii) begin
      pattern_ok = cbits == (10'(cm_prev) ^ INC_MASK) || cbits == (10'(cm_prev) ^ INC2_MASK);
      cm = cbits == (10'(cm_prev) ^ INC2_MASK) ? cm_prev + 2 : cm_prev + 1;
    end else begin
      pattern_ok = cbits == (10'(cm_prev) ^ DEC_MASK) || cbits == (10'(cm_prev) ^ DEC2_MASK);
      cm = cbits == (10'(cm_prev) ^ DEC2_MASK) ? cm_prev - 2 : cm_prev - 1;
    end
    return 1;
  endfunction

  // Payload block of tributary trib with block number seq. It is never all zeros
  // (tx underrun) or all ones (rx fill).
  function automatic logic [127:0] make_block(input int trib, input int unsigned seq);
    logic [31:0] check;
    check = (seq * 32'h9E37_79B9) ^ {24'h5EED00, 8'(trib)};
    return {8'hA5, 8'(trib), ~8'(trib), 8'h3C, seq, ~seq, check};
  endfunction

  function automatic bit parse_block(input logic [127:0] block, output int trib, output int unsigned seq);
    logic [31:0] check;
    trib = int'(block[119:112]);
    seq = block[95:64];
    check = (seq * 32'h9E37_79B9) ^ {24'h5EED00, 8'(trib)};
    return block[127:120] == 8'hA5 && block[103:96] == 8'h3C && block[111:104] == ~block[119:112]
           && block[63:32] == ~block[95:64] && block[31:0] == check && trib < TRIBS;
  endfunction

  // GMP: entity j (1 to 952) of a multiframe is data when (j Cm) mod 952 < Cm, and it
  // is then data entity number floor(j Cm / 952) of the multiframe.
  function automatic bit gmp_data(input int round, input int cm);
    return (round * cm) % MF_ROUNDS < cm;
  endfunction

  function automatic int gmp_index(input int round, input int cm);
    return (round * cm) / MF_ROUNDS;
  endfunction

  // Payload word position: payload index within the frame, or -1 for overhead
  function automatic int payload_index(input int word);
    int row;
    int column;
    row = word / ROW_WORDS;
    column = word % ROW_WORDS;
    if (column == 0)
      return -1;
    return row * ROW_PAYLOAD + column - 1;
  endfunction

  function automatic int mf_clip(input int mf);
    if (mf < 0)
      return 0;
    if (mf >= MF_MAX)
      return MF_MAX - 1;
    return mf;
  endfunction

  // One rx line word of frame number frame (frame 0 starts multiframe 0)
  function automatic logic [127:0] rx_word(input int line, input int frame, input int word);
    int omfi;
    int mf;
    int row;
    int pindex;
    int slot;
    int round;
    int trib;
    int cm;
    int entity;
    logic [47:0] jc;
    logic [7:0] byte14;
    logic [7:0] byte15;
    omfi = frame % MF_FRAMES;
    mf = frame / MF_FRAMES;
    pindex = payload_index(word);

    // Overhead word: JC of the slot that this OMFI names, OMFI in row 4
    if (pindex < 0) begin
      row = word / ROW_WORDS;
      byte14 = 8'h00;
      byte15 = 8'h00;
      if (row == 3) begin
        byte15 = {3'b000, rx_omfi_bad[line] ? 5'd31 : 5'((omfi + rx_omfi_shift[line]) % MF_FRAMES)};
      end else begin
        trib = slot_trib[line][omfi];
        if (trib >= 0 && slot_last[line][omfi]) begin
          jc = jc_encode(rx_cm[trib][mf_clip(mf + 1)], rx_cm[trib][mf_clip(mf)],
                         18'(mf * 7919 + trib * 31), rx_jc_fault[trib][mf_clip(mf)]);
          byte15 = jc[47 - 8 * row -: 8];
          byte14 = jc[23 - 8 * row -: 8];
        end
      end
      return {8'hF6, 8'hF6, 8'hF6, 8'h28, 8'h28, 8'h28, 8'(line), 8'(frame), 48'h0, byte14, byte15};
    end

    // Payload word
    pindex += omfi * FRAME_PAYLOAD;
    slot = pindex % SLOTS;
    round = pindex / SLOTS + 1;
    trib = slot_trib[line][slot];
    if (trib < 0)
      return {16{8'h96}};
    cm = rx_cm[trib][mf_clip(mf)];
    if (!gmp_data(round, cm))
      return {8'h5A, 8'(slot), 16'(round), 96'h0};
    entity = gmp_index(round, cm) - 1;
    return make_block(trib, rx_seq_base[trib][mf_clip(mf)] + entity * trib_ts[trib] + slot_rank[line][slot]);
  endfunction

  // Plan building
  function automatic void plan_clear();
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        slot_trib[n][b] = -1;
        slot_rank[n][b] = 0;
        slot_last[n][b] = 0;
      end
    end
    for (int t = 0; t < TRIBS; t++) begin
      trib_used[t] = 0;
      trib_ts[t] = 0;
      trib_lines[t] = 0;
      trib_rows_rx[t] = 0;
      trib_rows_tx[t] = 0;
      trib_cm_min[t] = 0;
      trib_cm_max[t] = 0;
      rx_lines_stale[t] = -1;
      for (int k = 0; k < MF_MAX; k++) begin
        /*verilator unroll_disable*/
        rx_cm[t][k] = 0;
        rx_jc_fault[t][k] = JC_CLEAN;
      end
    end
  endfunction

  function automatic void plan_slot(input int trib, input int line, input int slot);
    if (trib < 0 || trib >= TRIBS)
      $fatal(1, "tributary %0d out of range", trib);
    if (slot_trib[line][slot] >= 0)
      $fatal(1, "slot %0d.%0d given twice", line, slot);
    slot_trib[line][slot] = trib;
    trib_used[trib] = 1;
  endfunction

  function automatic void plan_slots(input int trib, input int line, input int first, input int count);
    for (int b = first; b < first + count; b++)
      plan_slot(trib, line, b);
  endfunction

  function automatic void plan_cm(input int trib, input int cm);
    for (int k = 0; k < MF_MAX; k++) begin
      /*verilator unroll_disable*/
      rx_cm[trib][k] = cm;
    end
    trib_cm_min[trib] = cm;
    trib_cm_max[trib] = cm;
  endfunction

  // Smallest region that the store rules allow: one row for one slot, ceil(ts/4) + 2 rows
  // within one slice and ceil(0.72 ts) + 1 rows across slices
  function automatic int min_rows(input int trib);
    int ts;
    ts = trib_ts[trib];
    if (ts == 1)
      return 1;
    if (trib_lines[trib] inside {4'b0001, 4'b0010, 4'b0100, 4'b1000})
      return (ts + 3) / 4 + 2;
    return (72 * ts + 99) / 100 + 1;
  endfunction

  // REGION register value, with NEED in [7:0] and SMALL in [8]
  function automatic logic [31:0] region_value(input int ts, input logic [3:0] lines, input int rows,
                                               input bit enable);
    int need;
    if (ts == 1)
      need = 1;
    else if (lines inside {4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000})
      need = (ts + 3) / 4 + 2;
    else
      need = (72 * ts + 99) / 100 + 1;
    return {23'b0, enable && rows < need, 8'(need)};
  endfunction

  // Ranks, last slots and line masks. Extra rows go first to tributaries of more than one slot,
  // then to every tributary in turn, in tributary order, until the store is full.
  function automatic void plan_finish(input int extra_rows);
    int key;
    int rank;
    int best_key;
    int rows_total;
    int base;
    for (int t = 0; t < TRIBS; t++) begin
      trib_ts[t] = 0;
      trib_lines[t] = 0;
      best_key = -1;
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < LINES; n++) begin
          /*verilator unroll_disable*/
          if (slot_trib[n][b] == t) begin
            slot_rank[n][b] = trib_ts[t];
            slot_last[n][b] = 0;
            trib_ts[t]++;
            trib_lines[t][n] = 1;
          end
        end
      end
      for (int b = SLOTS - 1; b >= 0 && best_key < 0; b--) begin
        /*verilator unroll_disable*/
        for (int n = LINES - 1; n >= 0 && best_key < 0; n--) begin
          /*verilator unroll_disable*/
          if (slot_trib[n][b] == t) begin
            slot_last[n][b] = 1;
            best_key = 4 * b + n;
          end
        end
      end
    end

    rows_total = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        if (trib_rows_rx[t] == 0)
          trib_rows_rx[t] = min_rows(t);
        if (trib_rows_rx[t] < min_rows(t))
          $fatal(1, "tributary %0d has %0d rows, its minimum is %0d", t, trib_rows_rx[t], min_rows(t));
        rows_total += trib_rows_rx[t];
      end
    $display("plan: minimum regions take %0d of %0d rows", rows_total, STORE_ROWS);
    for (int t = 0; t < TRIBS && rows_total < STORE_ROWS && extra_rows > 0; t++)
      if (trib_used[t] && trib_ts[t] > 1) begin
        trib_rows_rx[t]++;
        rows_total++;
        extra_rows--;
      end
    while (rows_total < STORE_ROWS && extra_rows > 0)
      for (int t = 0; t < TRIBS && rows_total < STORE_ROWS && extra_rows > 0; t++)
        if (trib_used[t]) begin
          trib_rows_rx[t]++;
          rows_total++;
          extra_rows--;
        end
    if (rows_total > STORE_ROWS)
      $fatal(1, "plan needs %0d rows", rows_total);

    base = 0;
    for (int t = 0; t < TRIBS; t++)
      if (trib_used[t]) begin
        trib_base_rx[t] = base;
        trib_rows_tx[t] = trib_rows_rx[t];
        trib_base_tx[t] = STORE_ROWS - base - trib_rows_rx[t];
        base += trib_rows_rx[t];
      end
    plan_sequence();
  endfunction

  // First block number of each multiframe of the rx source
  function automatic void plan_sequence();
    for (int t = 0; t < TRIBS; t++) begin
      rx_seq_base[t][0] = 0;
      for (int k = 1; k < MF_MAX; k++) begin
        /*verilator unroll_disable*/
        rx_seq_base[t][k] = rx_seq_base[t][k - 1] + rx_cm[t][k - 1] * trib_ts[t];
      end
    end
  endfunction

  function automatic int plan_slot_count();
    int count;
    count = 0;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < SLOTS; b++) begin
        /*verilator unroll_disable*/
        if (slot_trib[n][b] >= 0)
          count++;
      end
    end
    return count;
  endfunction

  // tx checker reset, for the start and after a core reset
  function automatic void tx_model_clear();
    for (int t = 0; t < TRIBS; t++) begin
      for (int k = 0; k < 16; k++) begin
        /*verilator unroll_disable*/
        tx_cm_table[t][k] = 0;
        tx_cm_id[t][k] = 32'h7FFF_0000;
        tx_entity_base[t][k] = 0;
        tx_entity_id[t][k] = 32'h7FFF_0000;
      end
      tx_cm_last_valid[t] = 0;
      tx_origin_valid[t] = 0;
      tx_restart_at[t] = -1;
    end
    for (int f = 0; f < 64; f++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < LINES; n++) begin
        /*verilator unroll_disable*/
        tx_omfi_frame[f][n] = -1;
      end
    end
    for (int t = 0; t < TRIBS; t++)
      for (int i = 0; i < 4096; i++) begin
        /*verilator unroll_disable*/
        tx_block_seen[t][i] = 32'hFFFF_FFFF;
      end
  endfunction

  function automatic int mf_key(input int mf_id);
    return ((mf_id + 20 * 4096) / 20) % 16;
  endfunction

endpackage
