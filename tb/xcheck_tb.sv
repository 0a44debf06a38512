// Four-state reset check of trn_top: no control output is unknown in any cycle after the resets end.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real MGMT_PERIOD = 5.0;
  localparam real RESET_LENGTH = 100.0;   // minimum length of both resets

  logic          clk = 1'b0;
  logic          mgmt_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          mgmt_rst_n = 1'b0;
  logic [2303:0] phy_rdata = '0;
  wire  [2303:0] phy_wdata;
  wire           cmd_valid;
  wire  [15:0]   cmd_data;
  wire           phy_reg_valid;
  wire  [31:0]   phy_reg_data;
  wire           mgmt_req_ready;
  wire           mgmt_rsp_valid;
  wire  [31:0]   mgmt_rsp_data;
  wire  [44:0]   scan_out;

  // CLOCKS
  // mgmt_clk starts off the clk grid, so the two never share an edge.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  // DESIGN WITH IDLE INPUTS
  trn_top dut (
    .clk            (clk),
    .mgmt_clk       (mgmt_clk),
    .rst_n          (rst_n),
    .mgmt_rst_n     (mgmt_rst_n),
    .phy_rdata      (phy_rdata),
    .phy_wdata      (phy_wdata),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (1'b1),
    .phy_reg_valid  (phy_reg_valid),
    .phy_reg_data   (phy_reg_data),
    .phy_reg_ready  (1'b1),
    .mgmt_req_valid (1'b0),
    .mgmt_req_data  (32'd0),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_ready (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (45'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Outputs are sampled in the middle of their own clock's cycle. With no
  // request and no training, no valid may rise and phy_wdata stays zero.
  bit released = 1'b0;
  int clk_cycles = 0;
  int mgmt_cycles = 0;
  int errors = 0;
  real ready_time = -1.0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      clk_cycles++;
      if ($isunknown(cmd_valid)) report($sformatf("cmd_valid is %b", cmd_valid));
      else if (cmd_valid) report("cmd_valid rose without a training");
      if ($isunknown(phy_reg_valid)) report($sformatf("phy_reg_valid is %b", phy_reg_valid));
      else if (phy_reg_valid) report("phy_reg_valid rose without a training");
      if ($isunknown(phy_wdata)) report("phy_wdata has unknown bits");
      else if (phy_wdata != '0) report("phy_wdata is not zero outside a write window");
    end
  end

  always @(negedge mgmt_clk) begin
    if (released) begin
      mgmt_cycles++;
      if ($isunknown(mgmt_req_ready)) report($sformatf("mgmt_req_ready is %b", mgmt_req_ready));
      else if (mgmt_req_ready && ready_time < 0.0) ready_time = $realtime;
      if ($isunknown(mgmt_rsp_valid)) report($sformatf("mgmt_rsp_valid is %b", mgmt_rsp_valid));
      else if (mgmt_rsp_valid) report("mgmt_rsp_valid rose without a request");
    end
  end

  // RESET AND RUN
  int cycles = 1000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Unknown outputs before the reset has reached them show that the run
    // starts from an unknown state
    #(CLK_PERIOD / 4);
    $display("unknown at the start: cmd_valid %b, phy_reg_valid %b, mgmt_req_ready %b, mgmt_rsp_valid %b",
             cmd_valid, phy_reg_valid, mgmt_req_ready, mgmt_rsp_valid);
    #(RESET_LENGTH - CLK_PERIOD / 4);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    released = 1'b1;
    #(cycles * CLK_PERIOD);

    if (ready_time >= 0.0) begin
      $display("mgmt_req_ready first high %0.1f ns after the release", ready_time - RESET_LENGTH);
    end else begin
      $display("mgmt_req_ready stayed low");
    end
    if (errors == 0 && clk_cycles > 0 && mgmt_cycles > 0) begin
      $display("xcheck: pass (%0d clk and %0d mgmt_clk cycles after the release)", clk_cycles, mgmt_cycles);
    end else begin
      $display("xcheck: FAIL (%0d errors in %0d clk and %0d mgmt_clk cycles)", errors, clk_cycles, mgmt_cycles);
    end
    $finish;
  end

endmodule
