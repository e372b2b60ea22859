// Transmit Cm and position engine.
// Once in each window it sweeps the enabled tributaries. For a running tributary Cm(k+2) ts
// follows A, the words the fabric delivered since the last sweep, plus a fraction of the error of
// the region's fill against its room, and what the division leaves is carried to the next sweep.
// After a start the engine measures the client over three sweeps and, where the line ran ahead
// of the client, builds a lead in front of the line once. It
// sends Cm(k+2) within CM_MIN and CM_MAX with the position P(k+1) stored last time, and stores
// Cm(k+2) and P(k+2) = (P(k+1) + Cm(k+1) ts) mod 16 rows. A tributary that was just enabled or
// is on a restarting line is sent position t mod 4 marked as a restart. At the first window
// opening with CONTROL.TX_EN set, every tributary is made fresh, so it restarts as if just
// enabled.
module odtu_tx_cm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic        enable,
  input  logic        window_open,
  input  logic        open_pulse,
  input  logic [3:0]  restart_lines,
  input  logic [3:0]  line_ready,

  output logic [6:0]  fill_store_trib,
  output logic [79:0] fill_select,
  input  logic [9:0]  fill_words,
  input  logic [14:0] fill_arrivals,
  output logic        fill_take,
  output logic        region_start,

  output logic        eng_valid,
  output logic        eng_write,
  output logic [6:0]  eng_trib,
  output logic [9:0]  eng_cm,
  output logic [10:0] eng_pos,
  input  logic        eng_done,
  input  logic        eng_enable,
  input  logic [6:0]  eng_ts,
  input  logic [7:0]  eng_rows,
  input  logic [3:0]  eng_lines,
  input  logic [9:0]  eng_cm_now,
  input  logic [10:0] eng_pos_now,
  input  logic [9:0]  eng_cm_min,
  input  logic [9:0]  eng_cm_max,

  input  logic        cfg_cleared,
  input  logic        cfg_we,
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_trib,

  output logic        send_valid,
  output logic [6:0]  send_trib,
  output logic [9:0]  send_cm,
  output logic [10:0] send_pos,
  output logic        send_restart,
  input  logic        send_ready
);

  localparam int TRIBS = 80;
  localparam logic [6:0] LAST_TRIB = 7'd79;
  localparam logic [9:0] CM_TOP = 10'd1023;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    TAKE,
    SUM,
    CALC_USE,
    COMPARE,
    DIFF,
    CALC_CM,
    LIMIT,
    SEND,
    CALC_POS,
    WRITE,
    NEXT
  } state_t;

  state_t      state;
  logic        sweep_done;
  logic        job_cleared;
  logic        job_fresh;
  logic [9:0]  target;
  logic [19:0] numerator;
  logic [TRIBS-1:0] fresh;
  logic [9:0]  carry_q [TRIBS];
  logic [9:0]  carry_now;
  logic [9:0]  carry_next;
  logic [17:0] arrived;
  logic [16:0] consumed;
  logic signed [12:0] fill_error;
  logic        small_q;
  logic        lead_on;
  logic [9:0]  lead;
  logic        job_keep;
  logic        job_measure;
  logic        job_lead;
  logic        job_mean;
  logic [2:0]  use_step;
  logic [6:0]  fill_trib;

  logic        calc_start;
  logic        calc_done;
  logic [15:0] calc_multiplicand;
  logic [7:0]  calc_multiplier;
  logic [10:0] calc_addend;
  logic [11:0] calc_divisor;
  logic [19:0] calc_quotient;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] calc_remainder;
  // verilator lint_on UNUSEDSIGNAL

  logic        restarting;
  logic        frozen;
  logic        cfg_here;

  logic [2:0]  settle_q [TRIBS];
  logic [2:0]  settle_now;
  logic [2:0]  settle_next;

  assign restarting = |(eng_lines & restart_lines);
  assign frozen = |(eng_lines & ~line_ready);
  assign cfg_here = cfg_we && cfg_trib == fill_trib;

  // Local copy of the enable, rising at a window opening
  logic enable_q;
  logic enable_rise;

  assign enable_rise = enable & ~enable_q & open_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= enable & (enable_q | open_pulse);
  end

  // Fill target and lead
  // The room is the region less a row being read, a row on its way and the line's words of one
  // credit round trip (8 + ts). A region with room for a beat and a round (step) shows its fill.
  // A smaller one holds a beat or nothing from one moment to the next, so only whether it holds
  // more than a word counts, and its lead waits in the fabric, out of sight. The fill excess
  // counts up to a step, so that a backlog in the fabric drains by at most a quarter step a
  // multiframe.
  logic [10:0] room;
  logic [10:0] step;
  logic        small_region;

  assign room = {1'b0, eng_rows, 2'd0} - 11'd8 - 11'(eng_ts);
  assign step = 11'd4 + 11'(eng_ts);
  assign small_region = $signed(room) < $signed(step);

  always_ff @(posedge clk) begin
    carry_now <= carry_q[fill_trib];
  end

  // Start-up sweeps
  // The arrivals of the two sweeps after a restart or a freeze reach back to before the
  // tributary ran at its Cm (the region filling, then part of a multiframe), so those sweeps keep
  // the Cm and drop the carry (settle 7 and 6). Otherwise a full-rate tributary read as about 0.68
  // of its rate in its first payload multiframe. When the measuring sweep (5) finds that the line
  // ran ahead of the client, the lead sweep (4) and the mean sweep (3) follow, and the two after
  // them (2 and 1) keep the Cm, because a fabric that holds words back for the region in the
  // multiframe of the lead delivers only what the line takes.
  always_ff @(posedge clk) begin
    settle_now <= settle_q[fill_trib];
    if (state == READ)
      settle_next <= (fresh[fill_trib] || restarting || frozen) ? 3'd7 : settle_now - 3'(settle_now != 3'd0);
    if (state == CALC_CM && calc_done && job_measure && !job_keep && !lead_on)
      settle_next <= 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int trib = 0; trib < TRIBS; trib++)
        settle_q[trib] <= '0;
    end else if (state == WRITE && !eng_write) begin
      settle_q[fill_trib] <= job_cleared ? 3'd0 : settle_next;
    end
  end

  // Numerator in eighths of a word, twelfths in the mean sweep
  // A small region takes a quarter of A and three quarters of the words at the Cm last computed,
  // because A counts whole beats, which are four Cm steps of a one-slot tributary.
  logic signed [20:0] sum;

  always_comb begin
    if (job_measure)
      sum = 21'({arrived, 3'b0}) + 21'(carry_now);
    else if (job_lead)
      sum = 21'({arrived, 2'b0}) + 21'({consumed, 2'b0}) + 21'(carry_now) - 21'({lead, 3'b0});
    else if (job_mean)
      sum = 21'({arrived, 2'b0}) + 21'({consumed, 3'b0}) + 21'({lead, 3'b0});
    else if (small_q)
      sum = 21'({arrived, 1'b0}) + 21'({consumed, 2'b0}) + 21'({consumed, 1'b0}) + 21'(carry_now) +
            21'(fill_error);
    else
      sum = 21'({arrived, 3'b0}) + 21'(carry_now) + 21'(fill_error) * 21'sd2;
  end

  // Operands of the two calculations
  always_comb begin
    if (state == DIFF || state == CALC_CM) begin
      calc_multiplicand = numerator[19:4];
      calc_multiplier = 8'd16;
      calc_addend = {7'd0, numerator[3:0]};
      calc_divisor = job_mean ? {2'd0, eng_ts, 3'd0} + {3'd0, eng_ts, 2'd0} : {2'd0, eng_ts, 3'd0};
    end else begin
      calc_multiplicand = {6'd0, eng_cm_now};
      calc_multiplier = {1'b0, eng_ts};
      calc_addend = send_pos;
      calc_divisor = {eng_rows, 4'd0};
    end
  end

  odtu_muldiv #(
    .FACTOR_BITS (16),
    .VALUE_BITS  (20)
  ) u_muldiv (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (calc_start),
    .multiplicand (calc_multiplicand),
    .multiplier   (calc_multiplier),
    .addend       (calc_addend),
    .divisor      (calc_divisor),
    .done         (calc_done),
    .quotient     (calc_quotient),
    .remainder    (calc_remainder)
  );

  assign eng_trib = fill_trib;

  // Swept tributary
  // The store gets its own copies of the tributary, binary and one-hot, because the engine's
  // register fanned out to the store's 80 arrival counters and took about 450 ps of buffers there.
  logic [6:0] fill_trib_next;

  always_comb begin
    fill_trib_next = fill_trib;
    if (state == NEXT)
      fill_trib_next = (fill_trib == LAST_TRIB) ? 7'd0 : fill_trib + 7'd1;
    if (open_pulse)
      fill_trib_next = '0;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_trib <= '0;
    else
      fill_trib <= fill_trib_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_store_trib <= '0;
      fill_select <= 80'd1;
    end else begin
      fill_store_trib <= fill_trib_next;
      for (int trib = 0; trib < TRIBS; trib++)
        fill_select[trib] <= fill_trib_next == 7'(trib);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_done <= 1'b0;
      job_cleared <= 1'b0;
      job_fresh <= 1'b0;
      target <= '0;
      arrived <= '0;
      consumed <= '0;
      fill_error <= '0;
      small_q <= 1'b0;
      lead_on <= 1'b0;
      lead <= '0;
      job_keep <= 1'b0;
      job_measure <= 1'b0;
      job_lead <= 1'b0;
      job_mean <= 1'b0;
      use_step <= '0;
      numerator <= '0;
      fresh <= '0;
      for (int trib = 0; trib < TRIBS; trib++)
        carry_q[trib] <= '0;
      fill_take <= 1'b0;
      region_start <= 1'b0;
      carry_next <= '0;
      eng_valid <= 1'b0;
      eng_write <= 1'b0;
      eng_cm <= '0;
      eng_pos <= '0;
      calc_start <= 1'b0;
      send_valid <= 1'b0;
      send_trib <= '0;
      send_cm <= '0;
      send_pos <= '0;
      send_restart <= 1'b0;
    end else begin
      eng_valid <= 1'b0;
      calc_start <= 1'b0;
      fill_take <= 1'b0;
      region_start <= 1'b0;

      if ((cfg_cleared && cfg_trib == fill_trib) || cfg_here) begin
        job_cleared <= 1'b1;
      end

      case (state)
        IDLE: begin
          job_cleared <= 1'b0;
          eng_write <= 1'b0;
          if (ready && window_open && !sweep_done) begin
            eng_valid <= 1'b1;
            state <= READ;
          end
        end

        // Every sweep takes the tributary's arrivals, so each count covers one sweep interval
        READ: begin
          carry_next <= '0;
          if (eng_done) begin
            fill_take <= 1'b1;
            job_fresh <= fresh[fill_trib];
            send_pos <= (restarting || fresh[fill_trib]) ? {9'd0, fill_trib[1:0]} : eng_pos_now;
            send_restart <= restarting || fresh[fill_trib];
            job_keep <= restarting || frozen || settle_now >= 3'd6 || settle_now == 3'd2 || settle_now == 3'd1;
            job_measure <= settle_now == 3'd5;
            job_lead <= settle_now == 3'd4;
            job_mean <= settle_now == 3'd3;
            if (!eng_enable) begin
              state <= NEXT;
            end else if (eng_rows == 8'd0) begin
              eng_cm <= eng_cm_min;
              state <= SEND;
            end else begin
              state <= TAKE;
            end
          end
        end

        // The store takes the count at the end of this cycle
        TAKE: begin
          state <= SUM;
        end

        // Words delivered, and the words at the Cm last computed (shift and add)
        SUM: begin
          arrived <= {1'b0, fill_arrivals, 2'd0};
          consumed <= '0;
          use_step <= 3'd6;
          state <= CALC_USE;
        end

        CALC_USE: begin
          consumed <= {consumed[15:0], 1'b0} + (eng_ts[use_step] ? 17'(eng_cm_now) : 17'd0);
          use_step <= use_step - 3'd1;
          if (use_step == 3'd0) begin
            state <= COMPARE;
          end
        end

        // Fill error, lead and its condition
        COMPARE: begin
          small_q <= small_region;
          if (small_region)
            fill_error <= (fill_words == 10'd0) ? -13'sd1 : 13'(fill_words != 10'd1);
          else if ($signed({3'd0, fill_words}) - $signed({{2{room[10]}}, room}) > $signed({2'd0, step}))
            fill_error <= 13'(step);
          else
            fill_error <= $signed({3'd0, fill_words}) - $signed({{2{room[10]}}, room});
          // A beat the client holds when a credit returns, a beat for the credit round trip and
          // the row being read, and two rounds for the slices' reads ahead, plus the room
          lead <= 10'd8 + {2'd0, eng_ts, 1'b0} + (small_region ? 10'd0 : room[9:0]);
          lead_on <= arrived + 18'(step) < 18'(consumed);
          state <= DIFF;
        end

        DIFF: begin
          numerator <= (sum > 21'sd0) ? 20'(sum) : 20'd0;
          calc_start <= 1'b1;
          state <= CALC_CM;
        end

        // Every enabled tributary takes the same path, so that its sweeps stay one multiframe
        // apart and its arrivals cover one multiframe. Shorter sweeps after a restart made the
        // first computed Cm read 2.6% more than the client brought.
        CALC_CM: begin
          if (calc_done) begin
            if (job_fresh) begin
              target <= CM_TOP;
            end else if (job_keep) begin
              target <= eng_cm_now;
            end else begin
              target <= (|calc_quotient[19:10]) ? CM_TOP : calc_quotient[9:0];
              carry_next <= (|calc_quotient[19:10] || job_mean) ? 10'd0 : calc_remainder[9:0];
            end
            state <= LIMIT;
          end
        end

        // What a limit cuts off is not carried
        LIMIT: begin
          if (target > eng_cm_max) begin
            eng_cm <= (eng_cm_max > eng_cm_min) ? eng_cm_max : eng_cm_min;
          end else begin
            eng_cm <= (target > eng_cm_min) ? target : eng_cm_min;
          end
          if (target > eng_cm_max || target < eng_cm_min) begin
            carry_next <= '0;
          end
          state <= SEND;
        end

        SEND: begin
          if (!window_open) begin
            send_valid <= 1'b0;
            state <= NEXT;
          end else if (send_valid && send_ready) begin
            send_valid <= 1'b0;
            region_start <= job_fresh && !job_cleared && !cfg_here;
            if (!cfg_here) begin
              fresh[fill_trib] <= 1'b0;
            end
            calc_start <= eng_rows != 8'd0;
            eng_pos <= '0;
            if (eng_rows != 8'd0) begin
              state <= CALC_POS;
            end else begin
              state <= WRITE;
            end
          end else begin
            send_valid <= 1'b1;
            send_trib <= fill_trib;
            send_cm <= eng_cm;
          end
        end

        CALC_POS: begin
          if (calc_done) begin
            eng_pos <= calc_remainder[10:0];
            state <= WRITE;
          end
        end

        WRITE: begin
          if (!eng_write) begin
            eng_write <= 1'b1;
            eng_valid <= !job_cleared;
            carry_q[fill_trib] <= job_cleared ? 10'd0 : carry_next;
            if (job_cleared) begin
              state <= NEXT;
            end
          end else if (eng_done) begin
            state <= NEXT;
          end
        end

        default: begin
          sweep_done <= fill_trib == LAST_TRIB;
          state <= IDLE;
        end
      endcase

      // A region assigned by a configuration write restarts from its first write
      if (cfg_we && cfg_enable && cfg_trib < 7'(TRIBS)) begin
        fresh[cfg_trib] <= 1'b1;
      end

      if (enable_rise) begin
        fresh <= '1;
      end

      if (open_pulse) begin
        sweep_done <= 1'b0;
      end
    end
  end

endmodule
