// tx framer and line checker: asks for words at the line rate and parses the answers
`timescale 1ns / 1ps
module odtu_tb_tx_line
  import odtu_tb_pkg::*;
#(
  parameter int LINE = 0
) (
  input  logic             clk,
  input  longint unsigned  cycle,
  input  logic             excused,
  output logic             req,
  output logic             sof,
  input  logic [127:0]     data,
  input  logic             valid
);

  // Framer
  int pace;
  int frame;
  int word;
  int hold;
  int paced_word;
  bit tick;
  bit ask;
  bit running;
  bit suppressed;

  // Requests by the cycle in which they were driven
  bit history_req [16];
  int history_frame [16];
  int history_word [16];

  // Parsed frame
  bit omfi_known;
  int omfi;
  int omfi_frame;
  logic [47:0] jc;

  int slot_index;
  int pindex;
  int round;
  int trib;
  int key;
  int mf_id;
  int cm;
  int step;
  longint entity;
  int unsigned expected;
  int block_trib;
  int unsigned seq;
  int asked_frame;
  int asked_word;
  int decoded;
  bit crc6_ok;
  bit crc9_ok;
  bit pattern_ok;
  int key_next;
  int seen_epoch;

  // Last block of each slot, for the order check
  int unsigned slot_block [SLOTS];
  bit slot_block_valid [SLOTS];

  initial begin
    req = 0;
    sof = 0;
    running = 0;
    suppressed = 0;
    hold = 0;
    omfi_known = 0;
    seen_epoch = 0;
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      history_req[i] = 0;
    end
    for (int b = 0; b < SLOTS; b++)
      slot_block_valid[b] = 0;
  end

  // Framer timeline. A stopped framer keeps its frame count and resumes at a frame start.
  // Frame starts follow the line rate in both modes.
  always @(posedge clk) begin
    history_req[cycle % 16] = 0;
    if (!running && cycle == tx_start[LINE]) begin
      running = 1;
      pace = PACE_WRAP - PACE_STEP;
      paced_word = 0;
      frame = 0;
      word = 0;
      tx_frame[LINE] = 0;
    end

    if (running && word == 0 && hold == 0 && tx_delay[LINE] > 0) begin
      hold = tx_delay[LINE];
      tx_delay[LINE] = 0;
    end

    if (!running || hold > 0) begin
      if (hold > 0)
        hold--;
      req <= 0;
      sof <= 0;
    end else begin
      pace += PACE_STEP;
      tick = pace >= PACE_WRAP;
      if (tick)
        pace -= PACE_WRAP;
      if (tx_back_to_back[LINE]) begin
        ask = word != 0 || (tick && paced_word == 0);
        if (tick)
          paced_word = paced_word == FRAME_WORDS - 1 ? 0 : paced_word + 1;
      end else begin
        ask = tick;
      end
      if (ask) begin
        if (word == FRAME_WORDS - 1 && frame == tx_early_frame[LINE]) begin
          word = 0;
          frame++;
        end
        if (word == 0)
          suppressed = tx_stop[LINE] || (frame >= tx_away_first[LINE] && frame <= tx_away_last[LINE]);
        req <= !suppressed;
        sof <= word == 0 && !suppressed;
        if (!suppressed) begin
          history_req[cycle % 16] = 1;
          history_frame[cycle % 16] = frame;
          history_word[cycle % 16] = word;
        end
        word++;
        if (word == FRAME_WORDS) begin
          word = 0;
          frame++;
        end
        tx_frame[LINE] = frame;
      end else begin
        req <= 0;
        sof <= 0;
      end
    end
  end

  // Checker
  always @(posedge clk) begin
    if (seen_epoch != tx_epoch) begin
      seen_epoch = tx_epoch;
      omfi_known = 0;
      for (int b = 0; b < SLOTS; b++)
        slot_block_valid[b] = 0;
    end

    if (cycle > TX_LATENCY && !excused) begin
      if (valid != history_req[(cycle - TX_LATENCY - 1) % 16])
        fail($sformatf("line %0d: ln_tx_valid is %0d, 10 cycles after a request it must be %0d",
                       LINE, valid, history_req[(cycle - TX_LATENCY - 1) % 16]));
    end

    if (valid && history_req[(cycle - TX_LATENCY - 1) % 16] && !excused) begin
      asked_frame = history_frame[(cycle - TX_LATENCY - 1) % 16];
      asked_word = history_word[(cycle - TX_LATENCY - 1) % 16];
      if (asked_word == 0) begin
        if (omfi_known)
          omfi = (omfi + asked_frame - omfi_frame) % MF_FRAMES;
        omfi_frame = asked_frame;
      end
      pindex = payload_index(asked_word);
      if (pindex < 0)
        check_overhead();
      else if (omfi_known && omfi_frame == asked_frame)
        check_payload();
    end
  end

  task automatic check_overhead();
    int row;
    row = asked_word / ROW_WORDS;
    if (row < 3) begin
      jc[47 - 8 * row -: 8] = data[7:0];
      jc[23 - 8 * row -: 8] = data[15:8];
      return;
    end

    // OMFI, checked against the frame before and against the other lines
    if (omfi_known && omfi_frame == asked_frame && tx_check_on && data[4:0] != 5'(omfi))
      fail($sformatf("line %0d frame %0d: OMFI %0d, expected %0d", LINE, asked_frame, data[4:0], omfi));
    omfi = int'(data[4:0]);
    omfi_frame = asked_frame;
    omfi_known = omfi < MF_FRAMES;
    tx_omfi[asked_frame % 64][LINE] = omfi;
    tx_omfi_frame[asked_frame % 64][LINE] = asked_frame;
    for (int n = 0; n < LINES; n++) begin
      /*verilator unroll_disable*/
      if (n != LINE && tx_omfi_frame[asked_frame % 64][n] == asked_frame && tx_check_on) begin
        tx_omfi_checks++;
        if (tx_omfi[asked_frame % 64][n] != omfi)
          fail($sformatf("frame %0d: OMFI %0d on line %0d but %0d on line %0d", asked_frame, omfi, LINE,
                         tx_omfi[asked_frame % 64][n], n));
      end
    end
    if (!omfi_known)
      return;

    // JC of the slot that this OMFI names
    trib = slot_trib[LINE][omfi];
    if (trib < 0 || !slot_last[LINE][omfi] || !tx_trib_on[trib])
      return;
    mf_id = asked_frame - omfi;
    decoded = jc_decode(jc, tx_cm_last[trib], tx_cm_last_valid[trib], cm, crc6_ok, crc9_ok, pattern_ok);
    if (tx_check_on) begin
      if (!crc6_ok)
        fail($sformatf("line %0d frame %0d trib %0d: JC CRC-6 error", LINE, asked_frame, trib));
      if (!crc9_ok)
        fail($sformatf("line %0d frame %0d trib %0d: JC CRC-9 error", LINE, asked_frame, trib));
      if (!pattern_ok)
        fail($sformatf("line %0d frame %0d trib %0d: II/DI without its inversion pattern", LINE,
                       asked_frame, trib));

      // A step of one or two must be sent as its inversion pattern, never as the new value
      step = cm - tx_cm_last[trib];
      if (decoded != 0 && crc6_ok && tx_cm_last_valid[trib] && step != 0 && step >= -2 && step <= 2
          && jc[33] == jc[32] && {jc[45:40], jc[37:34]} == 10'(cm))
        fail($sformatf("line %0d frame %0d trib %0d: Cm %0d to %0d sent as a new value", LINE, asked_frame,
                       trib, tx_cm_last[trib], cm));
      if (decoded != 0 && cm > MF_ROUNDS)
        fail($sformatf("trib %0d: Cm %0d above 952", trib, cm));
      if (decoded != 0 && tx_cm_range_on && (cm < trib_cm_min[trib] || cm > trib_cm_max[trib]))
        fail($sformatf("trib %0d: Cm %0d outside its limits %0d to %0d", trib, cm, trib_cm_min[trib],
                       trib_cm_max[trib]));
    end
    if (trib == trace_trib)
      $display("trace: cycle %0d line %0d frame %0d (multiframe from frame %0d): JC Cm %0d, decoded %0d, CRC-6 %0d",
               bench_cycle, LINE, asked_frame, mf_id, cm, decoded, crc6_ok);
    if (decoded == 0 || !crc6_ok)
      return;

    // Cm for the next multiframe, and its first data entity
    key = mf_key(mf_id);
    key_next = mf_key(mf_id + MF_FRAMES);
    tx_cm_table[trib][key_next] = cm;
    tx_cm_id[trib][key_next] = mf_id + MF_FRAMES;
    if (tx_cm_id[trib][key] == mf_id && tx_entity_id[trib][key] == mf_id) begin
      tx_entity_base[trib][key_next] = tx_entity_base[trib][key] + tx_cm_table[trib][key];
    end else begin
      tx_entity_base[trib][key_next] = 0;
      tx_origin_valid[trib] = 0;
    end
    tx_entity_id[trib][key_next] = mf_id + MF_FRAMES;
    if (tx_cm_last_valid[trib] && cm != tx_cm_last[trib])
      tx_cm_changes[trib]++;
    tx_cm_last[trib] = cm;
    tx_cm_last_valid[trib] = 1;
    tx_jc_count[trib]++;
  endtask

  // A word of a held source that the fabric never sent is missing, so its zeros are due
  function automatic bit unsent_word();
    int unsigned block;
    if (!tx_unsent_ok[trib] || !tx_origin_valid[trib])
      return 0;
    block = tx_origin[trib] + int'(entity) * trib_ts[trib] + slot_rank[LINE][slot_index];
    return int'(block - tx_unsent_from[trib]) >= 0;
  endfunction

  task automatic check_payload();
    pindex += omfi * FRAME_PAYLOAD;
    slot_index = pindex % SLOTS;
    round = pindex / SLOTS + 1;
    trib = slot_trib[LINE][slot_index];
    if (trib < 0 || !tx_trib_on[trib])
      return;
    mf_id = asked_frame - omfi;
    key = mf_key(mf_id);
    if (tx_cm_id[trib][key] != mf_id || tx_entity_id[trib][key] != mf_id)
      return;
    cm = tx_cm_table[trib][key];
    if (!gmp_data(round, cm))
      return;
    entity = tx_entity_base[trib][key] + gmp_index(round, cm) - 1;

    // Restarted stream
    // Its first data entity in the restart multiframe starts at word t mod 4 of the first fabric
    // beat after the init.
    if (tx_restart_at[trib] >= 0 && mf_id == tx_restart_at[trib]) begin
      tx_origin[trib] = tx_restart_seq[trib] + trib % 4 - int'(tx_entity_base[trib][key]) * trib_ts[trib];
      tx_origin_valid[trib] = 1;
      tx_restart_at[trib] = -1;
    end

    if (trib == trace_trib && (data == '0 || !parse_block(data, block_trib, seq) || seq != tx_origin[trib]
        + int'(entity) * trib_ts[trib] + slot_rank[LINE][slot_index]))
      $display("trace: cycle %0d line %0d frame %0d round %0d Cm %0d entity %0d: word %h", bench_cycle, LINE,
               asked_frame, round, cm, entity, data[127:64]);

    // Underrun
    if (data == '0) begin
      tx_zero_count[trib]++;
      tx_zero_line[LINE]++;
      if (tx_check_on && !tx_zero_ok[trib] && !unsent_word())
        fail($sformatf("line %0d frame %0d slot %0d trib %0d: underrun", LINE, asked_frame, slot_index, trib));
      return;
    end

    if (!parse_block(data, block_trib, seq) || block_trib != trib) begin
      if (tx_check_on)
        fail($sformatf("line %0d frame %0d slot %0d round %0d: trib %0d expected, word %h", LINE, asked_frame,
                       slot_index, round, trib, data));
      return;
    end

    if (tx_order_on)
      order_check();
    tx_slot_words[LINE][slot_index]++;

    expected = tx_origin[trib] + int'(entity) * trib_ts[trib] + slot_rank[LINE][slot_index];
    if (!tx_origin_valid[trib]) begin
      tx_origin[trib] = seq - int'(entity) * trib_ts[trib] - slot_rank[LINE][slot_index];
      tx_origin_valid[trib] = 1;
    end else if (seq != expected) begin
      if (tx_check_on && !tx_resync_ok[trib])
        fail($sformatf("line %0d frame %0d slot %0d trib %0d: block %0d, expected %0d", LINE, asked_frame,
                       slot_index, trib, seq, expected));
      tx_origin[trib] = seq - int'(entity) * trib_ts[trib] - slot_rank[LINE][slot_index];
      tx_resync_count[trib]++;
    end
    tx_data_count[trib]++;
  endtask

  // A realignment may skip blocks but never go back or repeat one
  task automatic order_check();
    if (slot_block_valid[slot_index] && int'(seq - slot_block[slot_index]) <= 0)
      fail($sformatf("line %0d frame %0d slot %0d trib %0d: block %0d after block %0d", LINE, asked_frame,
                     slot_index, trib, seq, slot_block[slot_index]));
    if (tx_block_seen[trib][seq % 4096] == seq)
      fail($sformatf("line %0d frame %0d slot %0d trib %0d: block %0d sent twice", LINE, asked_frame, slot_index,
                     trib, seq));
    tx_block_seen[trib][seq % 4096] = seq;
    slot_block[slot_index] = seq;
    slot_block_valid[slot_index] = 1;
  endtask

endmodule
