// Asynchronous FIFO with Gray-coded pointers and flop storage in the write domain.
module trn_async_fifo #(
  parameter int WIDTH             = 32,
  parameter int DEPTH             = 16,
  parameter int WRITE_CLEAR_DELAY = 2,    // write-clock cycles from hold to pointer clear
  parameter int READ_CLEAR_DELAY  = 2     // read-clock cycles from hold to pointer clear
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_hold,      // either domain in reset
  output logic             write_active,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_hold,       // either domain in reset
  output logic             read_active,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  logic [WIDTH-1:0] stored [DEPTH];

  // WRITE SIDE RESET
  // The pointers return to zero some cycles after the reset indication
  // leaves this domain, so the other side is held before the change reaches
  // it. A hold shorter than the delay still clears them, once it has passed.
  logic [WRITE_CLEAR_DELAY-1:0] write_reset_delay;
  logic                         write_clear;
  logic                         write_cleared;

  always_ff @(posedge write_clk) begin
    write_reset_delay <= {write_reset_delay[WRITE_CLEAR_DELAY-2:0], write_hold};
  end

  assign write_clear = write_reset_delay[WRITE_CLEAR_DELAY-1] && (write_hold || !write_cleared);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_cleared <= 1'b1;
    end else if (write_hold) begin
      write_cleared <= 1'b0;
    end
  end

  assign write_active = !write_hold && write_cleared;

  // WRITE POINTER
  logic full;
  logic push;

  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_ready = write_active && !full;
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    trn_clock_gate u_clock_gate (
      .clk        (write_clk),
      .enable     (push && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign stored[entry] = word;
  end

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    trn_sync u_read_pointer_sync (
      .clk(write_clk),
      .d  (read_gray[bit_index]),
      .q  (read_gray_synced[bit_index])
    );

    trn_sync u_write_pointer_sync (
      .clk(read_clk),
      .d  (write_gray[bit_index]),
      .q  (write_gray_synced[bit_index])
    );
  end

  // READ SIDE RESET
  logic [READ_CLEAR_DELAY-1:0] read_reset_delay;
  logic                        read_clear;
  logic                        read_cleared;

  always_ff @(posedge read_clk) begin
    read_reset_delay <= {read_reset_delay[READ_CLEAR_DELAY-2:0], read_hold};
  end

  assign read_clear = read_reset_delay[READ_CLEAR_DELAY-1] && (read_hold || !read_cleared);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_cleared <= 1'b1;
    end else if (read_hold) begin
      read_cleared <= 1'b0;
    end
  end

  assign read_active = !read_hold && read_cleared;

  // READ POINTER AND OUTPUT REGISTER
  logic empty;
  logic output_valid;
  logic fetch;

  assign empty = read_gray == write_gray_synced;
  assign read_valid = output_valid && read_active;
  assign fetch = read_active && !empty && (!output_valid || read_ready);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary  <= '0;
      read_gray    <= '0;
      output_valid <= 1'b0;
    end else if (fetch) begin
      read_binary  <= read_binary_next;
      read_gray    <= read_binary_next ^ (read_binary_next >> 1);
      output_valid <= 1'b1;
    end else if (read_valid && read_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      read_data <= stored[read_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
