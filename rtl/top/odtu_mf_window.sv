// Cm write window of one direction, and the line qualification that times restarts.
// The window opens 128 cycles after the latest line has started the multiframe (or the
// skew limit has passed), or with OPEN_LEAD set, OPEN_LEAD cycles before its close. It
// closes CLOSE_MARGIN cycles before the earliest line is due to start the next one,
// predicted from the measured multiframe period. A line that has come back is passed on to
// the store only at a window opening, so that the store restarts its tributaries at the next
// multiframe start, the one whose position the engine sends in this window. A line that
// loses words in its slice, or whose framer stops inside a frame, is disqualified as if it had
// lost lock.
module odtu_mf_window #(
  parameter int OPEN_LEAD = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  active,
  input  logic [15:0] since_first,
  input  logic [7:0]  since_latest,
  input  logic        settled,
  input  logic [15:0] period,
  input  logic        period_valid,
  input  logic [3:0]  lost,

  output logic        open,
  output logic        open_pulse,
  output logic        closing,
  output logic [3:0]  qualified,
  output logic [3:0]  restart_lines
);

  // The window must close 256 cycles before the next start. A further 32 cycles cover
  // multiframe periods that vary by a few words from one multiframe to the next.
  localparam logic [15:0] CLOSE_MARGIN = 16'd288;
  localparam logic [15:0] CLOSING_SPAN = 16'd160;
  localparam logic [7:0]  OPEN_DELAY = 8'd128;

  logic [15:0] close_at;
  logic [15:0] closing_at;
  logic        open_now;

  assign close_at = period - CLOSE_MARGIN;
  assign closing_at = close_at - CLOSING_SPAN;
  assign open_now = period_valid && settled && (since_latest >= OPEN_DELAY) && (since_first < close_at) &&
                    (OPEN_LEAD == 0 || since_first >= close_at - 16'(OPEN_LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_pulse <= 1'b0;
      closing <= 1'b0;
    end else begin
      open <= open_now;
      open_pulse <= open_now && !open;
      closing <= open_now && (since_first >= closing_at);
    end
  end

  // Line qualification
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qualified <= '0;
      restart_lines <= '0;
    end else if (open_now && !open) begin
      restart_lines <= active & ~lost & ~qualified;
      qualified <= active & ~lost;
    end else begin
      qualified <= qualified & active & ~lost;
    end
  end

endmodule
