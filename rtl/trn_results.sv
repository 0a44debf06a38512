// Result sets A and B with their role and valid bits, written by centering and read by management and APPLY.
module trn_results (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // TRAINING
  input  logic         train_start,
  input  logic         train_direction,
  input  logic         center_done,
  input  logic         result_write,
  input  logic [7:0]   result_index,
  input  logic [127:0] result_data,
  // MANAGEMENT READS
  input  logic         bus_read,
  input  logic [9:0]   bus_index,
  input  logic         bus_previous,
  input  logic         bus_center,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  // APPLY READS
  input  logic         apply_read,
  input  logic         apply_direction,
  input  logic [6:0]   apply_word,
  output logic         apply_rvalid,
  output logic [91:0]  apply_rdata,         // bits 22:0 of the four records, bits 31:23 being 0
  // SET STATE
  output logic [1:0]   role,                // per direction, 1 when set B is current
  output logic [3:0]   valid                // bit 2 * set + direction
);

  localparam logic [7:0] SET_WORDS = 8'd72;
  localparam logic [9:0] WRITE_RECORDS = 10'd288;

  // ROLE AND VALID BITS
  logic write_direction;                    // direction of the running or last training

  always_ff @(posedge clk) begin
    if (rst) begin
      role <= 2'b00;
      valid <= 4'b0000;
      write_direction <= 1'b0;
    end else if (train_start) begin
      role[train_direction] <= !role[train_direction];
      valid[{!role[train_direction], train_direction}] <= 1'b0;
      write_direction <= train_direction;
    end else if (center_done) begin
      valid[{role[write_direction], write_direction}] <= 1'b1;
    end
  end

  // PENDING READS
  logic       bus_pending;
  logic [9:0] bus_pending_index;
  logic       bus_pending_previous;
  logic       bus_pending_center;
  logic       apply_pending;
  logic       apply_pending_direction;
  logic [6:0] apply_pending_word;
  logic       serve_bus;
  logic       serve_apply;

  // A centering write goes first, then an APPLY read, then a management read
  assign serve_apply = apply_pending && !result_write;
  assign serve_bus = bus_pending && !apply_pending && !result_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_pending <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      if (bus_read) begin
        bus_pending <= 1'b1;
      end else if (serve_bus) begin
        bus_pending <= 1'b0;
      end

      if (apply_read) begin
        apply_pending <= 1'b1;
      end else if (serve_apply) begin
        apply_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read) begin
      bus_pending_index <= bus_index;
      bus_pending_previous <= bus_previous;
      bus_pending_center <= bus_center;
    end

    if (apply_read) begin
      apply_pending_direction <= apply_direction;
      apply_pending_word <= apply_word;
    end
  end

  // SRAM ACCESS
  logic       bus_direction;
  logic       bus_set;
  logic       apply_set;
  logic       write_set;
  logic [7:0] apply_address;
  logic [7:0] write_address;
  logic       access_set;
  logic [7:0] access_address;
  logic       access_enable;

  assign bus_direction = bus_pending_index >= WRITE_RECORDS;
  assign bus_set = role[bus_direction] ^ bus_pending_previous;
  assign apply_set = role[apply_pending_direction];
  assign write_set = role[write_direction];
  assign apply_address = apply_pending_direction ? {1'b0, apply_pending_word} + SET_WORDS : {1'b0, apply_pending_word};
  assign write_address = write_direction ? result_index + SET_WORDS : result_index;

  always_comb begin
    access_set = write_set;
    access_address = write_address;
    if (serve_apply) begin
      access_set = apply_set;
      access_address = apply_address;
    end else if (serve_bus) begin
      access_set = bus_set;
      access_address = bus_pending_index[9:2];
    end
  end

  assign access_enable = result_write || serve_bus || serve_apply;

  logic [127:0] set_rdata [2];

  trn_sram_256x128 u_set_a (
    .clk        (clk),
    .enable     (access_enable && !access_set),
    .write      (result_write),
    .address    (access_address),
    .write_data (result_data),
    .read_data  (set_rdata[0])
  );

  trn_sram_256x128 u_set_b (
    .clk        (clk),
    .enable     (access_enable && access_set),
    .write      (result_write),
    .address    (access_address),
    .write_data (result_data),
    .read_data  (set_rdata[1])
  );

  // READ PIPELINE
  logic       read_bus;
  logic       read_apply;
  logic       read_set;
  logic [1:0] read_record;
  logic       read_center;
  logic       read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bus <= 1'b0;
      read_apply <= 1'b0;
    end else begin
      read_bus <= serve_bus;
      read_apply <= serve_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_bus || serve_apply) begin
      read_set <= access_set;
      read_record <= bus_pending_index[1:0];
      read_center <= bus_pending_center;
      read_valid <= valid[{bus_set, bus_direction}];
    end
  end

  // Read word register, clocked only when a word arrives
  logic         word_clk;
  logic [127:0] read_word;
  logic         word_bus;
  logic         word_apply;
  logic [1:0]   word_record;
  logic         word_center;
  logic         word_valid;

  trn_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_bus || read_apply || rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= set_rdata[read_set];
    word_record <= read_record;
    word_center <= read_center;
    word_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_bus <= 1'b0;
      word_apply <= 1'b0;
    end else begin
      word_bus <= read_bus;
      word_apply <= read_apply;
    end
  end

  assign apply_rvalid = word_apply;
  assign apply_rdata = {read_word[96 +: 23], read_word[64 +: 23], read_word[32 +: 23], read_word[0 +: 23]};

  // RECORD AND CENTER VIEWS
  logic [31:0] record;
  logic [5:0]  delay_center;
  logic [4:0]  vref_center;
  logic [31:0] center;

  // Midpoints rounded down, as half of each bound plus the carry of both halves
  assign record = read_word[32 * word_record +: 32];
  assign delay_center = {1'b0, record[5:1]} + {1'b0, record[11:7]} + {5'b0, record[0] && record[6]};
  assign vref_center = {1'b0, record[16:13]} + {1'b0, record[21:18]} + {4'b0, record[12] && record[17]};
  assign center = {9'b0, record[22], 9'b0, vref_center, 2'b0, delay_center};

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rvalid <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      bus_rvalid <= word_bus;
      if (word_bus) begin
        if (!word_valid) begin
          bus_rdata <= 32'd0;
        end else if (word_center) begin
          bus_rdata <= center;
        end else begin
          bus_rdata <= record;
        end
      end
    end
  end

endmodule
