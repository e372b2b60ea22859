// Slot calendar and GMP position generator for one direction of a slice.
// Each payload word reads its slot's calendar entry and GMP state, is marked data or stuff by
// a running sum of Cm modulo 952, and gets its store bank, row and lap over five stages.
// A multiframe start marks every slot pending, and each slot loads its next Cm and position
// the first time it is read after that, so no pipeline write-back can overtake the load.
// A position written as a restart marks that first word, so the fetch side can start the slot
// afresh.
module odtu_gmp
  import odtu_pkg::*;
#(
  parameter bit TX = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cal_write,
  input  logic [4:0]           cal_slot,
  input  logic                 cal_word,
  input  logic [31:0]          cal_wdata,
  input  logic [4:0]           cal_rd_slot,
  output logic [31:0]          cal_rd_a,
  output logic [31:0]          cal_rd_b,

  input  logic                 cm_valid,
  input  logic [TRIB_BITS-1:0] cm_trib,
  input  logic [CM_BITS-1:0]   cm_value,
  input  logic [POS_BITS-1:0]  cm_pos,
  input  logic                 cm_restart,

  input  logic                 in_valid,
  input  logic [4:0]           in_slot,
  input  logic                 in_mf_start,

  output logic                 out_valid,
  output logic                 out_data,
  output logic [4:0]           out_slot,
  output logic [TRIB_BITS-1:0] out_trib,
  output logic [1:0]           out_bank,
  output logic [ROW_BITS-1:0]  out_row,
  output logic [LAP_BITS-1:0]  out_lap,
  output logic [2:0]           out_window,
  output logic                 out_restart,
  output logic [SLOTS-1:0]     restart_slots,

  input  logic [4:0]           peek_slot,
  output logic                 peek_active,
  output logic                 peek_last,
  output logic [TRIB_BITS-1:0] peek_trib,
  output logic [CM_BITS-1:0]   peek_cm_cur,
  output logic [CM_BITS-1:0]   peek_cm_ann
);

  // Calendar
  logic [SLOTS-1:0]      cal_enable;
  logic [SLOTS-1:0]      cal_last;
  logic [SLOTS-1:0][6:0] cal_trib;
  logic [SLOTS-1:0][6:0] cal_ts;
  logic [SLOTS-1:0][6:0] cal_rank;
  logic [SLOTS-1:0][6:0] cal_base;
  logic [SLOTS-1:0][7:0] cal_rows;

  // Slot state
  logic [SLOTS-1:0]               active;
  logic [SLOTS-1:0]               pending;
  logic [SLOTS-1:0]               written;
  logic [SLOTS-1:0]               restart_next;
  logic [SLOTS-1:0][CM_BITS-1:0]  cm_next;
  logic [SLOTS-1:0][CM_BITS-1:0]  cm_ann;
  logic [SLOTS-1:0][CM_BITS-1:0]  cm_cur;
  logic [SLOTS-1:0][POS_BITS-1:0] pos_next;
  logic [SLOTS-1:0][POS_BITS-1:0] pos_run;
  logic [SLOTS-1:0][9:0]          accum;

  // Cm write match
  logic                write_valid;
  logic [CM_BITS-1:0]  write_value;
  logic [POS_BITS-1:0] write_pos;
  logic                write_restart;
  logic [SLOTS-1:0]    write_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cm_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_value <= cm_value;
    write_pos <= cm_pos;
    write_restart <= cm_restart;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_match[slot] <= (cal_trib[slot] == cm_trib);
    end
  end

  // Stage 0 read
  // Slot fields are read as an AND-OR over the decoded slot, which maps to about half the cells
  // of a multiplexer tree over 20 slots. The same holds for the peek and read-back ports.
  logic                in_pending;
  logic                in_written;
  logic                in_restart;
  logic                in_active;
  logic                in_enable;
  logic [CM_BITS-1:0]  in_cm_load;
  logic [CM_BITS-1:0]  in_cm_cur;
  logic [9:0]          in_accum;
  logic [POS_BITS-1:0] in_pos_next;
  logic [POS_BITS-1:0] in_pos_run;
  logic [6:0]          in_trib;
  logic [6:0]          in_ts;
  logic [6:0]          in_rank;
  logic [6:0]          in_base;
  logic [7:0]          in_rows;

  always_comb begin
    in_pending = 1'b0;
    in_written = 1'b0;
    in_restart = 1'b0;
    in_active = 1'b0;
    in_enable = 1'b0;
    in_cm_load = '0;
    in_cm_cur = '0;
    in_accum = '0;
    in_pos_next = '0;
    in_pos_run = '0;
    in_trib = '0;
    in_ts = '0;
    in_rank = '0;
    in_base = '0;
    in_rows = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_slot == 5'(slot)) begin
        in_pending = in_pending | pending[slot];
        in_written = in_written | written[slot];
        in_restart = in_restart | restart_next[slot];
        in_active = in_active | active[slot];
        in_enable = in_enable | cal_enable[slot];
        in_cm_load = in_cm_load | (TX ? cm_ann[slot] : cm_next[slot]);
        in_cm_cur = in_cm_cur | cm_cur[slot];
        in_accum = in_accum | accum[slot];
        in_pos_next = in_pos_next | pos_next[slot];
        in_pos_run = in_pos_run | pos_run[slot];
        in_trib = in_trib | cal_trib[slot];
        in_ts = in_ts | cal_ts[slot];
        in_rank = in_rank | cal_rank[slot];
        in_base = in_base | cal_base[slot];
        in_rows = in_rows | cal_rows[slot];
      end
    end
  end

  logic                read_pending;
  logic [CM_BITS-1:0]  read_cm;
  logic [9:0]          read_accum;
  logic [POS_BITS-1:0] read_pos;
  logic                read_active;
  logic                read_restart;

  always_comb begin
    read_pending = in_pending | in_mf_start;
    if (read_pending) begin
      read_cm = in_cm_load;
      read_accum = '0;
      read_active = in_enable;
      read_pos = in_written ? in_pos_next : in_pos_run;
      read_restart = in_written & in_restart;
    end else begin
      read_cm = in_cm_cur;
      read_accum = in_accum;
      read_active = in_active;
      read_pos = in_pos_run;
      read_restart = 1'b0;
    end
  end

  logic                s1_valid;
  logic [4:0]          s1_slot;
  logic                s1_active;
  logic [6:0]          s1_trib;
  logic [6:0]          s1_ts;
  logic [6:0]          s1_rank;
  logic [6:0]          s1_base;
  logic [7:0]          s1_rows;
  logic [CM_BITS-1:0]  s1_cm;
  logic [9:0]          s1_accum;
  logic [POS_BITS-1:0] s1_pos;
  logic                s1_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot <= in_slot;
    s1_active <= read_active;
    s1_trib <= in_trib;
    s1_ts <= in_ts;
    s1_rank <= in_rank;
    s1_base <= in_base;
    s1_rows <= in_rows;
    s1_cm <= read_cm;
    s1_accum <= read_accum;
    s1_pos <= read_pos;
    s1_restart <= read_restart;
  end

  // Stage 1: data or stuff
  // Entity j is data when (j Cm) mod 952 < Cm, which is exactly the carry out of the running sum.
  // The wrapped sum adds accum, Cm and -952 in one carry-save step and one adder, so that it
  // does not wait for the plain sum.
  localparam logic [11:0] MINUS_952 = 12'(-952);

  logic signed [11:0] accum_wrap;
  logic [10:0] accum_sum;
  logic [11:0] wrap_sum_bits;
  logic [11:0] wrap_carry_bits;
  logic        s1_data;
  logic [9:0]  accum_new;
  logic [11:0] s1_pos_rank;
  logic [11:0] s1_pos_ts;

  always_comb begin
    accum_sum = {1'b0, s1_accum} + {1'b0, s1_cm};
    wrap_sum_bits = {2'b0, s1_accum} ^ {2'b0, s1_cm} ^ MINUS_952;
    wrap_carry_bits = ({2'b0, s1_accum} & {2'b0, s1_cm}) | ({2'b0, s1_accum} & MINUS_952) |
                      ({2'b0, s1_cm} & MINUS_952);
    accum_wrap = $signed(wrap_sum_bits + {wrap_carry_bits[10:0], 1'b0});
    s1_data = !accum_wrap[11];
    accum_new = s1_data ? accum_wrap[9:0] : accum_sum[9:0];
    s1_pos_rank = {1'b0, s1_pos} + {5'd0, s1_rank};
    s1_pos_ts = {1'b0, s1_pos} + {5'd0, s1_ts};
  end

  logic                s2_valid;
  logic [4:0]          s2_slot;
  logic                s2_active;
  logic                s2_data;
  logic [6:0]          s2_trib;
  logic [6:0]          s2_base;
  logic [7:0]          s2_rows;
  logic [5:1]          s2_fits;
  logic [11:0]         s2_modulus;
  logic [POS_BITS-1:0] s2_pos;
  logic [11:0]         s2_pos_rank;
  logic [11:0]         s2_pos_ts;
  logic                s2_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_active <= s1_active;
    s2_data <= s1_data;
    s2_trib <= s1_trib;
    s2_base <= s1_base;
    s2_rows <= s1_rows;
    s2_modulus <= {s1_rows, 4'd0};
    for (int step = 1; step < 6; step++) begin
      s2_fits[step] <= 11'(step) * {4'd0, s1_ts} < {s1_rows, 3'd0};
    end
    s2_pos <= s1_pos;
    s2_pos_rank <= s1_pos_rank;
    s2_pos_ts <= s1_pos_ts;
    s2_restart <= s1_restart;
  end

  // Stage 2: position modulo 16 rows
  logic [11:0]         stream_wrap;
  logic [11:0]         advance_wrap;
  logic [POS_BITS-1:0] s2_stream;
  logic [POS_BITS-1:0] pos_new;

  always_comb begin
    stream_wrap = s2_pos_rank - s2_modulus;
    advance_wrap = s2_pos_ts - s2_modulus;
    s2_stream = (s2_pos_rank >= s2_modulus) ? stream_wrap[POS_BITS-1:0] : s2_pos_rank[POS_BITS-1:0];
    if (s2_data) begin
      pos_new = (s2_pos_ts >= s2_modulus) ? advance_wrap[POS_BITS-1:0] : s2_pos_ts[POS_BITS-1:0];
    end else begin
      pos_new = s2_pos;
    end
  end

  logic                s3_valid;
  logic [4:0]          s3_slot;
  logic                s3_data;
  logic [6:0]          s3_trib;
  logic [6:0]          s3_base;
  logic [7:0]          s3_rows;
  logic [8:0]          s3_rows2;
  logic [9:0]          s3_rows3;
  logic [POS_BITS-1:0] s3_stream;
  logic [2:0]          s3_window;
  logic                s3_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_data <= s2_active & s2_data;
    s3_trib <= s2_trib;
    s3_base <= s2_base;
    s3_rows <= s2_rows;
    s3_rows2 <= {s2_rows, 1'b0};
    s3_rows3 <= {2'd0, s2_rows} + {1'b0, s2_rows, 1'b0};
    s3_stream <= s2_stream;
    s3_window <= 3'd1 + 3'($countones(s2_fits));
    s3_restart <= s2_restart;
  end

  // Stage 3: row offset and lap
  logic [8:0]  row_index;
  logic [10:0] over1;
  logic [10:0] over2;
  logic [10:0] over3;
  logic [1:0]  lap_sel;
  logic [6:0]  row_offset;

  always_comb begin
    row_index = s3_stream[POS_BITS-1:2];
    over1 = {2'd0, row_index} - {3'd0, s3_rows};
    over2 = {2'd0, row_index} - {2'd0, s3_rows2};
    over3 = {2'd0, row_index} - {1'd0, s3_rows3};
    if (!over3[10]) begin
      lap_sel = 2'd3;
      row_offset = over3[6:0];
    end else if (!over2[10]) begin
      lap_sel = 2'd2;
      row_offset = over2[6:0];
    end else if (!over1[10]) begin
      lap_sel = 2'd1;
      row_offset = over1[6:0];
    end else begin
      lap_sel = 2'd0;
      row_offset = row_index[6:0];
    end
  end

  logic       s4_valid;
  logic [4:0] s4_slot;
  logic       s4_data;
  logic [6:0] s4_trib;
  logic [6:0] s4_base;
  logic [6:0] s4_offset;
  logic [1:0] s4_lap;
  logic [1:0] s4_bank;
  logic [2:0] s4_window;
  logic       s4_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_data <= s3_data;
    s4_trib <= s3_trib;
    s4_base <= s3_base;
    s4_offset <= row_offset;
    s4_lap <= lap_sel;
    s4_bank <= s3_stream[1:0];
    s4_window <= s3_window;
    s4_restart <= s3_restart;
  end

  // Stage 4: absolute row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 1'b0;
    end else begin
      out_valid <= s4_valid;
      out_data <= s4_valid & s4_data;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= s4_slot;
    out_trib <= s4_trib;
    out_bank <= s4_bank;
    out_row <= s4_base + s4_offset;
    out_lap <= s4_lap;
    out_window <= s4_window;
    out_restart <= s4_restart;
  end

  // Slot state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        active[slot] <= 1'b0;
        pending[slot] <= 1'b0;
        written[slot] <= 1'b0;
        restart_next[slot] <= 1'b0;
        cm_next[slot] <= '0;
        cm_ann[slot] <= '0;
        pos_next[slot] <= '0;
        pos_run[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (in_valid && in_mf_start && in_slot != 5'(slot)) begin
          pending[slot] <= 1'b1;
        end

        if (in_valid && in_slot == 5'(slot) && read_pending) begin
          pending[slot] <= 1'b0;
          written[slot] <= 1'b0;
          active[slot] <= cal_enable[slot];
          if (TX) begin
            cm_ann[slot] <= cm_next[slot];
          end
        end

        if (write_valid && write_match[slot]) begin
          cm_next[slot] <= write_value;
          pos_next[slot] <= write_pos;
          written[slot] <= 1'b1;
          restart_next[slot] <= write_restart;
        end

        if (s2_valid && s2_slot == 5'(slot)) begin
          pos_run[slot] <= pos_new;
        end
      end
    end
  end

  // Slots whose next load is a restart
  assign restart_slots = written & restart_next;

  // Cm in use and running sum, read only after a slot has loaded
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_valid && in_slot == 5'(slot) && read_pending) begin
        cm_cur[slot] <= TX ? cm_ann[slot] : cm_next[slot];
      end
      if (s1_valid && s1_slot == 5'(slot)) begin
        accum[slot] <= accum_new;
      end
    end
  end

  // Calendar registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        cal_enable[slot] <= 1'b0;
        cal_last[slot] <= 1'b0;
        cal_trib[slot] <= '0;
        cal_ts[slot] <= '0;
        cal_rank[slot] <= '0;
        cal_base[slot] <= '0;
        cal_rows[slot] <= '0;
      end
    end else if (cal_write) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (cal_slot == 5'(slot) && !cal_word) begin
          cal_enable[slot] <= cal_wdata[0];
          cal_last[slot] <= cal_wdata[1];
          cal_trib[slot] <= cal_wdata[14:8];
          cal_ts[slot] <= cal_wdata[22:16];
          cal_rank[slot] <= cal_wdata[30:24];
        end
        if (cal_slot == 5'(slot) && cal_word) begin
          cal_base[slot] <= cal_wdata[6:0];
          cal_rows[slot] <= cal_wdata[15:8];
        end
      end
    end
  end

  // Calendar read back
  logic [31:0] read_a;
  logic [31:0] read_b;

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (cal_rd_slot == 5'(slot)) begin
        read_a = read_a | {1'b0, cal_rank[slot], 1'b0, cal_ts[slot], 1'b0, cal_trib[slot],
                           6'd0, cal_last[slot], cal_enable[slot]};
        read_b = read_b | {16'd0, cal_rows[slot], 1'b0, cal_base[slot]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cal_rd_a <= read_a;
    cal_rd_b <= read_b;
  end

  // Slot view for the JC codec, as it will be once the slot has loaded
  logic               view_pending;
  logic               view_last;
  logic               view_enable;
  logic               view_active;
  logic [6:0]         view_trib;
  logic [CM_BITS-1:0] view_cm_next;
  logic [CM_BITS-1:0] view_cm_ann;
  logic [CM_BITS-1:0] view_cm_cur;

  always_comb begin
    view_pending = 1'b0;
    view_last = 1'b0;
    view_enable = 1'b0;
    view_active = 1'b0;
    view_trib = '0;
    view_cm_next = '0;
    view_cm_ann = '0;
    view_cm_cur = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (peek_slot == 5'(slot)) begin
        view_pending = view_pending | pending[slot];
        view_last = view_last | cal_last[slot];
        view_enable = view_enable | cal_enable[slot];
        view_active = view_active | active[slot];
        view_trib = view_trib | cal_trib[slot];
        view_cm_next = view_cm_next | cm_next[slot];
        view_cm_ann = view_cm_ann | cm_ann[slot];
        view_cm_cur = view_cm_cur | cm_cur[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    peek_last <= view_last;
    peek_trib <= view_trib;
    if (view_pending) begin
      peek_active <= view_enable;
      peek_cm_cur <= TX ? view_cm_ann : view_cm_next;
      peek_cm_ann <= view_cm_next;
    end else begin
      peek_active <= view_active;
      peek_cm_cur <= view_cm_cur;
      peek_cm_ann <= view_cm_ann;
    end
  end

endmodule
