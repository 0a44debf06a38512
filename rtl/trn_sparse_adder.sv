// Sparse Kogge-Stone adder: a prefix tree gives every fourth carry, 4-bit ripple blocks give the sums.
module trn_sparse_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int prefix_levels(input int blocks);
    int levels;
    int span;
    levels = 0;
    span = 1;
    while (span < blocks) begin
      span = span * 2;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int BLOCKS = WIDTH / 4;
  localparam int LEVELS = prefix_levels(BLOCKS);

  // WIDTH is a multiple of 4 and at least 8, so the tree has at least one level.
  logic [WIDTH-1:0]              bit_generate;
  logic [WIDTH-1:0]              bit_propagate;
  logic [LEVELS:0][BLOCKS-1:0]   level_generate;
  logic [LEVELS-1:0][BLOCKS-1:0] level_propagate;
  logic [BLOCKS-1:0]             block_carry;

  // BIT GENERATE AND PROPAGATE
  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // BLOCK GENERATE AND PROPAGATE
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int LOW = 4 * block;

    logic low_generate;
    logic low_propagate;
    logic high_generate;
    logic high_propagate;

    assign low_generate   = bit_generate[LOW+1] | (bit_propagate[LOW+1] & bit_generate[LOW]);
    assign low_propagate  = bit_propagate[LOW+1] & bit_propagate[LOW];
    assign high_generate  = bit_generate[LOW+3] | (bit_propagate[LOW+3] & bit_generate[LOW+2]);
    assign high_propagate = bit_propagate[LOW+3] & bit_propagate[LOW+2];

    assign level_generate[0][block]  = high_generate | (high_propagate & low_generate);
    assign level_propagate[0][block] = high_propagate & low_propagate;
  end

  // SPARSE PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_node
      if (block >= SPAN) begin : g_combine
        assign level_generate[level+1][block] = level_generate[level][block] | (level_propagate[level][block] & level_generate[level][block-SPAN]);
      end else begin : g_keep
        assign level_generate[level+1][block] = level_generate[level][block];
      end

      // The last level needs no propagate.
      if (level + 1 < LEVELS && block >= SPAN) begin : g_combine_propagate
        assign level_propagate[level+1][block] = level_propagate[level][block] & level_propagate[level][block-SPAN];
      end else if (level + 1 < LEVELS) begin : g_keep_propagate
        assign level_propagate[level+1][block] = level_propagate[level][block];
      end
    end
  end

  assign block_carry[0] = 1'b0;

  for (genvar block = 1; block < BLOCKS; block++) begin : g_carry
    assign block_carry[block] = level_generate[LEVELS][block-1];
  end

  assign carry_out = level_generate[LEVELS][BLOCKS-1];

  // RIPPLE SUM BLOCKS
  for (genvar block = 0; block < BLOCKS; block++) begin : g_sum
    logic [3:0] carry;

    assign carry[0] = block_carry[block];

    for (genvar position = 0; position < 4; position++) begin : g_bit
      localparam int INDEX = 4 * block + position;

      assign sum[INDEX] = bit_propagate[INDEX] ^ carry[position];

      if (position < 3) begin : g_next
        assign carry[position+1] = bit_generate[INDEX] | (bit_propagate[INDEX] & carry[position]);
      end
    end
  end

endmodule
