// Synchronizer of an asynchronous active-low reset, bypassed in test mode.
module trn_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_n_synced;

  // Assertion and release both pass the flops, as the scan flops have no reset pin
  trn_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (rst_n_synced)
  );

  assign rst_out = test_mode ? ~rst_n_in : ~rst_n_synced;

endmodule
