// One lane: PHY port registers, pattern select, compare, error counter and pass staging.
module trn_compare_lane #(
  parameter int NUM_SOURCES = 9
) (
  input  logic                        clk,
  input  logic                        compare_clk,
  input  logic                        count_clk,
  input  logic                        stage_clk,
  input  logic                        rst,
  input  logic [7:0]                  read_data,
  output logic [7:0]                  write_data,
  input  logic [NUM_SOURCES-1:0][7:0] generator_bytes,
  input  logic [NUM_SOURCES-1:0][7:0] checker_bytes,
  input  logic [4:0]                  source,
  input  logic                        invert,
  input  logic                        write_window,
  input  logic                        count_first,
  input  logic [11:0]                 threshold,
  input  logic [7:0]                  stage_slot,
  input  logic                        stage_drop,
  input  logic                        stage_clear,
  output logic [11:0]                 count,
  output logic [7:0]                  staged
);

  logic [NUM_SOURCES-1:0] select;
  logic [7:0]             generator_byte;
  logic [7:0]             checker_byte;
  logic [7:0]             read_port;
  logic [7:0]             expected;
  logic [7:0]             mismatch;
  logic [3:0]             ones;
  logic [3:0]             ones_next;
  logic [11:0]            count_base;
  logic [11:0]            sum;
  logic                   sum_carry;
  logic                   pass;

  // SOURCE SELECT
  // Source numbers of NUM_SOURCES or more select source 0.
  assign select[0] = (source == 5'd0) | (source >= 5'(NUM_SOURCES));

  for (genvar index = 1; index < NUM_SOURCES; index++) begin : g_select
    assign select[index] = (source == 5'(index));
  end

  always_comb begin
    generator_byte = '0;
    checker_byte   = '0;
    for (int index = 0; index < NUM_SOURCES; index++) begin
      generator_byte = generator_byte | (generator_bytes[index] & {8{select[index]}});
      checker_byte   = checker_byte | (checker_bytes[index] & {8{select[index]}});
    end
  end

  // PHY PORT REGISTERS
  always_ff @(posedge clk) begin
    read_port <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst || !write_window) begin
      write_data <= '0;
    end else begin
      write_data <= generator_byte ^ {8{invert}};
    end
  end

  // COMPARE STAGES
  always_comb begin
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = {1'b0, mismatch[2*index]} + {1'b0, mismatch[2*index+1]};
    end
    quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    ones_next = {1'b0, quad[0]} + {1'b0, quad[1]};
  end

  always_ff @(posedge compare_clk) begin
    expected <= checker_byte ^ {8{invert}};
    mismatch <= read_port ^ expected;
    ones     <= ones_next;
  end

  // ERROR COUNTER
  // The counter clock runs only while a beat is in the popcount stage or in reset, so it needs no hold.
  // A point's first beat adds to zero, which loads the popcount.
  assign count_base = count & {12{~count_first}};

  trn_sparse_adder #(
    .WIDTH (12)
  ) u_adder (
    .a         (count_base),
    .b         ({8'd0, ones}),
    .sum       (sum),
    .carry_out (sum_carry)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else if (sum_carry) begin
      count <= '1;
    end else begin
      count <= sum;
    end
  end

  // PASS STAGING
  assign pass = (count <= threshold);

  always_ff @(posedge stage_clk) begin
    if (rst || stage_clear) begin
      staged <= '0;
    end else begin
      staged <= (staged & ~stage_slot & ~{8{stage_drop}}) | (stage_slot & {8{pass}});
    end
  end

endmodule
