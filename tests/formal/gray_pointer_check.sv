// Gray-code properties of one FIFO pointer, attached to trn_async_fifo for the formal run.
module gray_pointer_check #(
  parameter int BITS = 5
) (
  input logic            clk,
  input logic            clear,
  input logic [BITS-1:0] binary,
  input logic [BITS-1:0] gray
);

  // The pointers power up in any state, so both properties start at the
  // edge that first samples the clear.
  logic            cleared_once = 1'b0;
  logic            previous_clear;
  logic [BITS-1:0] previous_gray;

  always_ff @(posedge clk) begin
    if (clear) begin
      cleared_once <= 1'b1;
    end
    previous_clear <= clear;
    previous_gray  <= gray;
  end

  // GRAY CODE OF THE COUNT
  always_comb begin
    if (cleared_once) begin
      gray_of_binary: assert (gray == (binary ^ (binary >> 1)));
    end
  end

  // ONE BIT PER EDGE
  always_comb begin
    if (cleared_once && !previous_clear) begin
      one_bit_per_edge: assert ($countones(gray ^ previous_gray) <= 1);
    end
  end

endmodule

// WRITE AND READ POINTERS
bind trn_async_fifo gray_pointer_check #(
  .BITS(POINTER_BITS)
) u_write_gray_check (
  .clk   (write_clk),
  .clear (write_clear),
  .binary(write_binary),
  .gray  (write_gray)
);

bind trn_async_fifo gray_pointer_check #(
  .BITS(POINTER_BITS)
) u_read_gray_check (
  .clk   (read_clk),
  .clear (read_clear),
  .binary(read_binary),
  .gray  (read_gray)
);
