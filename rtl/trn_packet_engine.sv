// Clock-side engine that turns request packets into register-bus accesses and response packets.
module trn_packet_engine
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,              // clk domain reset, also ends a bus access
  input  logic        hold,             // FIFO halves in reset

  // REQUEST WORDS
  input  logic        request_valid,
  input  logic [32:0] request_data,     // start bit and word
  output logic        request_ready,

  // RESPONSE WORDS
  output logic        response_valid,
  output logic [31:0] response_data,
  input  logic        response_ready,

  // REGISTER BUS
  output logic        bus_valid,
  input  logic        bus_ready,
  output logic        bus_write,
  output logic [2:0]  bus_target,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,

  input  logic        training,
  output logic        bad_packet
);

  localparam logic [15:0] PREVIOUS_SET_OFFSET = 16'h0400;
  localparam logic [16:0] RESULT_SIZE = 17'(RESULT_RECORDS);
  localparam logic [16:0] MAP_SIZE = 17'(MAP_HALF_WORDS);

  typedef enum logic [3:0] {
    IDLE,
    RANGE,
    DECIDE,
    DISCARD,
    HEADER,
    READ_ISSUE,
    READ_WAIT,
    READ_PUSH,
    WRITE_ISSUE,
    WRITE_WAIT,
    TRAILER
  } state_t;

  state_t      state;
  logic [3:0]  opcode;
  logic [2:0]  target;
  logic [7:0]  count;
  logic [15:0] address;
  logic [16:0] last_address;
  logic [7:0]  status;
  logic [7:0]  words_left;      // words after the current one
  logic [15:0] word_address;
  logic [31:0] response_word;
  logic        bus_waiting;

  // ADDRESS REGIONS
  function automatic logic in_region(logic [15:0] first, logic [16:0] last, logic [15:0] base, logic [16:0] size);
    return first >= base && last < {1'b0, base} + size;
  endfunction

  logic is_write;
  logic is_read;
  logic in_top_registers;
  logic in_results;
  logic in_centers;
  logic in_channel_registers;
  logic in_map;
  logic address_allowed;

  assign is_write = opcode == OP_WRITE;
  assign is_read = opcode == OP_READ;

  assign in_top_registers = last_address <= {1'b0, TOP_REG_LAST};
  assign in_results = in_region(address, last_address, RESULT_BASE, RESULT_SIZE)
                   || in_region(address, last_address, RESULT_BASE + PREVIOUS_SET_OFFSET, RESULT_SIZE);
  assign in_centers = in_region(address, last_address, CENTER_BASE, RESULT_SIZE)
                   || in_region(address, last_address, CENTER_BASE + PREVIOUS_SET_OFFSET, RESULT_SIZE);
  assign in_channel_registers = last_address <= {1'b0, CHANNEL_REG_LAST};
  assign in_map = in_region(address, last_address, MAP_BASE, MAP_SIZE);

  always_comb begin
    case (target)
      TARGET_TOP: address_allowed = in_top_registers || (is_read && (in_results || in_centers));
      TARGET_ALL: address_allowed = in_channel_registers;
      default:    address_allowed = in_channel_registers || (is_read && in_map);
    endcase
  end

  // STATUS FROM THE HEADER
  logic [7:0] decided;
  logic       bad;
  logic       read_ok;

  // Only a channel target passes the address check with a map address
  always_comb begin
    if (!is_write && !is_read) begin
      decided = STATUS_BAD_OPCODE;
    end else if (target == 3'd5 || target == 3'd6 || (target == TARGET_ALL && is_read)) begin
      decided = STATUS_BAD_TARGET;
    end else if (!address_allowed) begin
      decided = STATUS_BAD_ADDRESS;
    end else if (is_read && in_map && training) begin
      decided = STATUS_BUSY;
    end else begin
      decided = STATUS_OK;
    end
  end

  assign bad = decided == STATUS_BAD_OPCODE || decided == STATUS_BAD_TARGET || decided == STATUS_BAD_ADDRESS;
  assign read_ok = status == STATUS_OK && is_read;

  // HANDSHAKES
  logic bus_idle;
  logic header_load;
  logic issue_read;
  logic issue_write;

  assign bus_idle = !bus_valid && !bus_waiting;
  assign header_load = state == IDLE && request_valid && request_data[32];
  assign issue_read = state == READ_ISSUE && bus_idle && !hold;
  assign issue_write = state == WRITE_ISSUE && bus_idle && request_valid;

  // Words without a start bit are dropped in IDLE
  assign request_ready = state == IDLE || state == DISCARD || (state == WRITE_ISSUE && bus_idle);
  assign response_valid = state == HEADER || state == READ_PUSH || state == TRAILER;
  assign response_data = response_word;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (hold) begin
      state      <= IDLE;
      bad_packet <= 1'b0;
    end else begin
      bad_packet <= state == DECIDE && bad;

      case (state)
        IDLE: begin
          if (header_load) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (!is_write) begin
            state <= HEADER;
          end else if (decided == STATUS_OK) begin
            state <= WRITE_ISSUE;
          end else begin
            state <= DISCARD;
          end
        end
        DISCARD: begin
          if (request_valid && words_left == 8'd0) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (response_ready && read_ok) begin
            state <= READ_ISSUE;
          end else if (response_ready) begin
            state <= TRAILER;
          end
        end
        READ_ISSUE: begin
          if (issue_read) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (bus_rvalid) begin
            state <= READ_PUSH;
          end
        end
        READ_PUSH: begin
          if (response_ready && words_left == 8'd0) begin
            state <= TRAILER;
          end else if (response_ready) begin
            state <= READ_ISSUE;
          end
        end
        WRITE_ISSUE: begin
          if (issue_write) begin
            state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          if (bus_rvalid && words_left == 8'd0) begin
            state <= HEADER;
          end else if (bus_rvalid) begin
            state <= WRITE_ISSUE;
          end
        end
        default: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PACKET DATA
  logic step;

  // Next word of a read once pushed, or of a write once answered
  assign step = (state == READ_PUSH && response_ready)
             || (state == WRITE_WAIT && bus_rvalid)
             || (state == DISCARD && request_valid);

  always_ff @(posedge clk) begin
    if (header_load) begin
      opcode  <= request_data[31:28];
      target  <= request_data[27:25];
      count   <= request_data[23:16];
      address <= request_data[15:0];
    end

    if (state == RANGE) begin
      last_address <= {1'b0, address} + {9'd0, count};
    end

    if (state == DECIDE) begin
      status       <= decided;
      words_left   <= count;
      word_address <= address;
    end else if (step) begin
      words_left   <= words_left - 8'd1;
      word_address <= word_address + 16'd1;
    end

    if (state == DECIDE) begin
      response_word <= {opcode, target, decided == STATUS_OK && is_read, count, address};
    end else if (state == READ_WAIT && bus_rvalid) begin
      response_word <= bus_rdata;
    end else if (state == HEADER && response_ready && !read_ok) begin
      response_word <= {24'd0, status};
    end else if (state == READ_PUSH && response_ready && words_left == 8'd0) begin
      response_word <= {24'd0, status};
    end
  end

  // REGISTER BUS
  // A bus access runs to its answer through a reset of the management side,
  // and only a clk-domain reset, which also resets the slave, ends it.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid   <= 1'b0;
      bus_waiting <= 1'b0;
    end else begin
      if (issue_read || issue_write) begin
        bus_valid <= 1'b1;
      end else if (bus_ready) begin
        bus_valid <= 1'b0;
      end

      if (bus_valid && bus_ready) begin
        bus_waiting <= 1'b1;
      end else if (bus_rvalid) begin
        bus_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read || issue_write) begin
      bus_write  <= issue_write;
      bus_target <= target;
      bus_addr   <= word_address;
    end

    if (issue_write) begin
      bus_wdata <= request_data[31:0];
    end
  end

endmodule
