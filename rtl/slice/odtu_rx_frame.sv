// Receive frame pipeline: word count, frame and multiframe lock, slot numbering.
// Frame lock is gained on two start-of-frame flags 956 words apart and lost after three
// frames in a row with the flag missing or misplaced, or after SILENT_LIMIT cycles without a
// word. Multiframe lock is gained on two consecutive OMFI values and lost after three
// mismatches. Payload words leave with their slot once the first multiframe start after lock
// has been seen.
module odtu_rx_frame
  import odtu_pkg::*;
#(
  parameter int SILENT_LIMIT = 384,
  parameter int QUIET_LIMIT = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rx_valid,
  input  logic                 rx_sof,
  input  logic [WORD_BITS-1:0] rx_data,
  input  logic                 rx_enable,

  output logic                 word_valid,
  output logic [4:0]           word_slot,
  output logic                 word_mf_start,
  output logic [WORD_BITS-1:0] word_data,

  output logic                 frame_lock,
  output logic                 mf_lock,
  output logic                 running,
  output logic [4:0]           frame_omfi,
  output logic                 mf_start,
  output logic                 lock_lost,
  output logic                 quiet,
  output logic                 drop,

  output logic                 jc_ready,
  output logic [4:0]           jc_slot,
  output logic [47:0]          jc_bytes
);

  localparam logic [9:0] LAST_WORD = 10'(FRAME_WORDS - 1);
  localparam logic [9:0] ROW2_WORD = 10'(ROW_WORDS);
  localparam logic [9:0] ROW3_WORD = 10'(2 * ROW_WORDS);
  localparam logic [9:0] ROW4_WORD = 10'(3 * ROW_WORDS);

  logic [9:0]  word_index;
  logic [9:0]  expected_index;
  logic [9:0]  index_now;
  logic [1:0]  frame_misses;
  logic [1:0]  omfi_misses;
  logic        start_pending;
  logic [4:0]  slot_count;
  logic [4:0]  omfi_next;
  logic [4:0]  omfi_seen;
  logic        frame_error;
  logic        overhead;
  logic [15:0] jc_row1;
  logic [15:0] jc_row2;
  logic        enabled;
  logic [8:0]  silent_count;
  logic        silent;

  always_comb begin
    expected_index = (word_index == LAST_WORD) ? 10'd0 : word_index + 10'd1;
    frame_error = frame_lock && ((expected_index == 10'd0) != rx_sof);
    if (rx_sof && !frame_lock) begin
      index_now = 10'd0;
    end else begin
      index_now = expected_index;
    end
    overhead = (index_now == 10'd0) || (index_now == ROW2_WORD) ||
               (index_now == ROW3_WORD) || (index_now == ROW4_WORD);
    omfi_next = (frame_omfi == 5'd19) ? 5'd0 : frame_omfi + 5'd1;
    omfi_seen = rx_data[4:0];
    silent = !rx_valid && silent_count == 9'(SILENT_LIMIT - 1);
  end

  // Line silence
  // A framer without input stops sending words, and the frame checks below would never see a
  // bad frame. The longest gap of a working framer is the idle part of a back-to-back frame,
  // about 207 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || rx_valid) begin
      silent_count <= '0;
    end else if (silent_count != 9'(SILENT_LIMIT - 1)) begin
      silent_count <= silent_count + 9'd1;
    end
  end

  // Inside a frame a working framer pauses for a few cycles at most, so a gap of QUIET_LIMIT
  // there means that the line has stopped. We flag it long before the lock goes, because the
  // other slices' words for the line's spanning tributaries start to be refused after about
  // 100 cycles. The gap after a frame's last word is left to the silence limit. The flag needs
  // only the multiframe lock, so a line that stops before its first multiframe start is flagged
  // as well.
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= 1'b0;
    else
      quiet <= !rx_valid && mf_lock && word_index != LAST_WORD &&
               silent_count == 9'(QUIET_LIMIT - 1);
  end

  // Frame and multiframe lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      frame_lock <= 1'b0;
      frame_misses <= '0;
      mf_lock <= 1'b0;
      omfi_misses <= '0;
      frame_omfi <= '0;
      running <= 1'b0;
      start_pending <= 1'b0;
      slot_count <= '0;
      mf_start <= 1'b0;
      lock_lost <= 1'b0;
      enabled <= 1'b0;
    end else begin
      if (!rx_enable) begin
        enabled <= 1'b0;
      end
      mf_start <= 1'b0;
      lock_lost <= 1'b0;

      if (rx_valid) begin
        word_index <= index_now;

        if (!frame_lock) begin
          if (rx_sof && expected_index == 10'd0) begin
            frame_lock <= 1'b1;
            frame_misses <= '0;
          end
        end else if (frame_error) begin
          frame_misses <= frame_misses + 2'd1;
          if (frame_misses == 2'd2) begin
            frame_lock <= 1'b0;
            mf_lock <= 1'b0;
            running <= 1'b0;
            lock_lost <= running;
          end
        end else if (rx_sof) begin
          frame_misses <= '0;
        end

        if (index_now == 10'd0) begin
          frame_omfi <= omfi_next;
          if (frame_lock && mf_lock && omfi_next == 5'd0) begin
            running <= 1'b1;
            enabled <= rx_enable;
            start_pending <= 1'b1;
            mf_start <= 1'b1;
          end
        end

        // Row 4 column 16 carries the OMFI of this frame
        if (index_now == ROW4_WORD && frame_lock) begin
          if (!mf_lock) begin
            frame_omfi <= omfi_seen;
            if (omfi_seen == frame_omfi && omfi_seen < 5'd20) begin
              mf_lock <= 1'b1;
              omfi_misses <= '0;
            end
          end else if (omfi_seen != frame_omfi) begin
            omfi_misses <= omfi_misses + 2'd1;
            if (omfi_misses == 2'd2) begin
              mf_lock <= 1'b0;
              running <= 1'b0;
              lock_lost <= running;
            end
          end else begin
            omfi_misses <= '0;
          end
        end

        if (!overhead && running) begin
          if (start_pending) begin
            slot_count <= 5'd1;
            start_pending <= 1'b0;
          end else begin
            slot_count <= (slot_count == 5'd19) ? 5'd0 : slot_count + 5'd1;
          end
        end
      end

      if (silent) begin
        frame_lock <= 1'b0;
        frame_misses <= '0;
        mf_lock <= 1'b0;
        running <= 1'b0;
        lock_lost <= running;
      end
    end
  end

  // Payload word stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_mf_start <= 1'b0;
      drop <= 1'b0;
    end else begin
      word_valid <= rx_valid && !overhead && running && enabled;
      word_mf_start <= rx_valid && !overhead && running && enabled && start_pending;
      drop <= rx_valid && !running && rx_enable;
    end
  end

  always_ff @(posedge clk) begin
    word_slot <= start_pending ? 5'd0 : slot_count;
    word_data <= rx_data;
  end

  // JC bytes: columns 15 and 16 of rows 1 to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc_ready <= 1'b0;
    end else begin
      jc_ready <= rx_valid && running && index_now == ROW3_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && index_now == 10'd0) begin
      jc_row1 <= rx_data[15:0];
    end
    if (rx_valid && index_now == ROW2_WORD) begin
      jc_row2 <= rx_data[15:0];
    end
    if (rx_valid && index_now == ROW3_WORD) begin
      jc_bytes <= {jc_row1, jc_row2, rx_data[15:0]};
      jc_slot <= frame_omfi;
    end
  end

endmodule
