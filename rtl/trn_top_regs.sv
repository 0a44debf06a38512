// Top registers and the register bus slave that forwards channel, pass-map and result accesses.
module trn_top_regs
  import trn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // REGISTER BUS
  input  logic         bus_valid,
  output logic         bus_ready,
  input  logic         bus_write,
  input  logic [2:0]   bus_target,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  input  logic         bad_packet,
  // TRAINING SETTINGS
  output logic [5:0]   delay_low,
  output logic [5:0]   delay_high,
  output logic [4:0]   vref_low,
  output logic [4:0]   vref_high,
  output logic [3:0]   passes,
  output logic [7:0]   burst,
  output logic [4:0]   gap,
  output logic [7:0]   latency,
  // COMMANDS AND STATE
  output logic         train_start,
  output logic         apply_start,
  output logic         command_direction,
  input  logic         training,
  input  logic         centering,
  input  logic         applying,
  input  logic [15:0]  points,
  input  logic [15:0]  voids,
  input  logic [1:0]   role,
  input  logic [3:0]   valid,
  // CHANNEL REGISTERS
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  cfg_rdata [4],
  // PASS-MAP READS
  output logic         map_read,
  output logic [1:0]   map_channel,
  output logic [3:0]   map_group,
  output logic [7:0]   map_addr,
  input  logic [63:0]  map_rdata,
  // RESULT READS
  output logic         result_read,
  output logic [9:0]   result_index,
  output logic         result_previous,
  output logic         result_center,
  input  logic         result_rvalid,
  input  logic [31:0]  result_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_CHANNEL,
    WAIT_MAP,
    WAIT_RESULT
  } state_t;

  // Cycles from the request register to the data: channel registers 1 + 3,
  // pass maps 6 (boundary, partition input, SRAM, partition output, boundary,
  // channel select)
  localparam logic [2:0] CHANNEL_WAIT = 3'd4;
  localparam logic [2:0] MAP_WAIT = 3'd6;

  // ACCESS
  state_t      state;
  logic        access_clk;
  logic        access_write;
  logic [2:0]  access_target;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        accept;

  assign bus_ready = state == IDLE;
  assign accept = bus_valid && bus_ready;

  trn_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= bus_write;
    access_target <= bus_target;
    access_addr <= bus_addr;
    access_wdata <= bus_wdata;
  end

  // DECODE
  // Targets and regions were checked by the packet engine.
  logic       top_target;
  logic       region_registers;
  logic       region_map;
  logic [3:0] register_index;
  logic       execute_write;

  assign top_target = access_target == TARGET_TOP;
  assign region_registers = access_addr[15:12] == 4'h0;
  assign region_map = access_addr[14];
  assign register_index = access_addr[3:0];
  assign execute_write = state == EXECUTE && top_target && region_registers && access_write;

  // SETTINGS BANK
  logic settings_clk;
  logic settings_write;

  assign settings_write = execute_write && register_index >= REG_DELAY_RANGE && register_index <= REG_LATENCY;

  trn_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write || rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      delay_low <= 6'd0;
      delay_high <= 6'd63;
      vref_low <= 5'd0;
      vref_high <= 5'd31;
      passes <= 4'd1;
      burst <= 8'd255;
      gap <= 5'd16;
      latency <= 8'd32;
    end else begin
      case (register_index)
        REG_DELAY_RANGE: begin
          delay_low <= access_wdata[5:0];
          delay_high <= access_wdata[13:8];
        end
        REG_VREF_RANGE: begin
          vref_low <= access_wdata[4:0];
          vref_high <= access_wdata[12:8];
        end
        REG_PASSES: begin
          passes <= access_wdata[3:0];
        end
        REG_BURST: begin
          burst <= access_wdata[7:0];
        end
        REG_GAP: begin
          gap <= access_wdata[4:0];
        end
        default: begin                      // REG_LATENCY
          latency <= access_wdata[7:0];
        end
      endcase
    end
  end

  // COMMAND
  logic busy;
  logic command_train;
  logic command_apply;
  logic command_write;
  logic range_empty;
  logic reject;

  // A started command shows busy from the cycle of its bus answer
  assign busy = training || applying || train_start || apply_start;
  assign command_train = access_wdata[0];
  assign command_apply = access_wdata[1];
  assign command_write = execute_write && register_index == REG_COMMAND;
  assign range_empty = delay_low > delay_high || vref_low > vref_high;
  assign reject = (command_train && command_apply)
               || ((command_train || command_apply) && busy)
               || (command_train && (range_empty || passes == 4'd0 || latency < 8'(MIN_LATENCY)));

  logic rejected;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_start <= 1'b0;
      apply_start <= 1'b0;
      command_direction <= 1'b0;
      rejected <= 1'b0;
    end else begin
      train_start <= command_write && command_train && !reject;
      apply_start <= command_write && command_apply && !reject;
      if (command_write) begin
        command_direction <= access_wdata[4];
      end
      if (command_write && reject) begin
        rejected <= 1'b1;
      end else if (execute_write && register_index == REG_STATUS && access_wdata[3]) begin
        rejected <= 1'b0;
      end
    end
  end

  // BAD PACKET COUNT
  logic [7:0] errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 8'd0;
    end else if (execute_write && register_index == REG_ERRORS) begin
      errors <= 8'd0;
    end else if (bad_packet && errors != 8'hFF) begin
      errors <= errors + 8'd1;
    end
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      REG_ID: register_value = ID_VALUE;
      REG_STATUS: register_value = {18'b0, role, valid, 4'b0, rejected, applying, centering, busy};
      REG_DELAY_RANGE: register_value = {18'b0, delay_high, 2'b0, delay_low};
      REG_VREF_RANGE: register_value = {19'b0, vref_high, 3'b0, vref_low};
      REG_PASSES: register_value = {28'b0, passes};
      REG_BURST: register_value = {24'b0, burst};
      REG_GAP: register_value = {27'b0, gap};
      REG_LATENCY: register_value = {24'b0, latency};
      REG_ERRORS: register_value = {24'b0, errors};
      REG_POINTS: register_value = {16'b0, points};
      REG_VOIDS: register_value = {16'b0, voids};
      default: register_value = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  logic [2:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= 3'd0;
      bus_rvalid <= 1'b0;
      bus_rdata <= 32'd0;
      cfg_valid <= 4'b0000;
      map_read <= 1'b0;
      result_read <= 1'b0;
    end else begin
      bus_rvalid <= 1'b0;
      cfg_valid <= 4'b0000;
      map_read <= 1'b0;
      result_read <= 1'b0;
      wait_count <= wait_count - 3'd1;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (top_target && region_registers) begin
            state <= IDLE;
            bus_rvalid <= 1'b1;
            bus_rdata <= register_value;
          end else if (top_target) begin
            state <= WAIT_RESULT;
            result_read <= 1'b1;
          end else if (region_map) begin
            state <= WAIT_MAP;
            wait_count <= MAP_WAIT;
            map_read <= 1'b1;
          end else begin
            cfg_valid <= access_target == TARGET_ALL ? 4'b1111 : 4'b0001 << access_target[1:0];
            if (access_write) begin
              state <= IDLE;
              bus_rvalid <= 1'b1;
            end else begin
              state <= WAIT_CHANNEL;
              wait_count <= CHANNEL_WAIT;
            end
          end
        end
        WAIT_CHANNEL: begin
          if (wait_count == 3'd0) begin
            state <= IDLE;
            bus_rvalid <= 1'b1;
            bus_rdata <= cfg_rdata[access_target[1:0]];
          end
        end
        WAIT_MAP: begin
          if (wait_count == 3'd0) begin
            state <= IDLE;
            bus_rvalid <= 1'b1;
            bus_rdata <= access_addr[0] ? map_rdata[63:32] : map_rdata[31:0];
          end
        end
        WAIT_RESULT: begin
          if (result_rvalid) begin
            state <= IDLE;
            bus_rvalid <= 1'b1;
            bus_rdata <= result_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FORWARDED ACCESS FIELDS
  // They hold from the access's EXECUTE cycle until the next access.
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[7:0];
  assign cfg_wdata = access_wdata;
  assign map_channel = access_target[1:0];
  assign map_group = access_addr[12:9];
  assign map_addr = access_addr[8:1];
  assign result_index = access_addr[9:0];
  assign result_previous = access_addr[10];
  assign result_center = access_addr[13];

endmodule
