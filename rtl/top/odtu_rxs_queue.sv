// Ready rows of the rx store in the order they became ready
module odtu_rxs_queue #(
  parameter int DEPTH = 80,
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2**WIDTH-1:0] head_onehot,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [POINTER_BITS-1:0]     write_q;
  logic [POINTER_BITS-1:0]     read_q;
  logic [POINTER_BITS:0]       count_q;
  logic                        do_push;
  logic                        do_pop;

  assign do_push = push & ~full;
  assign do_pop = pop & head_valid;

  assign head_valid = (count_q != '0);

  // Head register
  // The head is kept in a register of its own, equal to the entry at read_q, so that the row
  // lookups behind the queue start at a flop. The entry after it is read ahead, and a pop only
  // picks between the two.
  logic [WIDTH-1:0]        head_q;
  logic [POINTER_BITS-1:0] read_after;
  logic [WIDTH-1:0]        entry_after;
  logic [WIDTH-1:0]        head_stay;
  logic [WIDTH-1:0]        head_move;

  assign read_after = (read_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_q + 1'b1;

  always_comb begin
    entry_after = '0;
    for (int i = 0; i < DEPTH; i++)
      entry_after = entry_after | (entry_q[i] & {WIDTH{read_after == POINTER_BITS'(i)}});
    head_stay = (do_push && write_q == read_q) ? push_data : head_q;
    head_move = (do_push && write_q == read_after) ? push_data : entry_after;
  end

  always_ff @(posedge clk) begin
    head_q <= do_pop ? head_move : head_stay;
  end

  // The head is also kept one-hot, so that the row lookups behind the queue take no decoder.
  logic [2**WIDTH-1:0] onehot_q;

  always_ff @(posedge clk) begin
    onehot_q <= do_pop ? (2**WIDTH)'(1) << head_move : (2**WIDTH)'(1) << head_stay;
  end

  assign head_onehot = onehot_q;

  assign head_data = head_q;
  assign full = (count_q == (POINTER_BITS+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (do_push)
        write_q <= (write_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      if (do_pop)
        read_q <= (read_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      if (do_push && !do_pop)
        count_q <= count_q + 1'b1;
      else if (do_pop && !do_push)
        count_q <= count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      if (do_push && write_q == POINTER_BITS'(i))
        entry_q[i] <= push_data;
  end

endmodule
