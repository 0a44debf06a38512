// Longest run of passing delays in each lane of one accumulated pass-map row.
module trn_run_scan (
  input  logic            clk,
  input  logic            rst,
  input  logic            word_valid,
  input  logic [2:0]      word_index,   // delays 8 * word_index to 8 * word_index + 7
  input  logic [63:0]     word_data,    // bit 8P + k is lane P at delay 8 * word_index + k
  output logic            row_valid,    // the row's last word has been scanned
  output logic [7:0][6:0] row_length,   // longest run of each lane, 0 to 64
  output logic [7:0][5:0] row_start     // its lowest first delay
);

  // CONTROL
  logic       shape_valid;
  logic       shape_first;
  logic [2:0] shape_index;
  logic       join_valid;
  logic       join_first;
  logic       join_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      shape_valid <= 1'b0;
      join_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      shape_valid <= word_valid;
      join_valid <= shape_valid;
      row_valid <= join_valid && join_last;
    end
  end

  always_ff @(posedge clk) begin
    shape_first <= word_index == 3'd0;
    shape_index <= word_index;
    join_first <= shape_first;
    join_last <= shape_index == 3'd7;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    // PIECE SHAPE
    logic [7:0] piece;
    logic [7:0] reach [1:7];            // bit s of reach[n]: an inner run of n or more starts at s
    logic [8:1] reached;
    logic [7:0] longest;                // starts of the longest inner runs
    logic [3:0] lead;
    logic [3:0] trail;
    logic [2:0] inner_length;
    logic [2:0] inner_start;

    assign piece = word_data[8 * lane +: 8];

    // The inner runs are those that follow a zero inside the piece. Their
    // masks by least length are flat ANDs, so the longest length and its
    // lowest start come out of a few levels of logic.
    always_comb begin
      lead = 4'd8;
      for (int k = 7; k >= 0; k--) begin
        if (!piece[k]) begin
          lead = 4'(k);
        end
      end

      trail = 4'd8;
      for (int k = 0; k < 8; k++) begin
        if (!piece[k]) begin
          trail = 4'(7 - k);
        end
      end

      reach[1] = {piece[7:1] & ~piece[6:0], 1'b0};
      for (int n = 2; n < 8; n++) begin
        reach[n] = reach[n - 1] & (piece >> (n - 1));
      end

      reached[8] = 1'b0;
      for (int n = 1; n < 8; n++) begin
        reached[n] = reach[n] != 8'd0;
      end

      inner_length = 3'd0;
      longest = 8'd0;
      for (int n = 1; n < 8; n++) begin
        if (reached[n] && !reached[n + 1]) begin
          inner_length = 3'(n);
          longest = reach[n];
        end
      end

      inner_start = 3'd0;
      for (int k = 7; k >= 1; k--) begin
        if (longest[k]) begin
          inner_start = 3'(k);
        end
      end
    end

    logic [3:0] shape_lead;
    logic [3:0] shape_trail;
    logic [2:0] shape_inner_length;
    logic [2:0] shape_inner_start;

    always_ff @(posedge clk) begin
      shape_lead <= lead;
      shape_trail <= trail;
      shape_inner_length <= inner_length;
      shape_inner_start <= inner_start;
    end

    // RUNS ACROSS WORDS
    logic [6:0] open_length;            // run that reaches the last delay of the previous word
    logic [5:0] open_start;
    logic [6:0] carried_length;
    logic [5:0] carried_start;

    assign carried_length = shape_first ? 7'd0 : open_length;
    assign carried_start = carried_length == 7'd0 ? {shape_index, 3'd0} : open_start;

    // A word of all ones extends the open run, any other word leaves its
    // trailing ones open
    always_ff @(posedge clk) begin
      if (shape_valid) begin
        if (shape_lead == 4'd8) begin
          open_length <= carried_length + 7'd8;
          open_start <= carried_start;
        end else begin
          open_length <= {3'd0, shape_trail};
          open_start <= {shape_index, 3'(4'd8 - shape_trail)};
        end
      end
    end

    logic [6:0] joined_length;          // run through the first delay of the word
    logic [5:0] joined_start;
    logic [2:0] inner_run_length;
    logic [5:0] inner_run_start;

    always_ff @(posedge clk) begin
      joined_length <= carried_length + {3'd0, shape_lead};
      joined_start <= carried_start;
      inner_run_length <= shape_inner_length;
      inner_run_start <= {shape_index, shape_inner_start};
    end

    // LONGEST RUN OF THE ROW
    // The joined run starts below the inner runs, so it wins a tie with them.
    // The three compares are made side by side to keep the loop short.
    logic [6:0] best_length;
    logic [5:0] best_start;
    logic       joined_preferred;
    logic       joined_better;
    logic       inner_better;

    assign joined_preferred = joined_length >= {4'd0, inner_run_length};
    assign joined_better = join_first || joined_length > best_length;
    assign inner_better = join_first || {4'd0, inner_run_length} > best_length;

    always_ff @(posedge clk) begin
      if (join_valid) begin
        if (joined_preferred && joined_better) begin
          best_length <= joined_length;
          best_start <= joined_start;
        end else if (!joined_preferred && inner_better) begin
          best_length <= {4'd0, inner_run_length};
          best_start <= inner_run_start;
        end
      end
    end

    assign row_length[lane] = best_length;
    assign row_start[lane] = best_start;
  end

endmodule
