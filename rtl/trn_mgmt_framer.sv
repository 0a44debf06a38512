// Management-clock framing of request and response packets, with stream repair after a clk-domain reset.
module trn_mgmt_framer
  import trn_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        clk_reset_seen,   // clk side in reset or not yet out

  // HOST STREAMS
  input  logic        mgmt_req_valid,
  input  logic [31:0] mgmt_req_data,
  output logic        mgmt_req_ready,
  output logic        mgmt_rsp_valid,
  output logic [31:0] mgmt_rsp_data,
  input  logic        mgmt_rsp_ready,

  // REQUEST FIFO
  input  logic        request_active,
  output logic        request_valid,
  output logic [32:0] request_data,     // start bit and word
  input  logic        request_ready,

  // RESPONSE FIFO
  input  logic        response_active,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  output logic        response_ready
);

  typedef enum logic [1:0] {
    RSP_HEADER,
    RSP_DATA,
    RSP_TRAILER
  } phase_t;

  logic [8:0]  request_words_left;   // words of the current request still to come
  logic        request_cut;          // rest of the current request is dropped
  logic [4:0]  outstanding;          // requests without a complete response
  logic [4:0]  lost;                 // oldest unanswered requests that get a RESET response
  phase_t      phase;                // next word to offer
  logic [7:0]  response_words_left;  // data words after the next one
  logic        response_repair;      // current response is completed here
  logic        offer_valid;
  logic [31:0] offer_data;
  logic        offer_trailer;

  // REQUEST FRAMING
  logic at_header;
  logic dropping;
  logic forward_allowed;
  logic request_accept;
  logic header_accept;

  assign at_header = request_words_left == 9'd0;
  assign dropping = !at_header && request_cut;
  assign forward_allowed = !at_header || outstanding != 5'(MAX_OUTSTANDING);

  assign request_valid = mgmt_req_valid && !dropping && forward_allowed;
  assign request_data = {at_header, mgmt_req_data};
  assign mgmt_req_ready = dropping ? request_active : request_ready && forward_allowed;
  assign request_accept = mgmt_req_valid && mgmt_req_ready;
  assign header_accept = request_accept && at_header;

  // RESPONSE FRAMING
  // Words are framed when they enter the offer register, which holds a word
  // until the host takes it, through a clk-domain reset as well.
  logic        made_up;
  logic        offer_free;
  logic        load;
  logic [31:0] next_word;
  logic        trailer_sent;
  logic        in_progress;

  assign made_up = response_repair || (phase == RSP_HEADER && lost != 5'd0);
  assign offer_free = !offer_valid || mgmt_rsp_ready;
  assign load = response_active && offer_free && (made_up || response_valid);
  assign response_ready = response_active && offer_free && !made_up;

  always_comb begin
    if (!made_up) begin
      next_word = response_data;
    end else if (phase == RSP_TRAILER) begin
      next_word = {24'd0, STATUS_RESET};
    end else begin
      next_word = 32'd0;
    end
  end

  assign mgmt_rsp_valid = offer_valid && !mgmt_rst;
  assign mgmt_rsp_data = offer_data;
  assign trailer_sent = offer_valid && mgmt_rsp_ready && offer_trailer;
  assign in_progress = phase != RSP_HEADER || (offer_valid && offer_trailer);

  // OFFER REGISTER
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      offer_valid <= 1'b0;
    end else if (load) begin
      offer_valid <= 1'b1;
    end else if (mgmt_rsp_ready) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (load) begin
      offer_data    <= next_word;
      offer_trailer <= phase == RSP_TRAILER;
    end
  end

  // FRAMING STATE
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request_words_left <= 9'd0;
      request_cut        <= 1'b0;
      outstanding        <= 5'd0;
      lost               <= 5'd0;
      phase              <= RSP_HEADER;
      response_repair    <= 1'b0;
    end else if (clk_reset_seen) begin
      // Requests not yet answered are lost, and a started response is cut
      request_cut     <= 1'b1;
      outstanding     <= outstanding - 5'(trailer_sent);
      lost            <= outstanding - 5'(in_progress);
      response_repair <= phase != RSP_HEADER;
    end else begin
      if (request_accept) begin
        if (!at_header) begin
          request_words_left <= request_words_left - 9'd1;
        end else if (mgmt_req_data[31:28] == OP_WRITE) begin
          request_words_left <= {1'b0, mgmt_req_data[23:16]} + 9'd1;
        end
      end

      if (header_accept) begin
        request_cut <= 1'b0;
      end

      outstanding <= outstanding + 5'(header_accept) - 5'(trailer_sent);

      if (load && made_up && phase == RSP_HEADER) begin
        lost <= lost - 5'd1;
      end

      if (load) begin
        case (phase)
          RSP_HEADER: begin
            if (next_word[24]) begin
              phase <= RSP_DATA;
            end else begin
              phase <= RSP_TRAILER;
            end
            response_words_left <= next_word[23:16];
            response_repair     <= made_up;
          end
          RSP_DATA: begin
            if (response_words_left == 8'd0) begin
              phase <= RSP_TRAILER;
            end
            response_words_left <= response_words_left - 8'd1;
          end
          default: begin
            phase           <= RSP_HEADER;
            response_repair <= 1'b0;
          end
        endcase
      end
    end
  end

endmodule
