// Index of the lowest set bit of a wide request vector
module odtu_arb_pick #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  any,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      onehot,
  output logic [WIDTH-1:0]      above
);

  // Groups of eight under blocks of four groups keep every priority chain four or eight long.
  localparam int GROUPS = WIDTH / 8;
  localparam int BLOCKS = GROUPS / 4;

  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_first;
  logic [GROUPS-1:0][7:0] member_first;
  logic [GROUPS-1:0][2:0] member_index;
  logic [GROUPS-1:0][7:0] member_after;
  logic [GROUPS-1:0]      group_after;
  logic [BLOCKS-1:0]      block_any;
  logic [BLOCKS-1:0]      block_first;

  // First request inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic seen;
      seen = 1'b0;
      member_index[g] = '0;
      for (int i = 0; i < 8; i++) begin
        member_after[g][i] = seen;
        member_first[g][i] = request[8*g+i] & ~seen;
        member_index[g] = member_index[g] | (3'(i) & {3{member_first[g][i]}});
        seen = seen | request[8*g+i];
      end
      group_any[g] = seen;
    end
  end

  // First block, then first group inside each block
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < BLOCKS; k++) begin
      block_any[k] = |group_any[4*k +: 4];
      block_first[k] = block_any[k] & ~seen;
      seen = seen | block_any[k];
    end
    for (int k = 0; k < BLOCKS; k++) begin
      logic inner;
      inner = 1'b0;
      for (int j = 0; j < 4; j++) begin
        group_first[4*k+j] = group_any[4*k+j] & ~inner & block_first[k];
        inner = inner | group_any[4*k+j];
      end
    end
  end

  assign any = |block_any;

  // Every position above the lowest request, taken from the request itself so that it is
  // ready with the one-hot result rather than after it
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_after[g] = seen;
      seen = seen | group_any[g];
    end
    for (int g = 0; g < GROUPS; g++)
      above[8*g +: 8] = member_after[g] | {8{group_after[g]}};
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      onehot[8*g +: 8] = member_first[g] & {8{group_first[g]}};
  end

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      index = index | (INDEX_BITS'({g[INDEX_BITS-4:0], member_index[g]}) & {INDEX_BITS{group_first[g]}});
    end
  end

endmodule
