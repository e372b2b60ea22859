// Four-state reset check: no control output is X or Z once the resets have run
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // axi_clk rises with every other rise of clk
  always #0.5 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // Control outputs: valid, ready, sof, start, lock, timing, credit, irq and alarm ports. A
  // request's own fields (txr_consume, bank, row, lap) are read only with its valid.
`ifdef ODTU_TOP
  localparam int CONTROLS = 15;
  string NAMES = "ln0_tx_valid ln1_tx_valid ln2_tx_valid ln3_tx_valid fab_rx_valid fab_tx_ready fab_tx_credit fab_tx_credit_init s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid irq scan_out";
  logic [20:0] scan_out;
  logic [CONTROLS-1:0] control;

  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic        s_axi_rvalid;

  odtu_top dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .ln0_rx_data        ('0),
    .ln0_rx_valid       (1'b0),
    .ln0_rx_sof         (1'b0),
    .ln0_tx_req         (1'b0),
    .ln0_tx_sof         (1'b0),
    .ln0_tx_data        (),
    .ln0_tx_valid       (control[0]),
    .ln1_rx_data        ('0),
    .ln1_rx_valid       (1'b0),
    .ln1_rx_sof         (1'b0),
    .ln1_tx_req         (1'b0),
    .ln1_tx_sof         (1'b0),
    .ln1_tx_data        (),
    .ln1_tx_valid       (control[1]),
    .ln2_rx_data        ('0),
    .ln2_rx_valid       (1'b0),
    .ln2_rx_sof         (1'b0),
    .ln2_tx_req         (1'b0),
    .ln2_tx_sof         (1'b0),
    .ln2_tx_data        (),
    .ln2_tx_valid       (control[2]),
    .ln3_rx_data        ('0),
    .ln3_rx_valid       (1'b0),
    .ln3_rx_sof         (1'b0),
    .ln3_tx_req         (1'b0),
    .ln3_tx_sof         (1'b0),
    .ln3_tx_data        (),
    .ln3_tx_valid       (control[3]),
    .fab_rx_data        (),
    .fab_rx_trib        (),
    .fab_rx_valid       (control[4]),
    .fab_rx_ready       (1'b1),
    .fab_tx_data        ('0),
    .fab_tx_trib        ('0),
    .fab_tx_valid       (1'b0),
    .fab_tx_ready       (control[5]),
    .fab_tx_credit      (control[6]),
    .fab_tx_credit_init (control[7]),
    .fab_tx_credit_trib (),
    .s_axi_awaddr       ('0),
    .s_axi_awprot       ('0),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (control[8]),
    .s_axi_wdata        ('0),
    .s_axi_wstrb        ('0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (control[9]),
    .s_axi_bresp        (),
    .s_axi_bvalid       (control[10]),
    .s_axi_bready       (1'b1),
    .s_axi_araddr       ('0),
    .s_axi_arprot       ('0),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .irq                (control[13]),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  assign control[11] = s_axi_arready;
  assign control[12] = s_axi_rvalid;
  assign control[14] = |scan_out;

  // One register read in the first axi_clk cycle after the AXI reset ends
  initial begin
    @(posedge axi_rst_n);
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    #0.1 s_axi_arvalid = 1'b0;
  end
`else
  localparam int CONTROLS = 16;
  string NAMES = "ln_tx_valid rxw_valid txr_valid jc_valid mf_rx_start mf_tx_start mf_rx_lock mf_tx_timing mf_tx_sof cfg_rvalid st_alarm[0] st_alarm[1] st_alarm[2] st_alarm[3] st_alarm[4] scan_out";
  logic [3:0] scan_out;
  logic [CONTROLS-1:0] control;

  odtu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .ln_rx_data   ('0),
    .ln_rx_valid  (1'b0),
    .ln_rx_sof    (1'b0),
    .ln_tx_req    (1'b0),
    .ln_tx_sof    (1'b0),
    .ln_tx_data   (),
    .ln_tx_valid  (control[0]),
    .rxw_valid    (control[1]),
    .rxw_bank     (),
    .rxw_row      (),
    .rxw_lap      (),
    .rxw_trib     (),
    .rxw_data     (),
    .rxw_owner    (2'd0),
    .rxw_grant    (1'b0),
    .rxw_refuse   (1'b0),
    .txr_valid    (control[2]),
    .txr_consume  (),
    .txr_stale    (),
    .txr_bank     (),
    .txr_row      (),
    .txr_lap      (),
    .txr_trib     (),
    .txr_owner    (2'd0),
    .txr_grant    (1'b0),
    .txr_rvalid   (1'b0),
    .txr_rhit     (1'b0),
    .txr_rdata    ('0),
    .jc_valid     (control[3]),
    .jc_trib      (),
    .jc_cm        (),
    .jc_crc_error (),
    .cm_valid     (1'b0),
    .cm_tx        (1'b0),
    .cm_trib      ('0),
    .cm_value     ('0),
    .cm_pos       ('0),
    .mf_rx_start  (control[4]),
    .mf_tx_start  (control[5]),
    .mf_rx_lock   (control[6]),
    .mf_tx_timing (control[7]),
    .mf_tx_sof    (control[8]),
    .mf_tx_index  (5'd0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_rvalid   (control[9]),
    .cfg_rdata    (),
    .st_alarm     (control[14:10])
  );

  assign control[15] = |scan_out;
`endif

  // Resets at the specification's minimum lengths, released together
  int reset_cycles = 16;
  int cycle = 0;
  int unknown = 0;
  logic [CONTROLS-1:0] seen = '0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (reset_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  // Sampled just before each rising edge of clk, from the release on
  always @(negedge clk) begin
    #0.4;
    if (rst_n && axi_rst_n) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown++;
          if (!seen[i])
            $display("cycle %0d: %s is %b", cycle, word(NAMES, i), control[i]);
          seen[i] = 1'b1;
        end
      end
      cycle++;
    end
    if (cycle == CYCLES) begin
      if (unknown == 0)
        $display("XCHECK PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, CYCLES);
      else
        $display("XCHECK FAIL: %0d of %0d control outputs unknown in %0d samples", $countones(seen),
                 CONTROLS, unknown);
      $finish;
    end
  end

  function automatic string word(string text, int index);
    int count = 0;
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (count == index)
          return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "?";
  endfunction

endmodule
