// Centering engine that finds the largest passing rectangle of every lane from the pass maps.
module trn_centering #(
  parameter int MAP_LATENCY = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   vref_low,
  input  logic [4:0]   vref_high,
  output logic         busy,
  output logic         done,
  output logic         map_read,
  output logic [1:0]   map_channel,
  output logic [3:0]   map_group,
  output logic [7:0]   map_addr,
  input  logic [63:0]  map_rdata,
  output logic         result_write,
  output logic [7:0]   result_index,
  output logic [127:0] result_data
);

  typedef struct packed {
    logic [11:0] area;
    logic [4:0]  v2;
    logic [4:0]  v1;
    logic [5:0]  d2;
    logic [5:0]  d1;
  } rectangle_t;

  localparam int LAST_WORD = 71;

  function automatic logic [22:0] record_of(rectangle_t rectangle);
    return {rectangle.area != 12'd0, rectangle.v2, rectangle.v1, rectangle.d2, rectangle.d1};
  endfunction

  logic launch;

  assign launch = start && !busy;

  // READ ISSUE
  // Rows are read back to back without waiting for the zero test of the row
  // before. Rows read after the accumulator has become zero add nothing, so
  // the test only ends the loop over v2 at the next row boundary.
  logic       issuing;
  logic [1:0] issue_channel;
  logic [3:0] issue_group;
  logic [4:0] issue_v1;
  logic [4:0] issue_v2;
  logic [2:0] issue_word;
  logic [2:0] issue_loop;               // wraps long after any zero test returns
  logic       abort_pending;
  logic       abort_valid;
  logic [2:0] abort_loop;
  logic       abort_now;
  logic       loop_end;
  logic       group_end;
  logic       last_group;

  assign abort_now = abort_pending || (abort_valid && abort_loop == issue_loop);
  assign loop_end = issue_v2 >= vref_high || abort_now;
  assign group_end = issue_v1 >= vref_high;
  assign last_group = issue_channel == 2'd3 && issue_group == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (launch) begin
      issuing <= 1'b1;
    end else if (issuing && issue_word == 3'd7 && loop_end && group_end && last_group) begin
      issuing <= 1'b0;
    end
  end

  // The read address is known from reset, the loop state from launch
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_channel <= 2'd0;
      issue_group <= 4'd0;
      issue_v2 <= 5'd0;
      issue_word <= 3'd0;
    end else if (launch) begin
      issue_channel <= 2'd0;
      issue_group <= 4'd0;
      issue_v1 <= vref_low;
      issue_v2 <= vref_low;
      issue_word <= 3'd0;
      issue_loop <= 3'd0;
      abort_pending <= 1'b0;
    end else if (issuing) begin
      issue_word <= issue_word + 3'd1;
      if (abort_valid && abort_loop == issue_loop) begin
        abort_pending <= 1'b1;
      end
      if (issue_word == 3'd7) begin
        if (!loop_end) begin
          issue_v2 <= issue_v2 + 5'd1;
        end else begin
          issue_loop <= issue_loop + 3'd1;
          abort_pending <= 1'b0;
          if (!group_end) begin
            issue_v1 <= issue_v1 + 5'd1;
            issue_v2 <= issue_v1 + 5'd1;
          end else begin
            issue_v1 <= vref_low;
            issue_v2 <= vref_low;
            if (issue_group == 4'd8) begin
              issue_group <= 4'd0;
              issue_channel <= issue_channel + 2'd1;
            end else begin
              issue_group <= issue_group + 4'd1;
            end
          end
        end
      end
    end
  end

  assign map_read = issuing;
  assign map_channel = issue_channel;
  assign map_group = issue_group;
  assign map_addr = {issue_v2, issue_word};

  // REQUEST TAGS
  logic [MAP_LATENCY:1] tag_valid;
  logic [MAP_LATENCY:1] tag_first;      // first row of its loop over v2

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[MAP_LATENCY-1:1], map_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[MAP_LATENCY-1:1], issue_v2 == issue_v1};
  end

  // ACCUMULATION
  logic             receive_valid;
  logic             receive_first;
  logic             accumulator_clk;
  logic [7:0][63:0] accumulator;        // last eight words, the head has the incoming word's delays
  logic [63:0]      accumulated_word;

  assign receive_valid = tag_valid[MAP_LATENCY];
  assign receive_first = tag_first[MAP_LATENCY];
  assign accumulated_word = receive_first ? map_rdata : map_rdata & accumulator[0];

  trn_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (receive_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= {accumulated_word, accumulator[7:1]};
  end

  // The receive side follows the issue order from the first flags alone
  logic [2:0] receive_word;
  logic [2:0] receive_loop;
  logic [4:0] receive_v1;
  logic [4:0] receive_v2;

  always_ff @(posedge clk) begin
    if (launch) begin
      receive_word <= 3'd0;
      receive_loop <= 3'd7;
      receive_v1 <= vref_high;
    end else if (receive_valid) begin
      receive_word <= receive_word + 3'd1;
      if (receive_word == 3'd0 && receive_first) begin
        receive_loop <= receive_loop + 3'd1;
        if (receive_v1 >= vref_high) begin
          receive_v1 <= vref_low;
          receive_v2 <= vref_low;
        end else begin
          receive_v1 <= receive_v1 + 5'd1;
          receive_v2 <= receive_v1 + 5'd1;
        end
      end else if (receive_word == 3'd0) begin
        receive_v2 <= receive_v2 + 5'd1;
      end
    end
  end

  // RUN SCAN
  logic            row_valid;
  logic [7:0][6:0] row_length;
  logic [7:0][5:0] row_start;
  logic [4:0]      row_v1;
  logic [4:0]      row_v2;

  // The scan and the zero test read the accumulated word from the
  // accumulator's tail, a cycle after it arrived
  logic       scan_valid;
  logic [2:0] scan_index;
  logic [2:0] scan_loop;
  logic       row_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= receive_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= receive_word;
    scan_loop <= receive_loop;
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      row_nonzero <= (scan_index != 3'd0 && row_nonzero) || accumulator[7] != 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= 1'b0;
    end else begin
      abort_valid <= scan_valid && scan_index == 3'd7 && !row_nonzero && accumulator[7] == 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    abort_loop <= scan_loop;
  end

  trn_run_scan u_run_scan (
    .clk        (clk),
    .rst        (rst),
    .word_valid (scan_valid),
    .word_index (scan_index),
    .word_data  (accumulator[7]),
    .row_valid  (row_valid),
    .row_length (row_length),
    .row_start  (row_start)
  );

  // Rows are at least eight cycles apart, so the bounds of a row are held
  // from its last word until the scan reports it
  always_ff @(posedge clk) begin
    if (receive_valid && receive_word == 3'd7) begin
      row_v1 <= receive_v1;
      row_v2 <= receive_v2;
    end
  end

  // ROW RESULTS, ONE LANE A CYCLE
  logic [7:0]      lane_valid;
  logic [7:0][6:0] lane_length;
  logic [7:0][5:0] lane_start;
  logic [4:0]      lane_v1;
  logic [4:0]      lane_v2;
  logic [5:0]      lane_height;
  logic            lane_group_first;
  logic            lane_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 8'd0;
    end else if (row_valid) begin
      lane_valid <= 8'hFF;
    end else begin
      lane_valid <= {1'b0, lane_valid[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      lane_length <= row_length;
      lane_start <= row_start;
      lane_v1 <= row_v1;
      lane_v2 <= row_v2;
      lane_height <= {1'b0, row_v2 - row_v1} + 6'd1;
      lane_group_first <= row_v1 == vref_low && row_v2 == row_v1;
      lane_group_last <= row_v1 >= vref_high;
    end else begin
      lane_length <= {7'd0, lane_length[7:1]};
      lane_start <= {6'd0, lane_start[7:1]};
    end
  end

  // AREA
  logic       candidate_valid;
  logic       candidate_lane_last;
  logic       candidate_group_first;
  logic       candidate_group_last;
  rectangle_t candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    candidate_lane_last <= !lane_valid[1];
    candidate_group_first <= lane_group_first;
    candidate_group_last <= lane_group_last;
  end

  // A lane without a run gives the empty rectangle, which is also the record
  // of a lane without an eye
  always_ff @(posedge clk) begin
    candidate.area <= {5'd0, lane_length[0]} * {6'd0, lane_height};
    if (lane_length[0] == 7'd0) begin
      candidate.v2 <= 5'd0;
      candidate.v1 <= 5'd0;
      candidate.d2 <= 6'd0;
      candidate.d1 <= 6'd0;
    end else begin
      candidate.v2 <= lane_v2;
      candidate.v1 <= lane_v1;
      candidate.d2 <= lane_start[0] + lane_length[0][5:0] - 6'd1;
      candidate.d1 <= lane_start[0];
    end
  end

  // BEST RECTANGLES
  // The best of lane L is at ring position L between rows and is compared
  // at position 0, after which it moves to position 7.
  logic             ring_clk;
  rectangle_t [7:0] ring;
  rectangle_t       next_best;

  // The first row of a group replaces the best of the group before
  assign next_best = (candidate_group_first || candidate.area > ring[0].area) ? candidate : ring[0];

  trn_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (candidate_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {next_best, ring[7:1]};
  end

  // RESULT WORDS
  logic             group_finished;
  logic             upper_pending;
  logic [6:0]       write_count;
  logic [3:0][22:0] upper_records;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_finished <= 1'b0;
    end else begin
      group_finished <= candidate_valid && candidate_lane_last && candidate_group_last;
    end
  end

  // Both words of a group are taken from the ring in the same cycle, because
  // the first row of the next group may shift it in the cycle after
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_pending <= 1'b0;
      result_write <= 1'b0;
      done <= 1'b0;
    end else begin
      upper_pending <= group_finished;
      result_write <= group_finished || upper_pending;
      done <= upper_pending && write_count == 7'(LAST_WORD);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      write_count <= 7'd0;
    end else if (group_finished || upper_pending) begin
      write_count <= write_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_finished) begin
      for (int lane = 0; lane < 4; lane++) begin
        result_data[32 * lane +: 32] <= {9'd0, record_of(ring[lane])};
        upper_records[lane] <= record_of(ring[lane + 4]);
      end
    end else if (upper_pending) begin
      for (int lane = 0; lane < 4; lane++) begin
        result_data[32 * lane +: 32] <= {9'd0, upper_records[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_index <= 8'd0;
    end else if (group_finished || upper_pending) begin
      result_index <= {1'b0, write_count};
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

endmodule
