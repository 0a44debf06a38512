// APPLY: writes the centered settings of every lane with an eye in the current set to the PHY.
module trn_apply (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         direction,
  input  logic [1:0]   role,
  input  logic [3:0]   valid,
  output logic         applying,
  // RESULT READS
  output logic         read,
  output logic         read_direction,
  output logic [6:0]   read_word,           // 18 * channel + quad
  input  logic         rvalid,
  input  logic [91:0]  rdata,               // bits 22:0 of the four records
  // PHY SETTINGS
  output logic         present,
  output logic [31:0]  settings_word,
  input  logic         accepted
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_WORD,
    CHECK,
    SEND
  } state_t;

  localparam logic [4:0] LAST_QUAD = 5'd17;
  localparam logic [6:0] LAST_WORD = 7'd71;

  state_t     state;
  logic [1:0] channel;
  logic [4:0] quad;
  logic [1:0] record_index;
  logic       eye;
  logic       last_record;

  assign last_record = record_index == 2'd3;

  // SEQUENCE
  logic record_done;

  assign record_done = (state == CHECK && !eye) || (state == SEND && accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_direction <= 1'b0;
      read_word <= 7'd0;
      channel <= 2'd0;
      quad <= 5'd0;
      record_index <= 2'd0;
    end else if (record_done) begin
      if (!last_record) begin
        state <= CHECK;
        record_index <= record_index + 2'd1;
      end else if (read_word == LAST_WORD) begin
        state <= IDLE;
      end else begin
        state <= READ;
        read_word <= read_word + 7'd1;
        if (quad == LAST_QUAD) begin
          quad <= 5'd0;
          channel <= channel + 2'd1;
        end else begin
          quad <= quad + 5'd1;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          // A set that is not valid for the direction ends the apply at once
          if (start && valid[{role[direction], direction}]) begin
            state <= READ;
            read_direction <= direction;
            read_word <= 7'd0;
            channel <= 2'd0;
            quad <= 5'd0;
          end
        end
        READ: begin
          state <= WAIT_WORD;
        end
        WAIT_WORD: begin
          if (rvalid) begin
            state <= CHECK;
            record_index <= 2'd0;
          end
        end
        CHECK: begin
          state <= SEND;
        end
        default: begin
        end
      endcase
    end
  end

  assign applying = state != IDLE;
  assign read = state == READ;

  // RESULT WORD
  logic        word_clk;
  logic [3:0][22:0] records;

  trn_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((state == WAIT_WORD && rvalid) || rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    records <= rdata;
  end

  // SETTINGS WORD
  logic [22:0] record;
  logic [5:0]  delay_center;
  logic [4:0]  vref_center;
  logic [6:0]  lane;

  // Midpoints rounded down, as half of each bound plus the carry of both halves
  assign record = records[record_index];
  assign eye = record[22];
  assign delay_center = {1'b0, record[5:1]} + {1'b0, record[11:7]} + {5'b0, record[0] && record[6]};
  assign vref_center = {1'b0, record[16:13]} + {1'b0, record[21:18]} + {4'b0, record[12] && record[17]};
  assign lane = {quad, record_index};
  assign present = state == CHECK && eye;
  assign settings_word = {1'b0, read_direction, channel, lane, 10'b0, delay_center, vref_center};

endmodule
