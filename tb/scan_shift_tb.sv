// Scan shift of every chain of a gate netlist at once, against the stream expected from the traced chains.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

`ifdef TOP_LEVEL
  localparam int PORTS = 46;
`else
  localparam int PORTS = 10;
`endif
  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN IN SHIFT MODE
`ifdef TOP_LEVEL
  trn_top dut (
    .clk            (clk),
    .mgmt_clk       (clk),
    .rst_n          (1'b1),
    .mgmt_rst_n     (1'b1),
    .phy_rdata      ({2304{1'b0}}),
    .phy_wdata      (),
    .cmd_valid      (),
    .cmd_data       (),
    .cmd_ready      (1'b0),
    .phy_reg_valid  (),
    .phy_reg_data   (),
    .phy_reg_ready  (1'b0),
    .mgmt_req_valid (1'b0),
    .mgmt_req_data  (32'd0),
    .mgmt_req_ready (),
    .mgmt_rsp_valid (),
    .mgmt_rsp_data  (),
    .mgmt_rsp_ready (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  trn_channel dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .phy_rdata     ({576{1'b0}}),
    .phy_wdata     (),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (),
    .pt_gen        (1'b0),
    .pt_check      (1'b0),
    .pt_void       (1'b0),
    .pt_pass_first (1'b0),
    .pt_word_first (1'b0),
    .pt_word_last  (1'b0),
    .pt_delay      (6'd0),
    .pt_vref       (5'd0),
    .pt_beats      (8'd0),
    .pt_clear      (1'b0),
    .map_read      (1'b0),
    .map_group     (4'd0),
    .map_addr      (8'd0),
    .map_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // SHIFT AND COMPARE
  // A bit driven in cycle t leaves a chain of L flops in cycle t + L, inverted
  // once for each QN stage and inverter on the way.
  bit sent [CHAINS][SHIFTS];
  int seed = 1;
  int compared = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (CHAINS != PORTS) begin
      $display("scan shift: FAIL (%0d chains traced, %0d scan ports)", CHAINS, PORTS);
      $finish;
    end

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] && cycle >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    if (errors == 0 && compared > 0) begin
      $display("scan shift: pass (%0d bits on %0d chains in %0d cycles)", compared, CHAINS, SHIFTS);
    end else begin
      $display("scan shift: FAIL (%0d of %0d bits wrong)", errors, compared);
    end
    $finish;
  end

endmodule
