// Free-running clock for the formal runs of trn_channel, one edge every solver step.
module channel_clock (
  input  wire         rst_n,
  input  wire [575:0] phy_rdata,
  output wire [575:0] phy_wdata,
  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire [31:0]  cfg_rdata,
  input  wire         pt_gen,
  input  wire         pt_check,
  input  wire         pt_void,
  input  wire         pt_pass_first,
  input  wire         pt_word_first,
  input  wire         pt_word_last,
  input  wire [5:0]   pt_delay,
  input  wire [4:0]   pt_vref,
  input  wire [7:0]   pt_beats,
  input  wire         pt_clear,
  input  wire         map_read,
  input  wire [3:0]   map_group,
  input  wire [7:0]   map_addr,
  output wire [63:0]  map_rdata,
  output wire [9:0]   scan_out
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Functional mode
  trn_channel dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .phy_rdata     (phy_rdata),
    .phy_wdata     (phy_wdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .pt_gen        (pt_gen),
    .pt_check      (pt_check),
    .pt_void       (pt_void),
    .pt_pass_first (pt_pass_first),
    .pt_word_first (pt_word_first),
    .pt_word_last  (pt_word_last),
    .pt_delay      (pt_delay),
    .pt_vref       (pt_vref),
    .pt_beats      (pt_beats),
    .pt_clear      (pt_clear),
    .map_read      (map_read),
    .map_group     (map_group),
    .map_addr      (map_addr),
    .map_rdata     (map_rdata),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

endmodule
