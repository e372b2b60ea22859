// ODUC4 tributary multiplexer and demultiplexer, top level.
// Four slices, one per OPUC, are joined by the rx and tx elastic stores. The top also holds
// the tributary contexts and Cm engines, the multiframe windows and tx index, the register
// path from AXI4-Lite, and the reset synchronizers. Line ports go straight to the slices, and
// every slice port is registered here except the store request fields, which the bank
// arbiters take from the pins.
module odtu_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic [127:0]  ln0_rx_data,
  input  logic          ln0_rx_valid,
  input  logic          ln0_rx_sof,
  input  logic          ln0_tx_req,
  input  logic          ln0_tx_sof,
  output logic [127:0]  ln0_tx_data,
  output logic          ln0_tx_valid,

  input  logic [127:0]  ln1_rx_data,
  input  logic          ln1_rx_valid,
  input  logic          ln1_rx_sof,
  input  logic          ln1_tx_req,
  input  logic          ln1_tx_sof,
  output logic [127:0]  ln1_tx_data,
  output logic          ln1_tx_valid,

  input  logic [127:0]  ln2_rx_data,
  input  logic          ln2_rx_valid,
  input  logic          ln2_rx_sof,
  input  logic          ln2_tx_req,
  input  logic          ln2_tx_sof,
  output logic [127:0]  ln2_tx_data,
  output logic          ln2_tx_valid,

  input  logic [127:0]  ln3_rx_data,
  input  logic          ln3_rx_valid,
  input  logic          ln3_rx_sof,
  input  logic          ln3_tx_req,
  input  logic          ln3_tx_sof,
  output logic [127:0]  ln3_tx_data,
  output logic          ln3_tx_valid,

  output logic [511:0]  fab_rx_data,
  output logic [6:0]    fab_rx_trib,
  output logic          fab_rx_valid,
  input  logic          fab_rx_ready,
  input  logic [511:0]  fab_tx_data,
  input  logic [6:0]    fab_tx_trib,
  input  logic          fab_tx_valid,
  output logic          fab_tx_ready,
  output logic          fab_tx_credit,
  output logic          fab_tx_credit_init,
  output logic [6:0]    fab_tx_credit_trib,

  input  logic [15:0]   s_axi_awaddr,
  // Protection and strobes are accepted and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic          irq,

  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]   scan_out
);

  // Line ports by slice
  logic [3:0][127:0] ln_rx_data;
  logic [3:0]        ln_rx_valid;
  logic [3:0]        ln_rx_sof;
  logic [3:0]        ln_tx_req;
  logic [3:0]        ln_tx_sof;
  logic [3:0][127:0] ln_tx_data;
  logic [3:0]        ln_tx_valid;

  assign ln_rx_data = {ln3_rx_data, ln2_rx_data, ln1_rx_data, ln0_rx_data};
  assign ln_rx_valid = {ln3_rx_valid, ln2_rx_valid, ln1_rx_valid, ln0_rx_valid};
  assign ln_rx_sof = {ln3_rx_sof, ln2_rx_sof, ln1_rx_sof, ln0_rx_sof};
  assign ln_tx_req = {ln3_tx_req, ln2_tx_req, ln1_tx_req, ln0_tx_req};
  assign ln_tx_sof = {ln3_tx_sof, ln2_tx_sof, ln1_tx_sof, ln0_tx_sof};
  assign ln0_tx_data = ln_tx_data[0];
  assign ln1_tx_data = ln_tx_data[1];
  assign ln2_tx_data = ln_tx_data[2];
  assign ln3_tx_data = ln_tx_data[3];
  assign ln0_tx_valid = ln_tx_valid[0];
  assign ln1_tx_valid = ln_tx_valid[1];
  assign ln2_tx_valid = ln_tx_valid[2];
  assign ln3_tx_valid = ln_tx_valid[3];

  // Slice pins
  logic [3:0]        rxw_valid;
  logic [3:0][1:0]   rxw_bank;
  logic [3:0][6:0]   rxw_row;
  logic [3:0][1:0]   rxw_lap;
  logic [3:0][6:0]   rxw_trib;
  logic [3:0][127:0] rxw_data;
  logic [3:0][7:0]   rxw_backlog;
  logic [3:0][1:0]   rxw_owner;
  logic [3:0]        rxw_grant;
  logic [3:0]        rxw_refuse;
  logic [3:0]        txr_valid;
  logic [3:0]        txr_consume;
  logic [3:0]        txr_stale;
  logic [3:0][1:0]   txr_bank;
  logic [3:0][6:0]   txr_row;
  logic [3:0][1:0]   txr_lap;
  logic [3:0][6:0]   txr_trib;
  logic [3:0][7:0]   txr_backlog;
  logic [3:0][1:0]   txr_owner;
  logic [3:0]        txr_grant;
  logic [3:0]        txr_rvalid;
  logic [3:0]        txr_rhit;
  logic [3:0][127:0] txr_rdata;
  logic [3:0]        jc_valid;
  logic [3:0][6:0]   jc_trib;
  logic [3:0][9:0]   jc_cm;
  logic [3:0]        jc_crc_error;
  logic [3:0]        mf_rx_start;
  logic [3:0]        mf_tx_start;
  logic [3:0]        mf_rx_lock;
  logic [3:0]        mf_tx_timing;
  logic [3:0]        mf_tx_sof;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0][4:0]   st_alarm;

  // Slice outputs registered on the top side
  logic [3:0]        jc_valid_q;
  logic [3:0][6:0]   jc_trib_q;
  logic [3:0][9:0]   jc_cm_q;
  logic [3:0]        jc_crc_error_q;
  logic [3:0]        mf_rx_start_q;
  logic [3:0]        mf_tx_start_q;
  logic [3:0]        mf_rx_lock_q;
  logic [3:0]        mf_tx_timing_q;
  logic [3:0]        mf_tx_sof_q;
  logic [3:0]        cfg_rvalid_q;
  logic [3:0][31:0]  cfg_rdata_q;
  logic [3:0]        rx_mf_alarm_q;
  logic [3:0]        rx_stopped_q;
  logic [3:0]        tx_timing_alarm_q;

  // Slice inputs driven from top registers
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cm_valid;
  logic              cm_tx;
  logic [6:0]        cm_trib;
  logic [9:0]        cm_value;
  logic [10:0]       cm_pos;
  logic              cm_restart;
  logic [4:0]        tx_index;

  // Resets
  logic core_sync_n;
  logic core_rst_n;
  logic axi_sync_n;

  odtu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // The extra register is ORed with scan_mode so that shifting through it never resets the core.
  // It is kept in one copy per unit, since a single flop took about 800 ps at the top's placement
  // to reach the synchronous resets of every unit. The copies are kept apart in synthesis.
  localparam int RESET_SLICE0 = 0;
  localparam int RESET_SLICE1 = 1;
  localparam int RESET_SLICE2 = 2;
  localparam int RESET_SLICE3 = 3;
  localparam int RESET_BRIDGE = 4;
  localparam int RESET_RX_CONTEXT = 5;
  localparam int RESET_RX_CM = 6;
  localparam int RESET_TX_CONTEXT = 7;
  localparam int RESET_TX_CM = 8;
  localparam int RESET_RX_STORE = 9;
  localparam int RESET_TX_STORE = 10;
  localparam int RESET_LINES = 11;
  localparam int RESET_COPIES = 12;

  logic [RESET_COPIES-1:0] core_rst_q;
  logic [RESET_COPIES-1:0] unit_rst_n;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_core_reset
    (* keep *)
    always_ff @(posedge clk) begin
      core_rst_q[k] <= core_sync_n;
    end
  end

  assign unit_rst_n = core_rst_q | {RESET_COPIES{scan_mode}};
  assign core_rst_n = unit_rst_n[RESET_LINES];

  odtu_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_sync_n)
  );

  // Top chains are stitched after synthesis
  assign scan_out[20:16] = '0;

  // Slices
  odtu_slice u_slice0 (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_SLICE0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .ln_rx_data   (ln_rx_data[0]),
    .ln_rx_valid  (ln_rx_valid[0]),
    .ln_rx_sof    (ln_rx_sof[0]),
    .ln_tx_req    (ln_tx_req[0]),
    .ln_tx_sof    (ln_tx_sof[0]),
    .ln_tx_data   (ln_tx_data[0]),
    .ln_tx_valid  (ln_tx_valid[0]),
    .rxw_valid    (rxw_valid[0]),
    .rxw_bank     (rxw_bank[0]),
    .rxw_row      (rxw_row[0]),
    .rxw_lap      (rxw_lap[0]),
    .rxw_trib     (rxw_trib[0]),
    .rxw_data     (rxw_data[0]),
    .rxw_backlog  (rxw_backlog[0]),
    .rxw_owner    (rxw_owner[0]),
    .rxw_grant    (rxw_grant[0]),
    .rxw_refuse   (rxw_refuse[0]),
    .txr_valid    (txr_valid[0]),
    .txr_consume  (txr_consume[0]),
    .txr_stale    (txr_stale[0]),
    .txr_bank     (txr_bank[0]),
    .txr_row      (txr_row[0]),
    .txr_lap      (txr_lap[0]),
    .txr_trib     (txr_trib[0]),
    .txr_backlog  (txr_backlog[0]),
    .txr_owner    (txr_owner[0]),
    .txr_grant    (txr_grant[0]),
    .txr_rvalid   (txr_rvalid[0]),
    .txr_rhit     (txr_rhit[0]),
    .txr_rdata    (txr_rdata[0]),
    .jc_valid     (jc_valid[0]),
    .jc_trib      (jc_trib[0]),
    .jc_cm        (jc_cm[0]),
    .jc_crc_error (jc_crc_error[0]),
    .cm_valid     (cm_valid),
    .cm_tx        (cm_tx),
    .cm_trib      (cm_trib),
    .cm_value     (cm_value),
    .cm_pos       (cm_pos),
    .cm_restart   (cm_restart),
    .mf_rx_start  (mf_rx_start[0]),
    .mf_tx_start  (mf_tx_start[0]),
    .mf_rx_lock   (mf_rx_lock[0]),
    .mf_tx_timing (mf_tx_timing[0]),
    .mf_tx_sof    (mf_tx_sof[0]),
    .mf_tx_index  (tx_index),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .st_alarm     (st_alarm[0])
  );

  odtu_slice u_slice1 (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_SLICE1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .ln_rx_data   (ln_rx_data[1]),
    .ln_rx_valid  (ln_rx_valid[1]),
    .ln_rx_sof    (ln_rx_sof[1]),
    .ln_tx_req    (ln_tx_req[1]),
    .ln_tx_sof    (ln_tx_sof[1]),
    .ln_tx_data   (ln_tx_data[1]),
    .ln_tx_valid  (ln_tx_valid[1]),
    .rxw_valid    (rxw_valid[1]),
    .rxw_bank     (rxw_bank[1]),
    .rxw_row      (rxw_row[1]),
    .rxw_lap      (rxw_lap[1]),
    .rxw_trib     (rxw_trib[1]),
    .rxw_data     (rxw_data[1]),
    .rxw_backlog  (rxw_backlog[1]),
    .rxw_owner    (rxw_owner[1]),
    .rxw_grant    (rxw_grant[1]),
    .rxw_refuse   (rxw_refuse[1]),
    .txr_valid    (txr_valid[1]),
    .txr_consume  (txr_consume[1]),
    .txr_stale    (txr_stale[1]),
    .txr_bank     (txr_bank[1]),
    .txr_row      (txr_row[1]),
    .txr_lap      (txr_lap[1]),
    .txr_trib     (txr_trib[1]),
    .txr_backlog  (txr_backlog[1]),
    .txr_owner    (txr_owner[1]),
    .txr_grant    (txr_grant[1]),
    .txr_rvalid   (txr_rvalid[1]),
    .txr_rhit     (txr_rhit[1]),
    .txr_rdata    (txr_rdata[1]),
    .jc_valid     (jc_valid[1]),
    .jc_trib      (jc_trib[1]),
    .jc_cm        (jc_cm[1]),
    .jc_crc_error (jc_crc_error[1]),
    .cm_valid     (cm_valid),
    .cm_tx        (cm_tx),
    .cm_trib      (cm_trib),
    .cm_value     (cm_value),
    .cm_pos       (cm_pos),
    .cm_restart   (cm_restart),
    .mf_rx_start  (mf_rx_start[1]),
    .mf_tx_start  (mf_tx_start[1]),
    .mf_rx_lock   (mf_rx_lock[1]),
    .mf_tx_timing (mf_tx_timing[1]),
    .mf_tx_sof    (mf_tx_sof[1]),
    .mf_tx_index  (tx_index),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .st_alarm     (st_alarm[1])
  );

  odtu_slice u_slice2 (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_SLICE2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .ln_rx_data   (ln_rx_data[2]),
    .ln_rx_valid  (ln_rx_valid[2]),
    .ln_rx_sof    (ln_rx_sof[2]),
    .ln_tx_req    (ln_tx_req[2]),
    .ln_tx_sof    (ln_tx_sof[2]),
    .ln_tx_data   (ln_tx_data[2]),
    .ln_tx_valid  (ln_tx_valid[2]),
    .rxw_valid    (rxw_valid[2]),
    .rxw_bank     (rxw_bank[2]),
    .rxw_row      (rxw_row[2]),
    .rxw_lap      (rxw_lap[2]),
    .rxw_trib     (rxw_trib[2]),
    .rxw_data     (rxw_data[2]),
    .rxw_backlog  (rxw_backlog[2]),
    .rxw_owner    (rxw_owner[2]),
    .rxw_grant    (rxw_grant[2]),
    .rxw_refuse   (rxw_refuse[2]),
    .txr_valid    (txr_valid[2]),
    .txr_consume  (txr_consume[2]),
    .txr_stale    (txr_stale[2]),
    .txr_bank     (txr_bank[2]),
    .txr_row      (txr_row[2]),
    .txr_lap      (txr_lap[2]),
    .txr_trib     (txr_trib[2]),
    .txr_backlog  (txr_backlog[2]),
    .txr_owner    (txr_owner[2]),
    .txr_grant    (txr_grant[2]),
    .txr_rvalid   (txr_rvalid[2]),
    .txr_rhit     (txr_rhit[2]),
    .txr_rdata    (txr_rdata[2]),
    .jc_valid     (jc_valid[2]),
    .jc_trib      (jc_trib[2]),
    .jc_cm        (jc_cm[2]),
    .jc_crc_error (jc_crc_error[2]),
    .cm_valid     (cm_valid),
    .cm_tx        (cm_tx),
    .cm_trib      (cm_trib),
    .cm_value     (cm_value),
    .cm_pos       (cm_pos),
    .cm_restart   (cm_restart),
    .mf_rx_start  (mf_rx_start[2]),
    .mf_tx_start  (mf_tx_start[2]),
    .mf_rx_lock   (mf_rx_lock[2]),
    .mf_tx_timing (mf_tx_timing[2]),
    .mf_tx_sof    (mf_tx_sof[2]),
    .mf_tx_index  (tx_index),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .st_alarm     (st_alarm[2])
  );

  odtu_slice u_slice3 (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_SLICE3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .ln_rx_data   (ln_rx_data[3]),
    .ln_rx_valid  (ln_rx_valid[3]),
    .ln_rx_sof    (ln_rx_sof[3]),
    .ln_tx_req    (ln_tx_req[3]),
    .ln_tx_sof    (ln_tx_sof[3]),
    .ln_tx_data   (ln_tx_data[3]),
    .ln_tx_valid  (ln_tx_valid[3]),
    .rxw_valid    (rxw_valid[3]),
    .rxw_bank     (rxw_bank[3]),
    .rxw_row      (rxw_row[3]),
    .rxw_lap      (rxw_lap[3]),
    .rxw_trib     (rxw_trib[3]),
    .rxw_data     (rxw_data[3]),
    .rxw_backlog  (rxw_backlog[3]),
    .rxw_owner    (rxw_owner[3]),
    .rxw_grant    (rxw_grant[3]),
    .rxw_refuse   (rxw_refuse[3]),
    .txr_valid    (txr_valid[3]),
    .txr_consume  (txr_consume[3]),
    .txr_stale    (txr_stale[3]),
    .txr_bank     (txr_bank[3]),
    .txr_row      (txr_row[3]),
    .txr_lap      (txr_lap[3]),
    .txr_trib     (txr_trib[3]),
    .txr_backlog  (txr_backlog[3]),
    .txr_owner    (txr_owner[3]),
    .txr_grant    (txr_grant[3]),
    .txr_rvalid   (txr_rvalid[3]),
    .txr_rhit     (txr_rhit[3]),
    .txr_rdata    (txr_rdata[3]),
    .jc_valid     (jc_valid[3]),
    .jc_trib      (jc_trib[3]),
    .jc_cm        (jc_cm[3]),
    .jc_crc_error (jc_crc_error[3]),
    .cm_valid     (cm_valid),
    .cm_tx        (cm_tx),
    .cm_trib      (cm_trib),
    .cm_value     (cm_value),
    .cm_pos       (cm_pos),
    .cm_restart   (cm_restart),
    .mf_rx_start  (mf_rx_start[3]),
    .mf_tx_start  (mf_tx_start[3]),
    .mf_rx_lock   (mf_rx_lock[3]),
    .mf_tx_timing (mf_tx_timing[3]),
    .mf_tx_sof    (mf_tx_sof[3]),
    .mf_tx_index  (tx_index),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .st_alarm     (st_alarm[3])
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      jc_valid_q <= '0;
      mf_rx_start_q <= '0;
      mf_tx_start_q <= '0;
      mf_rx_lock_q <= '0;
      mf_tx_timing_q <= '0;
      mf_tx_sof_q <= '0;
      cfg_rvalid_q <= '0;
      rx_mf_alarm_q <= '1;
      tx_timing_alarm_q <= '1;
      rx_stopped_q <= '0;
    end else begin
      jc_valid_q <= jc_valid;
      mf_rx_start_q <= mf_rx_start;
      mf_tx_start_q <= mf_tx_start;
      mf_rx_lock_q <= mf_rx_lock;
      mf_tx_timing_q <= mf_tx_timing;
      mf_tx_sof_q <= mf_tx_sof;
      cfg_rvalid_q <= cfg_rvalid;
      rx_mf_alarm_q <= {st_alarm[3][1], st_alarm[2][1], st_alarm[1][1], st_alarm[0][1]};
      tx_timing_alarm_q <= {st_alarm[3][2], st_alarm[2][2], st_alarm[1][2], st_alarm[0][2]};
      for (int n = 0; n < 4; n++)
        rx_stopped_q[n] <= st_alarm[n][3] | st_alarm[n][4];
    end
  end

  always_ff @(posedge clk) begin
    jc_trib_q <= jc_trib;
    jc_cm_q <= jc_cm;
    jc_crc_error_q <= jc_crc_error;
  end

  // Bits 23 and 31 are zero in every slice register, so they are tied here and not captured.
  logic [3:0][29:0] cfg_rdata_kept_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++)
      cfg_rdata_kept_q[n] <= {cfg_rdata[n][30:24], cfg_rdata[n][22:0]};
  end

  always_comb begin
    for (int n = 0; n < 4; n++)
      cfg_rdata_q[n] = {1'b0, cfg_rdata_kept_q[n][29:23], 1'b0, cfg_rdata_kept_q[n][22:0]};
  end

  // Register path
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        irq_pending;

  odtu_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_sync_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (bridge_req),
    .req_write     (bridge_write),
    .req_addr      (bridge_addr),
    .req_wdata     (bridge_wdata),
    .ack           (bridge_ack),
    .resp_error    (bridge_error),
    .resp_rdata    (bridge_rdata),
    .irq_pending   (irq_pending),
    .irq           (irq)
  );

  logic        rx_reg_valid;
  logic        tx_reg_valid;
  logic        ctx_write;
  logic [6:0]  ctx_trib;
  logic [2:0]  ctx_field;
  logic [31:0] ctx_wdata;
  logic        rx_reg_done;
  logic [31:0] rx_reg_rdata;
  logic        tx_reg_done;
  logic [31:0] tx_reg_rdata;
  logic        rx_region_small;
  logic        tx_region_small;
  logic        rx_enable;
  logic        tx_enable;
  logic [15:0] stall_limit;
  logic [15:0] fill_limit;
  logic [7:0]  skew_limit;
  logic [1:0]  tx_reference;
  logic        rx_skew;
  logic        tx_skew;

  logic        rx_discard_valid;
  logic [6:0]  rx_discard_trib;
  logic        rx_fill_valid;
  logic [6:0]  rx_fill_trib;
  logic [3:0]      tx_underrun_valid;
  logic [3:0][6:0] tx_underrun_trib;
  logic        tx_late_valid;
  logic [6:0]  tx_late_trib;

  odtu_reg_bridge u_reg_bridge (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_BRIDGE]),
    .req             (bridge_req),
    .req_write       (bridge_write),
    .req_addr        (bridge_addr),
    .req_wdata       (bridge_wdata),
    .ack             (bridge_ack),
    .resp_error      (bridge_error),
    .resp_rdata      (bridge_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid_q),
    .cfg_rdata       (cfg_rdata_q),
    .rx_reg_valid    (rx_reg_valid),
    .tx_reg_valid    (tx_reg_valid),
    .ctx_write       (ctx_write),
    .ctx_trib        (ctx_trib),
    .ctx_field       (ctx_field),
    .ctx_wdata       (ctx_wdata),
    .rx_reg_done     (rx_reg_done),
    .rx_reg_rdata    (rx_reg_rdata),
    .tx_reg_done     (tx_reg_done),
    .tx_reg_rdata    (tx_reg_rdata),
    .rx_enable       (rx_enable),
    .tx_enable       (tx_enable),
    .stall_limit     (stall_limit),
    .fill_limit      (fill_limit),
    .skew_limit      (skew_limit),
    .rx_lock         (mf_rx_lock_q),
    .tx_timing       (mf_tx_timing_q),
    .tx_reference    (tx_reference),
    .rx_skew         (rx_skew),
    .tx_skew         (tx_skew),
    .rx_mf_alarm     (rx_mf_alarm_q),
    .tx_timing_alarm (tx_timing_alarm_q),
    .rx_discard      (rx_discard_valid),
    .rx_fill         (rx_fill_valid),
    .tx_underrun     (|tx_underrun_valid),
    .tx_late         (tx_late_valid),
    .jc_error        (|(jc_valid_q & jc_crc_error_q)),
    .rx_region_small (rx_region_small),
    .tx_region_small (tx_region_small),
    .irq_pending     (irq_pending)
  );

  // Multiframe timing
  logic        rx_round_start;
  logic [15:0] rx_since_first;
  logic [7:0]  rx_since_latest;
  logic        rx_settled;
  logic [15:0] rx_period;
  logic        rx_period_valid;
  logic        rx_open;
  // verilator lint_off UNUSEDSIGNAL
  logic        rx_open_pulse;
  // verilator lint_on UNUSEDSIGNAL
  logic        rx_closing;
  logic [3:0]  rx_qualified;
  logic [3:0]  rx_restart;
  logic [3:0]  rx_in_step;

  odtu_skew_monitor #(
    .SPAN        (4096),
    .PHASE_CHECK (1'b1)
  ) u_rx_rounds (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (mf_rx_lock_q),
    .start        (mf_rx_start_q),
    .skew_limit   (skew_limit),
    .round_start  (rx_round_start),
    .since_first  (rx_since_first),
    .since_latest (rx_since_latest),
    .settled      (rx_settled),
    .period       (rx_period),
    .period_valid (rx_period_valid),
    .in_step      (rx_in_step),
    .alarm        (rx_skew)
  );

  // A line is qualified only once its multiframe start has come inside a round, so that a
  // line relocked at a wrong phase stays out as if it had no lock.
  odtu_mf_window u_rx_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .active        (rx_in_step),
    .since_first   (rx_since_first),
    .since_latest  (rx_since_latest),
    .settled       (rx_settled),
    .period        (rx_period),
    .period_valid  (rx_period_valid),
    .lost          (rx_stopped_q),
    .open          (rx_open),
    .open_pulse    (rx_open_pulse),
    .closing       (rx_closing),
    .qualified     (rx_qualified),
    .restart_lines (rx_restart)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic        tx_round_start;
  logic [3:0]  tx_in_step;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] tx_since_first;
  logic [7:0]  tx_since_latest;
  logic        tx_settled;
  logic [15:0] tx_period;
  logic        tx_period_valid;
  logic        tx_open;
  logic        tx_open_pulse;
  // verilator lint_off UNUSEDSIGNAL
  logic        tx_mf_skew;
  logic        tx_closing;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  tx_qualified;
  logic [3:0]  tx_restart;

  odtu_skew_monitor #(
    .SPAN (4096)
  ) u_tx_rounds (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (mf_tx_timing_q),
    .start        (mf_tx_start_q),
    .skew_limit   (skew_limit),
    .round_start  (tx_round_start),
    .since_first  (tx_since_first),
    .since_latest (tx_since_latest),
    .settled      (tx_settled),
    .period       (tx_period),
    .period_valid (tx_period_valid),
    .in_step      (tx_in_step),
    .alarm        (tx_mf_skew)
  );

  // Until two tx multiframe starts have been measured, the window is timed from the nominal
  // multiframe period, so that the first Cm goes out in the slices' first multiframe.
  localparam logic [15:0] TX_NOMINAL_PERIOD = 16'd23251;

  logic [15:0] tx_window_period;

  assign tx_window_period = tx_period_valid ? tx_period : TX_NOMINAL_PERIOD;

  // The tx window opens late, long enough before its close for the engine's sweep of 80
  // tributaries (5,841 cycles measured with rx JC writes on cm_). A framer restored before the
  // opening then has its tributaries restarted at the next multiframe start.
  odtu_mf_window #(
    .OPEN_LEAD (7168)
  ) u_tx_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .active        (mf_tx_timing_q),
    .since_first   (tx_since_first),
    .since_latest  (tx_since_latest),
    .settled       (tx_settled),
    .period        (tx_window_period),
    .period_valid  (1'b1),
    .lost          (4'd0),
    .open          (tx_open),
    .open_pulse    (tx_open_pulse),
    .closing       (tx_closing),
    .qualified     (tx_qualified),
    .restart_lines (tx_restart)
  );

  // Frame starts are closer together than multiframe starts, so tx skew is taken from them
  // verilator lint_off UNUSEDSIGNAL
  logic        sof_round_start;
  logic [15:0] sof_since_first;
  logic [7:0]  sof_since_latest;
  logic        sof_settled;
  logic [15:0] sof_period;
  logic        sof_period_valid;
  logic [3:0]  sof_in_step;
  // verilator lint_on UNUSEDSIGNAL

  odtu_skew_monitor #(
    .SPAN (512)
  ) u_tx_frames (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (mf_tx_timing_q),
    .start        (mf_tx_sof_q),
    .skew_limit   (skew_limit),
    .round_start  (sof_round_start),
    .since_first  (sof_since_first),
    .since_latest (sof_since_latest),
    .settled      (sof_settled),
    .period       (sof_period),
    .period_valid (sof_period_valid),
    .in_step      (sof_in_step),
    .alarm        (tx_skew)
  );

  odtu_tx_index u_tx_index (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .timing    (mf_tx_timing_q),
    .sof       (mf_tx_sof_q),
    .index     (tx_index),
    .reference (tx_reference)
  );

  // Receive context and Cm engine
  logic        rx_ready;
  logic        rx_eng_valid;
  logic        rx_eng_write;
  logic [6:0]  rx_eng_trib;
  logic        rx_eng_set_cm;
  logic [9:0]  rx_eng_cm;
  logic        rx_eng_set_pos;
  logic [10:0] rx_eng_pos;
  logic        rx_eng_count_error;
  logic        rx_eng_done;
  logic        rx_eng_enable;
  logic [6:0]  rx_eng_ts;
  logic [7:0]  rx_eng_rows;
  logic [3:0]  rx_eng_lines;
  logic [9:0]  rx_eng_cm_now;
  logic [10:0] rx_eng_pos_now;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  rx_eng_cm_min;
  logic [9:0]  rx_eng_cm_max;
  // verilator lint_on UNUSEDSIGNAL
  logic        rx_cfg_we;
  logic [6:0]  rx_cfg_trib;
  logic        rx_cfg_enable;
  logic [6:0]  rx_cfg_base;
  logic [7:0]  rx_cfg_rows;
  logic [3:0]  rx_cfg_lines;
  logic        rx_cfg_cleared;
  logic        rx_send_valid;
  logic [6:0]  rx_send_trib;
  logic [9:0]  rx_send_cm;
  logic [10:0] rx_send_pos;
  logic        rx_send_restart;
  logic        rx_send_ready;

  // Pending counters: rx events come one a cycle at most, and 5 bits leave a critical row
  // (24 and more) 7 cycles to reach the port before it saturates.
  odtu_context #(
    .TX           (1'b0),
    .PENDING_BITS (5)
  ) u_rx_context (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_RX_CONTEXT]),
    .ready           (rx_ready),
    .reg_valid       (rx_reg_valid),
    .reg_write       (ctx_write),
    .reg_trib        (ctx_trib),
    .reg_field       (ctx_field),
    .reg_wdata       (ctx_wdata),
    .reg_done        (rx_reg_done),
    .reg_rdata       (rx_reg_rdata),
    .eng_valid       (rx_eng_valid),
    .eng_write       (rx_eng_write),
    .eng_trib        (rx_eng_trib),
    .eng_set_cm      (rx_eng_set_cm),
    .eng_cm          (rx_eng_cm),
    .eng_set_pos     (rx_eng_set_pos),
    .eng_pos         (rx_eng_pos),
    .eng_count_error (rx_eng_count_error),
    .eng_done        (rx_eng_done),
    .eng_enable      (rx_eng_enable),
    .eng_ts          (rx_eng_ts),
    .eng_rows        (rx_eng_rows),
    .eng_lines       (rx_eng_lines),
    .eng_cm_now      (rx_eng_cm_now),
    .eng_pos_now     (rx_eng_pos_now),
    .eng_cm_min      (rx_eng_cm_min),
    .eng_cm_max      (rx_eng_cm_max),
    .cfg_we          (rx_cfg_we),
    .cfg_trib        (rx_cfg_trib),
    .cfg_enable      (rx_cfg_enable),
    .cfg_base        (rx_cfg_base),
    .cfg_rows        (rx_cfg_rows),
    .cfg_lines       (rx_cfg_lines),
    .cfg_cleared     (rx_cfg_cleared),
    .region_small    (rx_region_small),
    .ev_a_valid      (rx_discard_valid),
    .ev_a_trib       (rx_discard_trib),
    .ev_b_valid      (rx_fill_valid),
    .ev_b_trib       (rx_fill_trib)
  );

  odtu_rx_cm u_rx_cm (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_RX_CM]),
    .ready           (rx_ready),
    .enable          (rx_enable),
    .window_open     (rx_open),
    .closing         (rx_closing),
    .round_start     (rx_round_start),
    .restart_lines   (rx_restart),
    .jc_valid        (jc_valid_q),
    .jc_trib         (jc_trib_q),
    .jc_cm           (jc_cm_q),
    .jc_crc_error    (jc_crc_error_q),
    .eng_valid       (rx_eng_valid),
    .eng_write       (rx_eng_write),
    .eng_trib        (rx_eng_trib),
    .eng_set_cm      (rx_eng_set_cm),
    .eng_cm          (rx_eng_cm),
    .eng_set_pos     (rx_eng_set_pos),
    .eng_pos         (rx_eng_pos),
    .eng_count_error (rx_eng_count_error),
    .eng_done        (rx_eng_done),
    .eng_enable      (rx_eng_enable),
    .eng_ts          (rx_eng_ts),
    .eng_rows        (rx_eng_rows),
    .eng_lines       (rx_eng_lines),
    .eng_cm_now      (rx_eng_cm_now),
    .eng_pos_now     (rx_eng_pos_now),
    .cfg_cleared     (rx_cfg_cleared),
    .cfg_trib        (rx_cfg_trib),
    .send_valid      (rx_send_valid),
    .send_trib       (rx_send_trib),
    .send_cm         (rx_send_cm),
    .send_pos        (rx_send_pos),
    .send_restart    (rx_send_restart),
    .send_ready      (rx_send_ready)
  );

  // Transmit context and Cm engine
  logic        tx_ready;
  logic        tx_eng_valid;
  logic        tx_eng_write;
  logic [6:0]  tx_eng_trib;
  logic [9:0]  tx_eng_cm;
  logic [10:0] tx_eng_pos;
  logic        tx_eng_done;
  logic        tx_eng_enable;
  logic [6:0]  tx_eng_ts;
  logic [7:0]  tx_eng_rows;
  logic [3:0]  tx_eng_lines;
  logic [9:0]  tx_eng_cm_now;
  logic [10:0] tx_eng_pos_now;
  logic [9:0]  tx_eng_cm_min;
  logic [9:0]  tx_eng_cm_max;
  logic        tx_cfg_we;
  logic [6:0]  tx_cfg_trib;
  logic        tx_cfg_enable;
  logic [6:0]  tx_cfg_base;
  logic [7:0]  tx_cfg_rows;
  logic [3:0]  tx_cfg_lines;
  logic        tx_cfg_cleared;
  logic [6:0]  tx_fill_store_trib;
  logic [79:0] tx_fill_select;
  logic [9:0]  tx_fill_words;
  logic [14:0] tx_fill_arrivals;
  logic        tx_fill_take;
  logic        tx_region_start;
  logic        tx_send_valid;
  logic [6:0]  tx_send_trib;
  logic [9:0]  tx_send_cm;
  logic [10:0] tx_send_pos;
  logic        tx_send_restart;
  logic        tx_send_ready;

  // Pending counters: up to four underruns of one tributary come in a cycle. With 4 bits a
  // 20-slot tributary under a full fabric stall saturated its counter and lost 17 of 1,477
  // underruns. With 6 bits the same stall took it to 38 of 63.
  odtu_context #(
    .TX           (1'b1),
    .PENDING_BITS (6),
    .A_PORTS      (4)
  ) u_tx_context (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_TX_CONTEXT]),
    .ready           (tx_ready),
    .reg_valid       (tx_reg_valid),
    .reg_write       (ctx_write),
    .reg_trib        (ctx_trib),
    .reg_field       (ctx_field),
    .reg_wdata       (ctx_wdata),
    .reg_done        (tx_reg_done),
    .reg_rdata       (tx_reg_rdata),
    .eng_valid       (tx_eng_valid),
    .eng_write       (tx_eng_write),
    .eng_trib        (tx_eng_trib),
    .eng_set_cm      (1'b1),
    .eng_cm          (tx_eng_cm),
    .eng_set_pos     (1'b1),
    .eng_pos         (tx_eng_pos),
    .eng_count_error (1'b0),
    .eng_done        (tx_eng_done),
    .eng_enable      (tx_eng_enable),
    .eng_ts          (tx_eng_ts),
    .eng_rows        (tx_eng_rows),
    .eng_lines       (tx_eng_lines),
    .eng_cm_now      (tx_eng_cm_now),
    .eng_pos_now     (tx_eng_pos_now),
    .eng_cm_min      (tx_eng_cm_min),
    .eng_cm_max      (tx_eng_cm_max),
    .cfg_we          (tx_cfg_we),
    .cfg_trib        (tx_cfg_trib),
    .cfg_enable      (tx_cfg_enable),
    .cfg_base        (tx_cfg_base),
    .cfg_rows        (tx_cfg_rows),
    .cfg_lines       (tx_cfg_lines),
    .cfg_cleared     (tx_cfg_cleared),
    .region_small    (tx_region_small),
    .ev_a_valid      (tx_underrun_valid),
    .ev_a_trib       (tx_underrun_trib),
    .ev_b_valid      (tx_late_valid),
    .ev_b_trib       (tx_late_trib)
  );

  odtu_tx_cm u_tx_cm (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_TX_CM]),
    .ready         (tx_ready),
    .enable        (tx_enable),
    .window_open   (tx_open),
    .open_pulse    (tx_open_pulse),
    .restart_lines (tx_restart),
    .line_ready    (tx_qualified),
    .fill_store_trib (tx_fill_store_trib),
    .fill_select   (tx_fill_select),
    .fill_words    (tx_fill_words),
    .fill_arrivals (tx_fill_arrivals),
    .fill_take     (tx_fill_take),
    .region_start  (tx_region_start),
    .eng_valid     (tx_eng_valid),
    .eng_write     (tx_eng_write),
    .eng_trib      (tx_eng_trib),
    .eng_cm        (tx_eng_cm),
    .eng_pos       (tx_eng_pos),
    .eng_done      (tx_eng_done),
    .eng_enable    (tx_eng_enable),
    .eng_ts        (tx_eng_ts),
    .eng_rows      (tx_eng_rows),
    .eng_lines     (tx_eng_lines),
    .eng_cm_now    (tx_eng_cm_now),
    .eng_pos_now   (tx_eng_pos_now),
    .eng_cm_min    (tx_eng_cm_min),
    .eng_cm_max    (tx_eng_cm_max),
    .cfg_cleared   (tx_cfg_cleared),
    .cfg_we        (tx_cfg_we),
    .cfg_enable    (tx_cfg_enable),
    .cfg_trib      (tx_cfg_trib),
    .send_valid    (tx_send_valid),
    .send_trib     (tx_send_trib),
    .send_cm       (tx_send_cm),
    .send_pos      (tx_send_pos),
    .send_restart  (tx_send_restart),
    .send_ready    (tx_send_ready)
  );

  odtu_cm_port u_cm_port (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rx_valid (rx_send_valid),
    .rx_trib  (rx_send_trib),
    .rx_cm    (rx_send_cm),
    .rx_pos     (rx_send_pos),
    .rx_restart (rx_send_restart),
    .rx_ready   (rx_send_ready),
    .tx_valid (tx_send_valid),
    .tx_trib  (tx_send_trib),
    .tx_cm    (tx_send_cm),
    .tx_pos   (tx_send_pos),
    .tx_restart (tx_send_restart),
    .tx_ready (tx_send_ready),
    .cm_valid (cm_valid),
    .cm_tx    (cm_tx),
    .cm_trib  (cm_trib),
    .cm_value (cm_value),
    .cm_pos     (cm_pos),
    .cm_restart (cm_restart)
  );

  // Elastic stores
  odtu_rx_store u_rx_store (
    .clk              (clk),
    .rst_n            (unit_rst_n[RESET_RX_STORE]),
    .req_valid        (rxw_valid),
    .req_bank         (rxw_bank),
    .req_row          (rxw_row),
    .req_lap          (rxw_lap),
    .req_trib         (rxw_trib),
    .req_data         (rxw_data),
    .grant            (rxw_grant),
    .refuse           (rxw_refuse),
    .backlog          (rxw_backlog),
    .owner            (rxw_owner),
    .fab_data         (fab_rx_data),
    .fab_trib         (fab_rx_trib),
    .fab_valid        (fab_rx_valid),
    .fab_ready        (fab_rx_ready),
    .cfg_we           (rx_cfg_we),
    .cfg_trib         (rx_cfg_trib),
    .cfg_enable       (rx_cfg_enable),
    .cfg_base         (rx_cfg_base),
    .cfg_rows         (rx_cfg_rows),
    .cfg_lines        (rx_cfg_lines),
    .enable           (rx_enable),
    .stall_limit      (stall_limit),
    .fill_limit       (fill_limit),
    .line_lock        (rx_qualified),
    .line_mf_start    (mf_rx_start_q),
    .window_open      (rx_open),
    .ev_discard_valid (rx_discard_valid),
    .ev_discard_trib  (rx_discard_trib),
    .ev_fill_valid    (rx_fill_valid),
    .ev_fill_trib     (rx_fill_trib)
  );

  odtu_tx_store u_tx_store (
    .clk               (clk),
    .rst_n             (unit_rst_n[RESET_TX_STORE]),
    .req_valid         (txr_valid),
    .req_consume       (txr_consume),
    .req_stale         (txr_stale),
    .req_bank          (txr_bank),
    .req_lap           (txr_lap),
    .req_row           (txr_row),
    .req_trib          (txr_trib),
    .grant             (txr_grant),
    .rvalid            (txr_rvalid),
    .rhit              (txr_rhit),
    .rdata             (txr_rdata),
    .backlog           (txr_backlog),
    .owner             (txr_owner),
    .fab_data          (fab_tx_data),
    .fab_trib          (fab_tx_trib),
    .fab_valid         (fab_tx_valid),
    .fab_ready         (fab_tx_ready),
    .fab_credit        (fab_tx_credit),
    .fab_credit_init   (fab_tx_credit_init),
    .fab_credit_trib   (fab_tx_credit_trib),
    .cfg_we            (tx_cfg_we),
    .cfg_trib          (tx_cfg_trib),
    .cfg_enable        (tx_cfg_enable),
    .cfg_base          (tx_cfg_base),
    .cfg_rows          (tx_cfg_rows),
    .cfg_lines         (tx_cfg_lines),
    .enable            (tx_enable),
    .line_timing       (tx_qualified),
    .line_mf_start     (mf_tx_start_q),
    .window_start      (tx_open_pulse),
    .region_start      (tx_region_start),
    .ev_underrun_valid (tx_underrun_valid),
    .ev_underrun_trib  (tx_underrun_trib),
    .ev_late_valid     (tx_late_valid),
    .ev_late_trib      (tx_late_trib),
    .fill_trib         (tx_fill_store_trib),
    .fill_select       (tx_fill_select),
    .fill_take         (tx_fill_take),
    .fill_words        (tx_fill_words),
    .fill_arrivals     (tx_fill_arrivals)
  );

endmodule
