// Slice partition: one OPUC in both directions, placed four times under odtu_top.
// The rx path counts and locks the line's frames, finds each payload word's slot and store
// address, stages the word by bank and writes it to the top's rx store. The tx path runs a
// fetch side ahead of the framer's requests, reads the top's tx store into staging, and answers
// each request exactly ten cycles later. Every port is registered on the slice side.
module odtu_slice
  import odtu_pkg::*;
#(
  parameter int RETRY_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic [WORD_BITS-1:0]     ln_rx_data,
  input  logic                     ln_rx_valid,
  input  logic                     ln_rx_sof,
  input  logic                     ln_tx_req,
  input  logic                     ln_tx_sof,
  output logic [WORD_BITS-1:0]     ln_tx_data,
  output logic                     ln_tx_valid,

  output logic                     rxw_valid,
  output logic [1:0]               rxw_bank,
  output logic [ROW_BITS-1:0]      rxw_row,
  output logic [LAP_BITS-1:0]      rxw_lap,
  output logic [TRIB_BITS-1:0]     rxw_trib,
  output logic [WORD_BITS-1:0]     rxw_data,
  output logic [7:0]               rxw_backlog,
  input  logic [1:0]               rxw_owner,
  input  logic                     rxw_grant,
  input  logic                     rxw_refuse,

  output logic                     txr_valid,
  output logic                     txr_consume,
  output logic                     txr_stale,
  output logic [1:0]               txr_bank,
  output logic [ROW_BITS-1:0]      txr_row,
  output logic [LAP_BITS-1:0]      txr_lap,
  output logic [TRIB_BITS-1:0]     txr_trib,
  output logic [7:0]               txr_backlog,
  input  logic [1:0]               txr_owner,
  input  logic                     txr_grant,
  input  logic                     txr_rvalid,
  input  logic                     txr_rhit,
  input  logic [WORD_BITS-1:0]     txr_rdata,

  output logic                     jc_valid,
  output logic [TRIB_BITS-1:0]     jc_trib,
  output logic [CM_BITS-1:0]       jc_cm,
  output logic                     jc_crc_error,

  input  logic                     cm_valid,
  input  logic                     cm_tx,
  input  logic [TRIB_BITS-1:0]     cm_trib,
  input  logic [CM_BITS-1:0]       cm_value,
  input  logic [POS_BITS-1:0]      cm_pos,
  input  logic                     cm_restart,

  output logic                     mf_rx_start,
  output logic                     mf_tx_start,
  output logic                     mf_rx_lock,
  output logic                     mf_tx_timing,
  output logic                     mf_tx_sof,
  input  logic [4:0]               mf_tx_index,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [REG_BITS-1:0]      cfg_wdata,
  output logic                     cfg_rvalid,
  output logic [REG_BITS-1:0]      cfg_rdata,

  output logic [4:0]               st_alarm
);

  // Pin reset register
  // The registered copy is ORed with scan_mode so that shifting through this flop never
  // resets the slice.
  logic rst_pin_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  assign core_rst_n = rst_pin_q | scan_mode;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Input registers
  logic                     rx_valid_q;
  logic                     rx_sof_q;
  logic [WORD_BITS-1:0]     rx_data_q;
  logic                     tx_req_q;
  logic                     tx_sof_q;
  logic [1:0]               rxw_owner_q;
  logic                     rxw_grant_q;
  logic                     rxw_refuse_q;
  logic [1:0]               txr_owner_q;
  logic                     txr_grant_q;
  logic                     txr_rvalid_q;
  logic                     txr_rhit_q;
  logic [WORD_BITS-1:0]     txr_rdata_q;
  logic                     cm_valid_q;
  logic                     cm_tx_q;
  logic [TRIB_BITS-1:0]     cm_trib_q;
  logic [CM_BITS-1:0]       cm_value_q;
  logic [POS_BITS-1:0]      cm_pos_q;
  logic                     cm_restart_q;
  logic [4:0]               mf_tx_index_q;
  logic                     cfg_valid_q;
  logic                     cfg_write_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [REG_BITS-1:0]      cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_valid_q <= 1'b0;
      rx_sof_q <= 1'b0;
      tx_req_q <= 1'b0;
      tx_sof_q <= 1'b0;
      rxw_owner_q <= '0;
      rxw_grant_q <= 1'b0;
      rxw_refuse_q <= 1'b0;
      txr_owner_q <= '0;
      txr_grant_q <= 1'b0;
      txr_rvalid_q <= 1'b0;
      txr_rhit_q <= 1'b0;
      cm_valid_q <= 1'b0;
      cm_tx_q <= 1'b0;
      mf_tx_index_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
    end else begin
      rx_valid_q <= ln_rx_valid;
      rx_sof_q <= ln_rx_sof;
      tx_req_q <= ln_tx_req;
      tx_sof_q <= ln_tx_sof;
      rxw_owner_q <= rxw_owner;
      rxw_grant_q <= rxw_grant;
      rxw_refuse_q <= rxw_refuse;
      txr_owner_q <= txr_owner;
      txr_grant_q <= txr_grant;
      txr_rvalid_q <= txr_rvalid;
      txr_rhit_q <= txr_rhit;
      cm_valid_q <= cm_valid;
      cm_tx_q <= cm_tx;
      mf_tx_index_q <= mf_tx_index;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= ln_rx_data;
    txr_rdata_q <= txr_rdata;
    cm_trib_q <= cm_trib;
    cm_value_q <= cm_value;
    cm_pos_q <= cm_pos;
    cm_restart_q <= cm_restart;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Registers and counters
  logic        rx_cal_write;
  logic        tx_cal_write;
  logic [4:0]  cal_slot;
  logic        cal_word;
  logic [31:0] cal_wdata;
  logic [31:0] rx_cal_a;
  logic [31:0] rx_cal_b;
  logic [31:0] tx_cal_a;
  logic [31:0] tx_cal_b;
  logic        rx_enable;
  logic        tx_enable;
  logic        frame_lock;
  logic        mf_lock;
  logic        tx_timing;
  logic [4:0]  rx_omfi;
  logic [4:0]  tx_omfi;
  logic        frame_drop;
  logic        stage_overflow;
  logic        stale_drop;
  logic        crc6_error;
  logic        crc9_error;
  logic        tx_underrun;
  logic        tx_alloc_fail;

  odtu_slice_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .rx_cal_write   (rx_cal_write),
    .tx_cal_write   (tx_cal_write),
    .cal_slot       (cal_slot),
    .cal_word       (cal_word),
    .cal_wdata      (cal_wdata),
    .rx_cal_a       (rx_cal_a),
    .rx_cal_b       (rx_cal_b),
    .tx_cal_a       (tx_cal_a),
    .tx_cal_b       (tx_cal_b),
    .rx_enable      (rx_enable),
    .tx_enable      (tx_enable),
    .frame_lock     (frame_lock),
    .mf_lock        (mf_lock),
    .tx_timing      (tx_timing),
    .rx_omfi        (rx_omfi),
    .tx_omfi        (tx_omfi),
    .rx_drop        (frame_drop || stage_overflow || stale_drop),
    .crc6_error     (crc6_error),
    .crc9_error     (crc9_error),
    .overflow       (stage_overflow),
    .underrun       (tx_underrun),
    .ring_underrun  (tx_alloc_fail)
  );

  // Receive frame pipeline
  logic                 word_valid;
  logic [4:0]           word_slot;
  logic                 word_mf_start;
  logic [WORD_BITS-1:0] word_data;
  logic                 rx_mf_start;
  logic                 rx_lock_lost;
  logic                 rx_quiet;
  logic                 jc_ready;
  logic [4:0]           jc_slot;
  logic [47:0]          jc_bytes;

  odtu_rx_frame u_rx_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid_q),
    .rx_sof        (rx_sof_q),
    .rx_data       (rx_data_q),
    .rx_enable     (rx_enable),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_mf_start (word_mf_start),
    .word_data     (word_data),
    .frame_lock    (frame_lock),
    .mf_lock       (mf_lock),
    .running       (),
    .frame_omfi    (rx_omfi),
    .mf_start      (rx_mf_start),
    .lock_lost     (rx_lock_lost),
    .quiet         (rx_quiet),
    .drop          (frame_drop),
    .jc_ready      (jc_ready),
    .jc_slot       (jc_slot),
    .jc_bytes      (jc_bytes)
  );

  // Receive calendar and GMP
  logic                 rx_gen_valid;
  logic                 rx_gen_data;
  logic [TRIB_BITS-1:0] rx_gen_trib;
  logic [1:0]           rx_gen_bank;
  logic [ROW_BITS-1:0]  rx_gen_row;
  logic [LAP_BITS-1:0]  rx_gen_lap;
  logic [4:0]           rx_peek_slot;
  logic                 rx_peek_active;
  logic                 rx_peek_last;
  logic [TRIB_BITS-1:0] rx_peek_trib;
  logic [CM_BITS-1:0]   rx_peek_cm_cur;

  odtu_gmp #(
    .TX (1'b0)
  ) u_rx_gmp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cal_write   (rx_cal_write),
    .cal_slot    (cal_slot),
    .cal_word    (cal_word),
    .cal_wdata   (cal_wdata),
    .cal_rd_slot (cal_slot),
    .cal_rd_a    (rx_cal_a),
    .cal_rd_b    (rx_cal_b),
    .cm_valid    (cm_valid_q && !cm_tx_q),
    .cm_trib     (cm_trib_q),
    .cm_value    (cm_value_q),
    .cm_pos      (cm_pos_q),
    .cm_restart  (1'b0),
    .in_valid    (word_valid),
    .in_slot     (word_slot),
    .in_mf_start (word_mf_start),
    .out_valid   (rx_gen_valid),
    .out_data    (rx_gen_data),
    .out_slot    (),
    .out_trib    (rx_gen_trib),
    .out_bank    (rx_gen_bank),
    .out_row     (rx_gen_row),
    .out_lap     (rx_gen_lap),
    .out_window  (),
    .out_restart (),
    .restart_slots (),
    .peek_slot   (rx_peek_slot),
    .peek_active (rx_peek_active),
    .peek_last   (rx_peek_last),
    .peek_trib   (rx_peek_trib),
    .peek_cm_cur (rx_peek_cm_cur),
    .peek_cm_ann ()
  );

  // Word data alongside the generator
  logic [WORD_BITS-1:0] rx_word_pipe [5];

  always_ff @(posedge clk) begin
    rx_word_pipe[0] <= word_data;
    for (int stage = 1; stage < 5; stage++) begin
      rx_word_pipe[stage] <= rx_word_pipe[stage-1];
    end
  end

  // Receive JC decoder
  odtu_rx_jc u_rx_jc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .jc_ready     (jc_ready),
    .jc_slot      (jc_slot),
    .jc_bytes     (jc_bytes),
    .peek_slot    (rx_peek_slot),
    .peek_active  (rx_peek_active),
    .peek_last    (rx_peek_last),
    .peek_trib    (rx_peek_trib),
    .peek_cm_cur  (rx_peek_cm_cur),
    .jc_valid     (jc_valid),
    .jc_trib      (jc_trib),
    .jc_cm        (jc_cm),
    .jc_crc_error (jc_crc_error),
    .crc6_error   (crc6_error),
    .crc9_error   (crc9_error)
  );

  // Receive staging and store writes
  odtu_rx_stage #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_rx_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (rx_gen_valid && rx_gen_data),
    .in_bank    (rx_gen_bank),
    .in_row     (rx_gen_row),
    .in_lap     (rx_gen_lap),
    .in_trib    (rx_gen_trib),
    .in_data    (rx_word_pipe[4]),
    .flush      (rx_lock_lost),
    .mf_start   (rx_mf_start),
    .restart    (cm_valid_q && !cm_tx_q && cm_restart_q),
    .restart_trib (cm_trib_q),
    .owner      (rxw_owner_q),
    .grant      (rxw_grant_q),
    .refuse     (rxw_refuse_q),
    .req_valid  (rxw_valid),
    .req_bank   (rxw_bank),
    .req_row    (rxw_row),
    .req_lap    (rxw_lap),
    .req_trib   (rxw_trib),
    .req_data   (rxw_data),
    .backlog    (rxw_backlog),
    .overflow   (stage_overflow),
    .stale_drop (stale_drop)
  );

  // Transmit request delay
  // Four cycles here bring the staging read and word build to exactly ten cycles pin to pin.
  logic [3:0] tx_req_pipe;
  logic [3:0] tx_sof_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tx_req_pipe <= '0;
      tx_sof_pipe <= '0;
    end else begin
      tx_req_pipe <= {tx_req_pipe[2:0], tx_req_q};
      tx_sof_pipe <= {tx_sof_pipe[2:0], tx_req_q && tx_sof_q};
    end
  end

  // Transmit frame timing
  logic       fetch_hold;
  logic       line_valid;
  logic       line_payload;
  logic [1:0] line_row;
  logic       line_overhead;
  logic [4:0] line_slot;
  logic       line_running;
  logic       line_mf_start;
  logic       fetch_valid;
  logic [4:0] fetch_slot;
  logic       fetch_mf_start;
  logic       fetch_running;
  logic       tx_restart;
  logic       tx_mf_start;

  odtu_tx_frame u_tx_frame (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tx_req         (tx_req_pipe[3]),
    .tx_sof         (tx_sof_pipe[3]),
    .tx_index       (mf_tx_index_q),
    .fetch_hold     (fetch_hold),
    .line_valid     (line_valid),
    .line_payload   (line_payload),
    .line_row       (line_row),
    .line_overhead  (line_overhead),
    .line_slot      (line_slot),
    .line_omfi      (tx_omfi),
    .line_running   (line_running),
    .line_mf_start  (line_mf_start),
    .fetch_valid    (fetch_valid),
    .fetch_slot     (fetch_slot),
    .fetch_mf_start (fetch_mf_start),
    .fetch_running  (fetch_running),
    .timing_valid   (tx_timing),
    .restart        (tx_restart),
    .mf_start       (tx_mf_start)
  );

  // Transmit calendar and GMP
  logic                 tx_gen_valid;
  logic                 tx_gen_data;
  logic [4:0]           tx_gen_slot;
  logic [TRIB_BITS-1:0] tx_gen_trib;
  logic [1:0]           tx_gen_bank;
  logic [ROW_BITS-1:0]  tx_gen_row;
  logic [LAP_BITS-1:0]  tx_gen_lap;
  logic [2:0]           tx_gen_window;
  logic                 tx_gen_restart;
  logic [SLOTS-1:0]     tx_restart_slots;
  logic [4:0]           tx_peek_slot;
  logic                 tx_peek_active;
  logic                 tx_peek_last;
  logic [CM_BITS-1:0]   tx_peek_cm_cur;
  logic [CM_BITS-1:0]   tx_peek_cm_ann;

  odtu_gmp #(
    .TX (1'b1)
  ) u_tx_gmp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cal_write   (tx_cal_write),
    .cal_slot    (cal_slot),
    .cal_word    (cal_word),
    .cal_wdata   (cal_wdata),
    .cal_rd_slot (cal_slot),
    .cal_rd_a    (tx_cal_a),
    .cal_rd_b    (tx_cal_b),
    .cm_valid    (cm_valid_q && cm_tx_q),
    .cm_trib     (cm_trib_q),
    .cm_value    (cm_value_q),
    .cm_pos      (cm_pos_q),
    .cm_restart  (cm_restart_q),
    .in_valid    (fetch_valid),
    .in_slot     (fetch_slot),
    .in_mf_start (fetch_mf_start),
    .out_valid   (tx_gen_valid),
    .out_data    (tx_gen_data),
    .out_slot    (tx_gen_slot),
    .out_trib    (tx_gen_trib),
    .out_bank    (tx_gen_bank),
    .out_row     (tx_gen_row),
    .out_lap     (tx_gen_lap),
    .out_window  (tx_gen_window),
    .out_restart (tx_gen_restart),
    .restart_slots (tx_restart_slots),
    .peek_slot   (tx_peek_slot),
    .peek_active (tx_peek_active),
    .peek_last   (tx_peek_last),
    .peek_trib   (),
    .peek_cm_cur (tx_peek_cm_cur),
    .peek_cm_ann (tx_peek_cm_ann)
  );

  // Transmit staging and store reads
  logic                 line_hit;
  logic [WORD_BITS-1:0] line_data;

  odtu_tx_fetch #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_tx_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .restart       (tx_restart),
    .fetch_running (fetch_running),
    .tx_enable     (tx_enable),
    .gen_valid     (tx_gen_valid),
    .gen_data      (tx_gen_data),
    .gen_slot      (tx_gen_slot),
    .gen_trib      (tx_gen_trib),
    .gen_bank      (tx_gen_bank),
    .gen_row       (tx_gen_row),
    .gen_lap       (tx_gen_lap),
    .gen_window    (tx_gen_window),
    .gen_restart   (tx_gen_restart),
    .mf_start      (tx_mf_start),
    .restart_slots (tx_restart_slots),
    .fetch_hold    (fetch_hold),
    .owner         (txr_owner_q),
    .grant         (txr_grant_q),
    .resp_hit      (txr_rvalid_q && txr_rhit_q),
    .resp_data     (txr_rdata_q),
    .req_valid     (txr_valid),
    .req_consume   (txr_consume),
    .req_stale     (txr_stale),
    .req_bank      (txr_bank),
    .req_row       (txr_row),
    .req_lap       (txr_lap),
    .req_trib      (txr_trib),
    .backlog       (txr_backlog),
    .line_payload  (line_payload),
    .line_slot     (line_slot),
    .line_running  (line_running),
    .line_mf_start (line_mf_start),
    .timing_valid  (tx_timing),
    .line_hit      (line_hit),
    .line_data     (line_data),
    .underrun      (tx_underrun),
    .alloc_fail    (tx_alloc_fail)
  );

  // Transmit word build
  odtu_tx_build u_tx_build (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .line_valid    (line_valid),
    .line_overhead (line_overhead),
    .line_row      (line_row),
    .line_omfi     (tx_omfi),
    .peek_slot     (tx_peek_slot),
    .peek_active   (tx_peek_active),
    .peek_last     (tx_peek_last),
    .peek_cm_cur   (tx_peek_cm_cur),
    .peek_cm_ann   (tx_peek_cm_ann),
    .line_hit      (line_hit),
    .line_data     (line_data),
    .tx_valid      (ln_tx_valid),
    .tx_data       (ln_tx_data)
  );

  // Multiframe and alarm outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mf_rx_start <= 1'b0;
      mf_tx_start <= 1'b0;
      mf_rx_lock <= 1'b0;
      mf_tx_timing <= 1'b0;
      mf_tx_sof <= 1'b0;
      st_alarm <= 5'b00111;
    end else begin
      mf_rx_start <= rx_mf_start;
      mf_tx_start <= tx_mf_start;
      mf_rx_lock <= mf_lock;
      mf_tx_timing <= tx_timing;
      mf_tx_sof <= tx_req_q && tx_sof_q;
      st_alarm <= {rx_quiet, stage_overflow, !tx_timing, !mf_lock, !frame_lock};
    end
  end

endmodule
