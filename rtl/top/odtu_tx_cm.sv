// Transmit Cm and position engine.
// Once in each window it sweeps the enabled tributaries. For each it reads the fill of the
// tributary's tx store region and sends Cm(k+2) = CM_MIN + (CM_MAX - CM_MIN) fill / rows,
// with the position P(k+1) that it stored last time, and then stores Cm(k+2) and
// P(k+2) = (P(k+1) + Cm(k+1) ts) mod 16 rows. A tributary t on a restarting line starts
// from P = t mod 4, so that tributaries restarted together spread their first rounds over
// the four banks instead of all reading bank 0. That write is marked as a restart.
module odtu_tx_cm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic        window_open,
  input  logic        open_pulse,
  input  logic [3:0]  restart_lines,

  output logic [6:0]  fill_trib,
  input  logic [7:0]  fill_rows,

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
  input  logic [6:0]  cfg_trib,

  output logic        send_valid,
  output logic [6:0]  send_trib,
  output logic [9:0]  send_cm,
  output logic [10:0] send_pos,
  output logic        send_restart,
  input  logic        send_ready
);

  localparam logic [6:0] LAST_TRIB = 7'd79;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CALC_CM,
    SEND,
    CALC_POS,
    WRITE,
    NEXT
  } state_t;

  state_t      state;
  logic        sweep_done;
  logic        job_cleared;
  logic [7:0]  fill;
  logic [9:0]  span;

  logic        calc_start;
  logic        calc_done;
  logic [9:0]  calc_multiplicand;
  logic [7:0]  calc_multiplier;
  logic [10:0] calc_addend;
  logic [11:0] calc_divisor;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] calc_quotient;
  logic [11:0] calc_remainder;
  // verilator lint_on UNUSEDSIGNAL

  // Operands of the two calculations
  always_comb begin
    if (state == CALC_CM) begin
      calc_multiplicand = span;
      calc_multiplier = fill;
      calc_addend = '0;
      calc_divisor = {4'd0, eng_rows};
    end else begin
      calc_multiplicand = eng_cm_now;
      calc_multiplier = {1'b0, eng_ts};
      calc_addend = send_pos;
      calc_divisor = {eng_rows, 4'd0};
    end
  end

  odtu_muldiv u_muldiv (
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_done <= 1'b0;
      job_cleared <= 1'b0;
      fill_trib <= '0;
      fill <= '0;
      span <= '0;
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

      if (cfg_cleared && cfg_trib == fill_trib) begin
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

        READ: begin
          if (eng_done) begin
            fill <= (fill_rows > eng_rows) ? eng_rows : fill_rows;
            span <= (eng_cm_max > eng_cm_min) ? eng_cm_max - eng_cm_min : 10'd0;
            send_pos <= (|(eng_lines & restart_lines)) ? {9'd0, fill_trib[1:0]} : eng_pos_now;
            send_restart <= |(eng_lines & restart_lines);
            if (!eng_enable) begin
              state <= NEXT;
            end else if (eng_rows == 8'd0) begin
              eng_cm <= eng_cm_min;
              state <= SEND;
            end else begin
              calc_start <= 1'b1;
              state <= CALC_CM;
            end
          end
        end

        CALC_CM: begin
          if (calc_done) begin
            eng_cm <= eng_cm_min + calc_quotient[9:0];
            state <= SEND;
          end
        end

        SEND: begin
          if (!window_open) begin
            send_valid <= 1'b0;
            state <= NEXT;
          end else if (send_valid && send_ready) begin
            send_valid <= 1'b0;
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
            if (job_cleared) begin
              state <= NEXT;
            end
          end else if (eng_done) begin
            state <= NEXT;
          end
        end

        default: begin
          fill_trib <= (fill_trib == LAST_TRIB) ? 7'd0 : fill_trib + 7'd1;
          sweep_done <= fill_trib == LAST_TRIB;
          state <= IDLE;
        end
      endcase

      if (open_pulse) begin
        fill_trib <= '0;
        sweep_done <= 1'b0;
      end
    end
  end

endmodule
