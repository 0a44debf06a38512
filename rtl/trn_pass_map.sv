// Pass map of one byte group: clear, commit and map reads on one SRAM.
module trn_pass_map (
  input  logic        clk,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic        commit_write,
  input  logic        commit_read,
  input  logic        commit_merge,
  input  logic [7:0]  point_address,
  input  logic [63:0] staged_word,
  input  logic        map_request,
  input  logic [7:0]  map_address,
  output logic        map_granted,
  output logic [63:0] read_data
);

  logic        commit_access;
  logic        sweep_access;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;

  // ARBITRATION
  // A sweep access wins, and a map read in the same cycle is not carried out.
  assign commit_access = commit_write | commit_read | commit_merge;
  assign sweep_access  = clear_active | commit_access;
  assign map_granted   = map_request & ~sweep_access;

  // SRAM PORT
  // A clear writes the staging word, which the clear start has set to zero.
  assign enable = sweep_access | map_granted;
  assign write  = clear_active | commit_write | commit_merge;

  always_comb begin
    if (clear_active) begin
      address = clear_address;
    end else if (commit_access) begin
      address = point_address;
    end else begin
      address = map_address;
    end
  end

  // Later passes read the word in the cycle before and AND the staged word into it.
  assign write_data = commit_merge ? (staged_word & read_data) : staged_word;

  trn_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
