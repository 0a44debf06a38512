// Channel registers: lane selects, seeds, error threshold and count readback.
module trn_channel_regs #(
  parameter int NUM_SOURCES = 9
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  // Bit 31 is above every register field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                  cfg_rdata,
  input  logic [71:0][11:0]            counts,
  output logic [71:0][4:0]             lane_source,
  output logic [71:0]                  lane_invert,
  output logic [NUM_SOURCES-1:0][30:0] seeds,
  output logic [11:0]                  threshold
);

  localparam int GROUPS = 9;

  logic                   request_valid;
  logic                   request_write;
  logic [7:0]             request_address;
  logic [30:0]            request_data;
  logic                   write_enable;
  logic                   read_enable;
  logic [GROUPS-1:0]      group_hit;
  logic [7:0]             position_hit;
  logic [NUM_SOURCES-1:0] seed_hit;
  logic                   threshold_hit;
  logic [17:0]            lane_word;
  logic [11:0]            count_word;
  logic [8:0]             select_word;
  logic [30:0]            setting_word;
  logic [31:0]            read_word;
  logic                   threshold_clk;
  logic                   read_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata[30:0];
  end

  // ADDRESS DECODE
  // LANE_SEL and COUNT share the lane number in address bits 6:0, as group in 6:3 and position in 2:0.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group_hit
    assign group_hit[group] = (request_address[6:3] == 4'(group));
  end

  for (genvar position = 0; position < 8; position++) begin : g_position_hit
    assign position_hit[position] = (request_address[2:0] == 3'(position));
  end

  for (genvar index = 0; index < NUM_SOURCES; index++) begin : g_seed_hit
    assign seed_hit[index] = (request_address == trn_pkg::CH_SEED_BASE + 8'(index));
  end

  assign threshold_hit = (request_address == trn_pkg::CH_THRESHOLD);
  assign write_enable  = request_valid & request_write;
  assign read_enable   = request_valid & ~request_write;

  // REGISTERS
  // Each register has its own clock gate, opened by a write to its address or by reset, in place of a hold multiplexer.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar position = 0; position < 8; position++) begin : g_lane
      localparam int LANE = 8 * group + position;

      logic       lane_clk;
      logic [4:0] source;
      logic       invert;

      trn_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_enable & ~request_address[7] & group_hit[group] & position_hit[position]) | rst),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (rst) begin
          source <= 5'(group % NUM_SOURCES);
          invert <= 1'b0;
        end else begin
          source <= request_data[4:0];
          invert <= request_data[8];
        end
      end

      assign lane_source[LANE] = source;
      assign lane_invert[LANE] = invert;
    end
  end

  for (genvar index = 0; index < NUM_SOURCES; index++) begin : g_seed
    logic        seed_clk;
    logic [30:0] seed;

    trn_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable & seed_hit[index]) | rst),
      .test_enable (test_enable),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (rst) begin
        seed <= 31'(index + 1);
      end else begin
        seed <= request_data;
      end
    end

    assign seeds[index] = seed;
  end

  trn_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      ((write_enable & threshold_hit) | rst),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= request_data[11:0];
    end
  end

  // READ MUX
  always_comb begin
    lane_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      logic [17:0] group_word;
      group_word = '0;
      for (int position = 0; position < 8; position++) begin
        group_word = group_word | ({counts[8*group+position], lane_invert[8*group+position], lane_source[8*group+position]} & {18{position_hit[position]}});
      end
      lane_word = lane_word | (group_word & {18{group_hit[group]}});
    end
  end

  always_comb begin
    setting_word = {19'd0, threshold & {12{threshold_hit}}};
    for (int index = 0; index < NUM_SOURCES; index++) begin
      setting_word = setting_word | (seeds[index] & {31{seed_hit[index]}});
    end
  end

  assign count_word  = lane_word[17:6];
  assign select_word = {lane_word[5], 3'b000, lane_word[4:0]};
  assign read_word   = request_address[7] ? {20'd0, count_word} : {1'b0, setting_word | {22'd0, select_word}};

  // READ DATA REGISTER
  trn_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_word;
    end
  end

endmodule
