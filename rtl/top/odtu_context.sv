// Tributary contexts of one direction on a single-port SRAM.
// Row t (0 to 79) holds tributary t's configuration and Cm state, and row 80 + (t mod 40)
// holds its event counters, in the high half for t of 40 and above. One port cannot take a
// read-modify-write for every event, so events are counted first in small counters in flops
// and added to the SRAM row whenever the port is free. After reset every row is cleared
// before the first access.
module odtu_context #(
  parameter bit TX = 1'b0,
  parameter int PENDING_BITS = 4,
  parameter int A_PORTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_trib,
  input  logic [2:0]  reg_field,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  input  logic        eng_valid,
  input  logic        eng_write,
  input  logic [6:0]  eng_trib,
  input  logic        eng_set_cm,
  input  logic [9:0]  eng_cm,
  input  logic        eng_set_pos,
  input  logic [10:0] eng_pos,
  input  logic        eng_count_error,
  output logic        eng_done,
  output logic        eng_enable,
  output logic [6:0]  eng_ts,
  output logic [7:0]  eng_rows,
  output logic [3:0]  eng_lines,
  output logic [9:0]  eng_cm_now,
  output logic [10:0] eng_pos_now,
  output logic [9:0]  eng_cm_min,
  output logic [9:0]  eng_cm_max,

  output logic        cfg_we,
  output logic [6:0]  cfg_trib,
  output logic        cfg_enable,
  output logic [6:0]  cfg_base,
  output logic [7:0]  cfg_rows,
  output logic [3:0]  cfg_lines,
  output logic        cfg_cleared,
  output logic        region_small,

  input  logic [A_PORTS-1:0]      ev_a_valid,
  input  logic [A_PORTS-1:0][6:0] ev_a_trib,
  input  logic        ev_b_valid,
  input  logic [6:0]  ev_b_trib
);

  localparam int TRIBS = 80;
  localparam int HALF_TRIBS = 40;
  localparam logic [6:0] COUNTER_BASE = 7'd80;
  localparam logic [6:0] LAST_ROW = 7'd119;
  localparam logic [PENDING_BITS-1:0] PENDING_MAX = '1;

  // Row layout
  localparam int LINES_LSB = 23;
  localparam int LIMIT_LSB = 23;
  localparam int CM_LSB = TX ? 43 : 27;
  localparam int POS_LSB = TX ? 53 : 37;
  localparam int ERRORS_LSB = 48;

  // Register fields
  localparam logic [2:0] FIELD_CONFIG = 3'd0;
  localparam logic [2:0] FIELD_LINES = 3'd1;
  localparam logic [2:0] FIELD_COUNT_A = 3'd4;
  localparam logic [2:0] FIELD_COUNT_B = 3'd5;
  localparam logic [2:0] FIELD_LIMITS = 3'd2;
  localparam logic [2:0] FIELD_TX_CM = 3'd3;
  localparam logic [2:0] FIELD_RX_CM = 3'd2;
  localparam logic [2:0] FIELD_RX_POS = 3'd3;
  localparam logic [2:0] FIELD_RX_ERRORS = 3'd6;
  localparam logic [2:0] FIELD_REGION = 3'd7;

  localparam logic [1:0] OP_REG = 2'd0;
  localparam logic [1:0] OP_ENGINE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  logic [6:0]  init_row;
  logic        reg_pending;
  logic        eng_pending;
  logic        can_issue;
  logic        issue_reg;
  logic        issue_eng;
  logic        issue_flush;
  logic        flush_free;

  logic        s1_valid;
  logic [1:0]  s1_op;
  logic        s1_write;
  logic [6:0]  s1_row;
  logic        s2_valid;
  logic [1:0]  s2_op;
  logic        s2_write;
  logic [6:0]  s2_row;
  logic [63:0] rdata_q;

  logic        sram_en;
  logic        sram_write;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  logic [PENDING_BITS-1:0] pending_a [TRIBS];
  logic [PENDING_BITS-1:0] pending_b [TRIBS];
  logic [5:0]  flush_row;
  logic [5:0]  next_flush_row;
  logic [HALF_TRIBS-1:0] flush_select_q;
  logic [HALF_TRIBS-1:0] row_busy;
  logic [HALF_TRIBS-1:0] row_urgent;
  logic [HALF_TRIBS-1:0] row_critical;
  logic [HALF_TRIBS-1:0] candidates;
  logic [PENDING_BITS-1:0] take_a_low;
  logic [PENDING_BITS-1:0] take_b_low;
  logic [PENDING_BITS-1:0] take_a_high;
  logic [PENDING_BITS-1:0] take_b_high;
  logic        flush_wanted;
  logic [PENDING_BITS-1:0] snap_a_low;
  logic [PENDING_BITS-1:0] snap_b_low;
  logic [PENDING_BITS-1:0] snap_a_high;
  logic [PENDING_BITS-1:0] snap_b_high;

  logic        reg_counter;
  logic        reg_high;
  logic [6:0]  reg_row;
  logic [6:0]  counter_row_of_reg;
  logic        clear_a;
  logic        clear_b;
  logic [6:0]  clear_trib;

  logic [3:0]  lines_now;
  logic [63:0] new_row;
  logic [31:0] read_value;
  logic [15:0] counter_now;
  logic [PENDING_BITS-1:0] pending_now;
  logic [16:0] counter_sum;

  // Access fields
  // The bridge holds its ctx_ outputs for the whole access, but it sits by the AXI pins, so
  // the fields are taken into flops here when reg_valid comes. No stage reads them before the
  // cycle after reg_valid, so the access takes no longer.
  logic        access_write;
  logic [6:0]  access_trib;
  logic [2:0]  access_field;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] access_wdata;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_trib <= '0;
      access_field <= '0;
      access_wdata <= '0;
    end else if (reg_valid) begin
      access_write <= reg_write;
      access_trib <= reg_trib;
      access_field <= reg_field;
      access_wdata <= reg_wdata;
    end
  end

  // Counter row of a tributary
  assign reg_high = access_trib >= 7'(HALF_TRIBS);
  assign counter_row_of_reg = COUNTER_BASE + (reg_high ? access_trib - 7'(HALF_TRIBS) : access_trib);
  assign reg_counter = (access_field == FIELD_COUNT_A) || (access_field == FIELD_COUNT_B);
  assign reg_row = reg_counter ? counter_row_of_reg : access_trib;

  // Port arbitration
  // The high counters are given an array of their own, so that flush_row selects them without
  // an adder in front of the selection.
  logic [PENDING_BITS-1:0] pending_a_high [HALF_TRIBS];
  logic [PENDING_BITS-1:0] pending_b_high [HALF_TRIBS];

  always_comb begin
    for (int row = 0; row < HALF_TRIBS; row++) begin
      pending_a_high[row] = pending_a[row + HALF_TRIBS];
      pending_b_high[row] = pending_b[row + HALF_TRIBS];
    end
  end

  // flush_row is also held one-hot, so that its counts and the counters it clears are picked
  // by AND-OR terms rather than by the binary row, whose bits reached all 80 counters.
  always_comb begin
    take_a_low = '0;
    take_b_low = '0;
    take_a_high = '0;
    take_b_high = '0;
    for (int row = 0; row < HALF_TRIBS; row++) begin
      take_a_low = take_a_low | (pending_a[row] & {PENDING_BITS{flush_select_q[row]}});
      take_b_low = take_b_low | (pending_b[row] & {PENDING_BITS{flush_select_q[row]}});
      take_a_high = take_a_high | (pending_a_high[row] & {PENDING_BITS{flush_select_q[row]}});
      take_b_high = take_b_high | (pending_b_high[row] & {PENDING_BITS{flush_select_q[row]}});
    end
  end

  assign flush_wanted = |(row_busy & flush_select_q);
  assign can_issue = ready && !s1_valid && !(s2_valid && s2_write);
  assign issue_reg = can_issue && reg_pending;
  assign issue_eng = can_issue && !reg_pending && eng_pending;
  assign flush_free = can_issue && !reg_pending && !eng_pending;
  assign issue_flush = flush_free && flush_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      ready <= 1'b0;
      reg_pending <= 1'b0;
      eng_pending <= 1'b0;
      flush_row <= '0;
      flush_select_q <= HALF_TRIBS'(1);
    end else begin
      if (!ready) begin
        init_row <= init_row + 7'd1;
        ready <= init_row == LAST_ROW;
      end
      if (reg_valid) begin
        reg_pending <= 1'b1;
      end else if (issue_reg) begin
        reg_pending <= 1'b0;
      end
      if (eng_valid) begin
        eng_pending <= 1'b1;
      end else if (issue_eng) begin
        eng_pending <= 1'b0;
      end
      flush_row <= next_flush_row;
      flush_select_q <= HALF_TRIBS'(1) << next_flush_row;
    end
  end

  // Next counter row to flush
  // Rows with a counter three quarters full go first, then rows with one half full, so that
  // a tributary with many events is flushed before its counter saturates. Among rows of
  // equal need the pick is round-robin from the row after the one flushed.
  always_comb begin
    for (int row = 0; row < HALF_TRIBS; row++) begin
      row_busy[row] = (|pending_a[row]) || (|pending_b[row]) || (|pending_a[row + HALF_TRIBS]) || (|pending_b[row + HALF_TRIBS]);
      row_urgent[row] = pending_a[row][PENDING_BITS-1] || pending_b[row][PENDING_BITS-1] || pending_a[row + HALF_TRIBS][PENDING_BITS-1] || pending_b[row + HALF_TRIBS][PENDING_BITS-1];
      row_critical[row] = (&pending_a[row][PENDING_BITS-1 -: 2]) || (&pending_b[row][PENDING_BITS-1 -: 2]) || (&pending_a[row + HALF_TRIBS][PENDING_BITS-1 -: 2]) || (&pending_b[row + HALF_TRIBS][PENDING_BITS-1 -: 2]);
    end
    if (|row_critical) begin
      candidates = row_critical;
    end else if (|row_urgent) begin
      candidates = row_urgent;
    end else begin
      candidates = row_busy;
    end
  end

  // The search runs for both outcomes of issue_flush, which then picks one at the end, since
  // the issue waits on the row's own counts.
  always_comb begin
    logic [5:0] first;
    logic [5:0] from_here;
    logic [5:0] from_next;
    logic       found_here;
    logic       found_next;
    first = flush_row;
    for (int row = HALF_TRIBS - 1; row >= 0; row--) begin
      if (candidates[row]) begin
        first = 6'(row);
      end
    end
    from_here = first;
    from_next = first;
    found_here = 1'b0;
    found_next = 1'b0;
    for (int row = HALF_TRIBS - 1; row >= 0; row--) begin
      if (candidates[row] && 6'(row) >= flush_row) begin
        from_here = 6'(row);
        found_here = 1'b1;
      end
      if (candidates[row] && 6'(row) > flush_row) begin
        from_next = 6'(row);
        found_next = 1'b1;
      end
    end
    if (issue_flush) begin
      next_flush_row = found_next ? from_next : first;
    end else begin
      next_flush_row = found_here ? from_here : first;
    end
  end

  // Pipeline stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op <= OP_REG;
      s1_write <= 1'b0;
      s1_row <= '0;
      s2_valid <= 1'b0;
      s2_op <= OP_REG;
      s2_write <= 1'b0;
      s2_row <= '0;
      rdata_q <= '0;
    end else begin
      s1_valid <= issue_reg || issue_eng || issue_flush;
      if (issue_reg) begin
        s1_op <= OP_REG;
        s1_write <= access_write;
        s1_row <= reg_row;
      end else if (issue_eng) begin
        s1_op <= OP_ENGINE;
        s1_write <= eng_write;
        s1_row <= eng_trib;
      end else if (issue_flush) begin
        s1_op <= OP_FLUSH;
        s1_write <= 1'b1;
        s1_row <= COUNTER_BASE + {1'b0, flush_row};
      end
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_write <= s1_write;
      s2_row <= s1_row;
      rdata_q <= sram_rdata;
    end
  end

  // Flushed counts
  // The counts of the row at flush_row are taken in every cycle and kept for a flush that
  // reaches s1. Loaded on issue_flush, they waited for the same counts to decide the issue.
  logic [PENDING_BITS-1:0] taken_a_low;
  logic [PENDING_BITS-1:0] taken_b_low;
  logic [PENDING_BITS-1:0] taken_a_high;
  logic [PENDING_BITS-1:0] taken_b_high;

  always_ff @(posedge clk) begin
    taken_a_low <= take_a_low;
    taken_b_low <= take_b_low;
    taken_a_high <= take_a_high;
    taken_b_high <= take_b_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_a_low <= '0;
      snap_b_low <= '0;
      snap_a_high <= '0;
      snap_b_high <= '0;
    end else if (s1_valid && s1_op == OP_FLUSH) begin
      snap_a_low <= taken_a_low;
      snap_b_low <= taken_b_low;
      snap_a_high <= taken_a_high;
      snap_b_high <= taken_b_high;
    end
  end

  // Lines of a tx tributary live in flops, since the tx row has no room for them
  if (TX) begin : g_tx_lines
    logic [3:0] lines_table [TRIBS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int trib = 0; trib < TRIBS; trib++) begin
          lines_table[trib] <= '0;
        end
      end else if (s2_valid && s2_op == OP_REG && s2_write && access_field == FIELD_LINES && access_trib < 7'(TRIBS)) begin
        lines_table[access_trib] <= access_wdata[3:0];
      end
    end

    logic [3:0] lines_access;
    logic [3:0] lines_engine;

    // Both tributaries are looked up and the operation picks between the results, so that it
    // does not steer the table's 80-way select. The pick is written as AND-OR terms, since
    // synthesis otherwise shares one select between the two lookups.
    assign lines_access = lines_table[access_trib];
    assign lines_engine = lines_table[eng_trib];
    assign lines_now = (lines_access & {4{s2_op == OP_REG}}) | (lines_engine & {4{s2_op != OP_REG}});
  end else begin : g_rx_lines
    assign lines_now = rdata_q[LINES_LSB +: 4];
  end

  // Counter value for a register read
  always_comb begin
    if (reg_high) begin
      counter_now = (access_field == FIELD_COUNT_B) ? rdata_q[63:48] : rdata_q[47:32];
    end else begin
      counter_now = (access_field == FIELD_COUNT_B) ? rdata_q[31:16] : rdata_q[15:0];
    end
    pending_now = (access_field == FIELD_COUNT_B) ? pending_b[access_trib] : pending_a[access_trib];
    counter_sum = {1'b0, counter_now} + 17'(pending_now);
  end

  // Modify stage
  always_comb begin
    new_row = rdata_q;
    read_value = '0;
    clear_a = 1'b0;
    clear_b = 1'b0;
    clear_trib = access_trib;
    case (s2_op)
      OP_REG: begin
        case (access_field)
          FIELD_CONFIG: begin
            read_value = {rdata_q[22:15], 1'b0, rdata_q[14:8], 1'b0, rdata_q[7:1], 7'd0, rdata_q[0]};
            new_row[0] = access_wdata[0];
            new_row[7:1] = access_wdata[14:8];
            new_row[14:8] = access_wdata[22:16];
            new_row[22:15] = access_wdata[31:24];
            // A tx slot keeps its announced Cm while its tributary is off, so the engine keeps
            // the last Cm sent to step the position over the restart multiframe.
            new_row[CM_LSB +: 10] = TX ? rdata_q[CM_LSB +: 10] : 10'd0;
            // rx tributaries enabled together start on different banks, as tx ones do
            new_row[POS_LSB +: 11] = TX ? 11'd0 : {9'd0, access_trib[1:0]};
          end
          FIELD_LINES: begin
            read_value = {28'd0, lines_now};
            if (!TX) begin
              new_row[LINES_LSB +: 4] = access_wdata[3:0];
            end
          end
          FIELD_COUNT_A,
          FIELD_COUNT_B: begin
            read_value = {16'd0, counter_sum[16] ? 16'hFFFF : counter_sum[15:0]};
            clear_a = s2_valid && access_write && access_field == FIELD_COUNT_A;
            clear_b = s2_valid && access_write && access_field == FIELD_COUNT_B;
            new_row[{reg_high, access_field == FIELD_COUNT_B, 4'd0} +: 16] = '0;
          end
          default: begin
            if (TX) begin
              if (access_field == FIELD_LIMITS) begin
                read_value = {6'd0, rdata_q[LIMIT_LSB + 10 +: 10], 6'd0, rdata_q[LIMIT_LSB +: 10]};
                new_row[LIMIT_LSB +: 10] = access_wdata[9:0];
                new_row[LIMIT_LSB + 10 +: 10] = access_wdata[25:16];
              end else if (access_field == FIELD_TX_CM) begin
                read_value = {22'd0, rdata_q[CM_LSB +: 10]};
              end
            end else begin
              if (access_field == FIELD_RX_CM) begin
                read_value = {22'd0, rdata_q[CM_LSB +: 10]};
              end else if (access_field == FIELD_RX_POS) begin
                read_value = {21'd0, rdata_q[POS_LSB +: 11]};
              end else if (access_field == FIELD_RX_ERRORS) begin
                read_value = {16'd0, rdata_q[ERRORS_LSB +: 16]};
                new_row[ERRORS_LSB +: 16] = '0;
              end
            end
          end
        endcase
      end
      OP_ENGINE: begin
        if (eng_set_cm) begin
          new_row[CM_LSB +: 10] = eng_cm;
        end
        if (eng_set_pos) begin
          new_row[POS_LSB +: 11] = eng_pos;
        end
        if (!TX && eng_count_error && rdata_q[ERRORS_LSB +: 16] != 16'hFFFF) begin
          new_row[ERRORS_LSB +: 16] = rdata_q[ERRORS_LSB +: 16] + 16'd1;
        end
      end
      default: begin
        new_row[15:0] = saturated_sum(rdata_q[15:0], snap_a_low);
        new_row[31:16] = saturated_sum(rdata_q[31:16], snap_b_low);
        new_row[47:32] = saturated_sum(rdata_q[47:32], snap_a_high);
        new_row[63:48] = saturated_sum(rdata_q[63:48], snap_b_high);
      end
    endcase
  end

  function automatic logic [15:0] saturated_sum(input logic [15:0] count, input logic [PENDING_BITS-1:0] add);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(add);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // SRAM port
  always_comb begin
    sram_en = 1'b0;
    sram_write = 1'b0;
    sram_addr = s2_row;
    sram_wdata = new_row;
    if (!ready) begin
      sram_en = 1'b1;
      sram_write = 1'b1;
      sram_addr = init_row;
      sram_wdata = '0;
    end else if (s2_valid && s2_write) begin
      sram_en = 1'b1;
      sram_write = 1'b1;
    end else if (issue_reg) begin
      sram_en = 1'b1;
      sram_addr = reg_row;
    end else if (issue_eng) begin
      sram_en = 1'b1;
      sram_addr = eng_trib;
    end else if (flush_free) begin
      // The address does not wait for the row's own counts, since the macro ignores it unless
      // enabled
      sram_en = flush_wanted;
      sram_addr = COUNTER_BASE + {1'b0, flush_row};
    end
  end

  odtu_sram_1p u_sram (
    .clk     (clk),
    .en      (sram_en),
    .write   (sram_write),
    .addr    (sram_addr),
    .wr_data (sram_wdata),
    .rd_data (sram_rdata)
  );

  // Pending event counters
  // Each tributary has its own saturating incrementer. One shared incrementer would need the
  // event's tributary to select a counter and then reach every counter again, which took over
  // a cycle at the top's placement. With several kind a ports each tributary adds the number of
  // ports that name it, so that events of one cycle are never merged, and the ports are decoded
  // in two halves of the tributary number a cycle ahead to keep the add in time.
  localparam int A_COUNT_BITS = $clog2(A_PORTS + 1);

  logic [PENDING_BITS-1:0] next_a [TRIBS];
  logic [PENDING_BITS-1:0] next_b [TRIBS];
  logic [TRIBS-1:0] hit_a;
  logic [TRIBS-1:0] hit_b;
  logic [TRIBS-1:0] reset_a;
  logic [TRIBS-1:0] reset_b;
  logic [A_COUNT_BITS-1:0] count_a [TRIBS];

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic taken;
      next_b[trib] = (pending_b[trib] == PENDING_MAX) ? PENDING_MAX : pending_b[trib] + 1'b1;
      // flush_wanted at the selected row is that row's own busy flag
      taken = flush_free && flush_select_q[trib % HALF_TRIBS] && row_busy[trib % HALF_TRIBS];
      hit_a[trib] = |count_a[trib];
      hit_b[trib] = ev_b_valid && ev_b_trib == 7'(trib);
      reset_a[trib] = taken || (clear_a && clear_trib == 7'(trib));
      reset_b[trib] = taken || (clear_b && clear_trib == 7'(trib));
    end
  end

  if (A_PORTS == 1) begin : g_a_single
    always_comb begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        count_a[trib] = A_COUNT_BITS'(ev_a_valid[0] && ev_a_trib[0] == 7'(trib));
        next_a[trib] = (pending_a[trib] == PENDING_MAX) ? PENDING_MAX : pending_a[trib] + 1'b1;
      end
    end
  end else begin : g_a_each
    logic [A_PORTS-1:0][9:0] port_high;
    logic [A_PORTS-1:0][7:0] port_low;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_high <= '0;
      end else begin
        for (int port = 0; port < A_PORTS; port++)
          port_high[port] <= 10'(ev_a_valid[port]) << ev_a_trib[port][6:3];
      end
    end

    always_ff @(posedge clk) begin
      for (int port = 0; port < A_PORTS; port++)
        port_low[port] <= 8'd1 << ev_a_trib[port][2:0];
    end

    always_comb begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        logic [PENDING_BITS:0] sum;
        count_a[trib] = '0;
        for (int port = 0; port < A_PORTS; port++)
          count_a[trib] = count_a[trib] + A_COUNT_BITS'(port_high[port][trib / 8] & port_low[port][trib % 8]);
        sum = {1'b0, pending_a[trib]} + (PENDING_BITS + 1)'(count_a[trib]);
        next_a[trib] = sum[PENDING_BITS] ? PENDING_MAX : sum[PENDING_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        pending_a[trib] <= '0;
        pending_b[trib] <= '0;
      end
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (reset_a[trib]) begin
          pending_a[trib] <= PENDING_BITS'(count_a[trib]);
        end else if (hit_a[trib]) begin
          pending_a[trib] <= next_a[trib];
        end
        if (reset_b[trib]) begin
          pending_b[trib] <= PENDING_BITS'(hit_b[trib]);
        end else if (hit_b[trib]) begin
          pending_b[trib] <= next_b[trib];
        end
      end
    end
  end

  // Region check
  // A region is checked once, after each write of CONFIG or LINES and for each read of
  // REGION, from the row as it stands after the access. TS and the spanning bit, the rows
  // needed and the compare each take a cycle, which keeps the multiply off the SRAM's read
  // path and off reg_rdata. ENABLE and ROWS come from the cfg_ registers, which hold the same
  // row until the next access.
  logic        check_valid;
  logic        check_write;
  logic        check_read;
  logic [6:0]  check_ts;
  logic        check_span;
  logic [3:0]  lines_after;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] span_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  rows_needed;
  logic [7:0]  needed_q;
  logic        needed_valid;
  logic        needed_write;
  logic        needed_read;
  logic        rows_short;

  assign lines_after = (access_field == FIELD_LINES) ? access_wdata[3:0] : lines_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_write <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_valid <= s2_valid && s2_op == OP_REG;
      check_write <= s2_write && (access_field == FIELD_CONFIG || access_field == FIELD_LINES);
      check_read <= access_field == FIELD_REGION;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_op == OP_REG) begin
      check_ts <= new_row[7:1];
      check_span <= (lines_after & (lines_after - 4'd1)) != 4'd0;
    end
  end

  // ceil(0.72 ts) is (737 ts + 1013) >> 10, exact for every 7-bit ts
  assign span_product = 17'(check_ts) * 17'd737 + 17'd1013;

  always_comb begin
    if (check_ts == 7'd1) begin
      rows_needed = 8'd1;
    end else if (check_span) begin
      rows_needed = {1'b0, span_product[16:10]} + 8'd1;
    end else begin
      rows_needed = 8'((({1'b0, check_ts} + 8'd3) >> 2) + 8'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      needed_valid <= 1'b0;
      needed_write <= 1'b0;
      needed_read <= 1'b0;
    end else begin
      needed_valid <= check_valid;
      needed_write <= check_write;
      needed_read <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    needed_q <= rows_needed;
  end

  assign rows_short = cfg_enable && cfg_rows < needed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_small <= 1'b0;
    end else begin
      region_small <= needed_valid && needed_write && rows_short;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      eng_done <= 1'b0;
      eng_enable <= 1'b0;
      eng_ts <= '0;
      eng_rows <= '0;
      eng_lines <= '0;
      eng_cm_now <= '0;
      eng_pos_now <= '0;
      eng_cm_min <= '0;
      eng_cm_max <= '0;
      cfg_we <= 1'b0;
      cfg_trib <= '0;
      cfg_enable <= 1'b0;
      cfg_base <= '0;
      cfg_rows <= '0;
      cfg_lines <= '0;
      cfg_cleared <= 1'b0;
    end else begin
      reg_done <= (s2_valid && s2_op == OP_REG && access_field != FIELD_REGION) || (needed_valid && needed_read);
      eng_done <= s2_valid && s2_op == OP_ENGINE;
      cfg_we <= s2_valid && s2_op == OP_REG && access_write && (access_field == FIELD_CONFIG || access_field == FIELD_LINES);
      cfg_cleared <= s2_valid && s2_op == OP_REG && access_write && access_field == FIELD_CONFIG;
      if (needed_valid && needed_read) begin
        reg_rdata <= {23'd0, rows_short, needed_q};
      end
      if (s2_valid && s2_op == OP_REG) begin
        reg_rdata <= read_value;
        cfg_trib <= access_trib;
        cfg_enable <= new_row[0];
        cfg_base <= new_row[14:8];
        cfg_rows <= new_row[22:15];
        cfg_lines <= lines_after;
      end
      if (s2_valid && s2_op == OP_ENGINE) begin
        eng_enable <= rdata_q[0];
        eng_ts <= rdata_q[7:1];
        eng_rows <= rdata_q[22:15];
        eng_lines <= lines_now;
        eng_cm_now <= rdata_q[CM_LSB +: 10];
        eng_pos_now <= rdata_q[POS_LSB +: 11];
        eng_cm_min <= TX ? rdata_q[LIMIT_LSB +: 10] : 10'd0;
        eng_cm_max <= TX ? rdata_q[LIMIT_LSB + 10 +: 10] : 10'd0;
      end
    end
  end

endmodule
