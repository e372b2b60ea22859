// Shared cm_ write port of the slices, rx engine first
module odtu_cm_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [6:0]  rx_trib,
  input  logic [9:0]  rx_cm,
  input  logic [10:0] rx_pos,
  input  logic        rx_restart,
  output logic        rx_ready,

  input  logic        tx_valid,
  input  logic [6:0]  tx_trib,
  input  logic [9:0]  tx_cm,
  input  logic [10:0] tx_pos,
  input  logic        tx_restart,
  output logic        tx_ready,

  output logic        cm_valid,
  output logic        cm_tx,
  output logic [6:0]  cm_trib,
  output logic [9:0]  cm_value,
  output logic [10:0] cm_pos,
  output logic        cm_restart
);

  assign rx_ready = rx_valid;
  assign tx_ready = tx_valid && !rx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
      cm_tx <= 1'b0;
      cm_trib <= '0;
      cm_value <= '0;
      cm_pos <= '0;
      cm_restart <= 1'b0;
    end else begin
      cm_valid <= rx_valid || tx_valid;
      cm_tx <= !rx_valid;
      cm_trib <= rx_valid ? rx_trib : tx_trib;
      cm_value <= rx_valid ? rx_cm : tx_cm;
      cm_pos <= rx_valid ? rx_pos : tx_pos;
      cm_restart <= rx_valid ? rx_restart : tx_valid && tx_restart;
    end
  end

endmodule
