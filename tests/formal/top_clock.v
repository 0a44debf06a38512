// Free-running clocks for the formal runs of trn_top, one edge every solver step.
module top_clock (
  input  wire          rst_n,
  input  wire          mgmt_rst_n,
  input  wire [2303:0] phy_rdata,
  output wire [2303:0] phy_wdata,
  output wire          cmd_valid,
  output wire [15:0]   cmd_data,
  input  wire          cmd_ready,
  output wire          phy_reg_valid,
  output wire [31:0]   phy_reg_data,
  input  wire          phy_reg_ready,
  input  wire          mgmt_req_valid,
  input  wire [31:0]   mgmt_req_data,
  output wire          mgmt_req_ready,
  output wire          mgmt_rsp_valid,
  output wire [31:0]   mgmt_rsp_data,
  input  wire          mgmt_rsp_ready,
  output wire [45:0]   scan_out
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Functional mode, the management side cut
  trn_top dut (
    .clk            (clk),
    .mgmt_clk       (clk),
    .rst_n          (rst_n),
    .mgmt_rst_n     (mgmt_rst_n),
    .phy_rdata      (phy_rdata),
    .phy_wdata      (phy_wdata),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .phy_reg_valid  (phy_reg_valid),
    .phy_reg_data   (phy_reg_data),
    .phy_reg_ready  (phy_reg_ready),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_data  (mgmt_req_data),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (46'd0),
    .scan_out       (scan_out)
  );

endmodule
