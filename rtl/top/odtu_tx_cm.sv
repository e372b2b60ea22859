// Transmit Cm and position engine.
// Once in each window it sweeps the enabled tributaries. While a tributary's region is full the
// fabric is ahead of the line and the Cm holds. Otherwise the fabric runs at the client's rate,
// and Cm(k+2) = (A + carry - held back) / ts, where A counts the words the fabric delivered since
// the last sweep and the words left over by the division are carried to the next sweep. It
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
  logic [19:0] excess;
  logic [TRIBS-1:0] fresh;
  logic [6:0]  carry_q [TRIBS];
  logic [6:0]  carry_now;
  logic [6:0]  carry_next;
  logic [17:0] arrived;
  logic [16:0] consumed;
  logic [9:0]  shortfall;
  logic        draining;
  logic        off_track;
  logic        job_keep;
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

  logic [1:0]  settle_q [TRIBS];
  logic [1:0]  settle_now;
  logic [1:0]  settle_next;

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

  // Words held back from the arrivals
  // The room is the region less a row being read, a row on its way and the line's words of one
  // credit round trip (8 + ts). A region that holds less than its room is fed at the client's
  // rate, and so is a region too small to have room whose arrivals differ from the words at the
  // Cm in use by more than a beat and a Cm step. Such a sweep holds back the shortfall, four
  // words for the arrivals' rounding to beats, and one region more while the arrivals run
  // behind the Cm in use. The Cm so sits just below the client's rate, and the fabric keeps
  // the small backlog that a region of one or two rows needs to meet every consume.
  // The Cm in use stands for the words the line took, which is wrong for a sweep or two after
  // a change. Regions with room therefore judge by their fill alone.
  localparam logic [17:0] CLIENT_MARGIN = 18'd4;

  logic [10:0] room;
  logic [17:0] slack;
  logic [17:0] held_back;

  logic        creep_ok;
  logic        judged;

  assign room = {1'b0, eng_rows, 2'd0} - 11'd8 - 11'(eng_ts);
  assign slack = 18'd4 + 18'(eng_ts);
  assign creep_ok = $signed(room) >= $signed(11'd4 + 11'(eng_ts));
  assign judged = $signed(room) > $signed(11'd0);
  assign held_back = 18'(shortfall) + (draining ? {8'd0, eng_rows, 2'd0} + 18'd4 : 18'd0) +
                     ((off_track || shortfall != 10'd0) ? CLIENT_MARGIN : 18'd0);

  always_ff @(posedge clk) begin
    carry_now <= carry_q[fill_trib];
  end

  // Settling after a restart
  // The arrivals of the two sweeps after a restart or a freeze reach back to before the
  // tributary ran at its Cm (the region filling, then part of a multiframe), so those sweeps keep
  // the Cm and drop the carry. Otherwise a full-rate tributary read as about 0.68 of its rate in
  // its first payload multiframe, and since a full region only passes on what the line takes,
  // the dip never died out.
  always_ff @(posedge clk) begin
    settle_now <= settle_q[fill_trib];
    if (state == READ)
      settle_next <= (fresh[fill_trib] || restarting || frozen) ? 2'd2 : settle_now - 2'(settle_now != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int trib = 0; trib < TRIBS; trib++)
        settle_q[trib] <= '0;
    end else if (state == WRITE && !eng_write) begin
      settle_q[fill_trib] <= job_cleared ? 2'd0 : settle_next;
    end
  end

  // Operands of the two calculations
  always_comb begin
    if (state == DIFF || state == CALC_CM) begin
      calc_multiplicand = excess[19:4];
      calc_multiplier = 8'd16;
      calc_addend = {7'd0, excess[3:0]};
      calc_divisor = {5'd0, eng_ts};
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
      shortfall <= '0;
      draining <= 1'b0;
      off_track <= 1'b0;
      job_keep <= 1'b0;
      use_step <= '0;
      excess <= '0;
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
            job_keep <= restarting || frozen || settle_now != 2'd0;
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

        // Words delivered, and the words the line takes at the Cm in use (shift and add)
        SUM: begin
          arrived <= {1'b0, fill_arrivals, 2'd0} + 18'(carry_now);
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

        COMPARE: begin
          shortfall <= ($signed(room) > $signed({1'b0, fill_words})) ? 10'(room - {1'b0, fill_words}) : 10'd0;
          draining <= arrived + slack < 18'(consumed) && (!judged || $signed(room) > $signed({1'b0, fill_words}));
          off_track <= !judged && (arrived + slack < 18'(consumed) || arrived > 18'(consumed) + slack);
          state <= DIFF;
        end

        DIFF: begin
          excess <= (arrived > held_back) ? 20'(arrived - held_back) : 20'd0;
          calc_start <= 1'b1;
          state <= CALC_CM;
        end

        // Every enabled tributary takes the same path, so that its sweeps stay one multiframe
        // apart and its arrivals cover one multiframe. Shorter sweeps after a restart made the
        // first computed Cm read 2.6% more than the client brought.
        // While the fabric delivers what the line takes and the region is full, it is ahead of
        // the line, and its arrivals no longer tell the client's rate, so the Cm and carry stay.
        // A region that can show a shortfall of a beat and a Cm step before it runs dry then
        // takes one word more each multiframe, so that a backlog in the fabric drains slowly.
        CALC_CM: begin
          if (calc_done) begin
            if (job_fresh) begin
              target <= CM_TOP;
            end else if (job_keep) begin
              target <= eng_cm_now;
            end else if (!off_track && shortfall == 10'd0) begin
              target <= eng_cm_now;
              carry_next <= carry_now;
              if (creep_ok && carry_now + 7'd1 >= eng_ts) begin
                target <= (eng_cm_now == CM_TOP) ? CM_TOP : eng_cm_now + 10'd1;
                carry_next <= carry_now + 7'd1 - eng_ts;
              end else if (creep_ok) begin
                carry_next <= carry_now + 7'd1;
              end
            end else begin
              target <= (|calc_quotient[19:10]) ? CM_TOP : calc_quotient[9:0];
              carry_next <= (|calc_quotient[19:10]) ? 7'd0 : calc_remainder[6:0];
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
            carry_q[fill_trib] <= job_cleared ? 7'd0 : carry_next;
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
