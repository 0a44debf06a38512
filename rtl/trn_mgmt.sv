// Management stream interface between the mgmt_clk host streams and the clk-domain register bus.
module trn_mgmt
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        mgmt_clk,
  input  logic        rst,
  input  logic        mgmt_rst,
  input  logic        scan_en,

  // HOST STREAMS
  input  logic        mgmt_req_valid,
  input  logic [31:0] mgmt_req_data,
  output logic        mgmt_req_ready,
  output logic        mgmt_rsp_valid,
  output logic [31:0] mgmt_rsp_data,
  input  logic        mgmt_rsp_ready,

  // REGISTER BUS
  output logic        bus_valid,
  input  logic        bus_ready,
  output logic        bus_write,
  output logic [2:0]  bus_target,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,

  input  logic        training,
  output logic        bad_packet
);

  // Cycles from a reset indication to the pointer clear of its FIFO halves.
  // The clk halves use CLK_POINTER_WAIT, longer than three mgmt_clk cycles,
  // so the mgmt_clk side sees the indication first even when its first
  // synchronizer stage resolves a cycle late.
  localparam int MGMT_POINTER_WAIT = 2;

  // RESET INDICATIONS
  // The clk side reports its hold, not only its own reset, so the mgmt_clk
  // side stays held until the clk side has seen the end of a mgmt_clk reset.
  logic mgmt_indication;
  logic mgmt_reset_seen;
  logic clk_hold;
  logic clk_indication;
  logic clk_reset_seen;
  logic mgmt_hold;

  always_ff @(posedge mgmt_clk) begin
    mgmt_indication <= mgmt_rst;
  end

  trn_sync u_mgmt_reset_sync (
    .clk(clk),
    .d  (mgmt_indication),
    .q  (mgmt_reset_seen)
  );

  assign clk_hold = rst || mgmt_reset_seen;

  always_ff @(posedge clk) begin
    clk_indication <= clk_hold;
  end

  trn_sync u_clk_reset_sync (
    .clk(mgmt_clk),
    .d  (clk_indication),
    .q  (clk_reset_seen)
  );

  assign mgmt_hold = mgmt_rst || clk_reset_seen;

  // REQUEST FIFO
  logic        request_active;
  logic        request_read_active;
  logic        request_write_valid;
  logic [32:0] request_write_data;
  logic        request_write_ready;
  logic        request_read_valid;
  logic [32:0] request_read_data;
  logic        request_read_ready;

  trn_async_fifo #(
    .WIDTH            (33),
    .DEPTH            (16),
    .WRITE_CLEAR_DELAY(MGMT_POINTER_WAIT),
    .READ_CLEAR_DELAY (CLK_POINTER_WAIT)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (mgmt_clk),
    .write_hold  (mgmt_hold),
    .write_active(request_active),
    .write_valid (request_write_valid),
    .write_data  (request_write_data),
    .write_ready (request_write_ready),
    .read_clk    (clk),
    .read_hold   (clk_hold),
    .read_active (request_read_active),
    .read_valid  (request_read_valid),
    .read_data   (request_read_data),
    .read_ready  (request_read_ready)
  );

  // RESPONSE FIFO
  logic        response_active;
  logic        response_write_active;
  logic        response_write_valid;
  logic [31:0] response_write_data;
  logic        response_write_ready;
  logic        response_read_valid;
  logic [31:0] response_read_data;
  logic        response_read_ready;

  trn_async_fifo #(
    .WIDTH            (32),
    .DEPTH            (16),
    .WRITE_CLEAR_DELAY(CLK_POINTER_WAIT),
    .READ_CLEAR_DELAY (MGMT_POINTER_WAIT)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_hold  (clk_hold),
    .write_active(response_write_active),
    .write_valid (response_write_valid),
    .write_data  (response_write_data),
    .write_ready (response_write_ready),
    .read_clk    (mgmt_clk),
    .read_hold   (mgmt_hold),
    .read_active (response_active),
    .read_valid  (response_read_valid),
    .read_data   (response_read_data),
    .read_ready  (response_read_ready)
  );

  // MGMT_CLK SIDE
  trn_mgmt_framer u_framer (
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .clk_reset_seen (clk_reset_seen),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_data  (mgmt_req_data),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .request_active (request_active),
    .request_valid  (request_write_valid),
    .request_data   (request_write_data),
    .request_ready  (request_write_ready),
    .response_active(response_active),
    .response_valid (response_read_valid),
    .response_data  (response_read_data),
    .response_ready (response_read_ready)
  );

  // CLK SIDE
  logic engine_hold;

  assign engine_hold = !(request_read_active && response_write_active);

  trn_packet_engine u_packet_engine (
    .clk           (clk),
    .rst           (rst),
    .hold          (engine_hold),
    .request_valid (request_read_valid),
    .request_data  (request_read_data),
    .request_ready (request_read_ready),
    .response_valid(response_write_valid),
    .response_data (response_write_data),
    .response_ready(response_write_ready),
    .bus_valid     (bus_valid),
    .bus_ready     (bus_ready),
    .bus_write     (bus_write),
    .bus_target    (bus_target),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata),
    .training      (training),
    .bad_packet    (bad_packet)
  );

endmodule
