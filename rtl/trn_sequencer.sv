// Sweep sequencer for the map clear, pattern load, burst requests, settings writes and point checks of a training.
module trn_sequencer
  import trn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // TRAINING COMMAND
  input  logic        train_start,
  input  logic        train_direction,
  input  logic [5:0]  delay_low,
  input  logic [5:0]  delay_high,
  input  logic [4:0]  vref_low,
  input  logic [4:0]  vref_high,
  input  logic [3:0]  passes,
  input  logic [7:0]  burst,
  input  logic [4:0]  gap,
  input  logic [7:0]  latency,
  output logic        training,
  output logic        centering,
  output logic [15:0] points,
  output logic [15:0] voids,
  // BURST REQUESTS
  output logic        cmd_valid,
  output logic [15:0] cmd_data,
  input  logic        cmd_ready,
  // PHY SETTINGS
  output logic        settings_present,
  output logic [31:0] settings_word,
  input  logic        settings_accepted,    // handshake of the previous cycle
  // PARTITION CONTROL
  output logic        pt_clear,
  output logic        pt_gen,
  output logic        pt_check,
  output logic        pt_void,
  output logic        pt_pass_first,
  output logic        pt_word_first,
  output logic        pt_word_last,
  output logic [5:0]  pt_delay,
  output logic [4:0]  pt_vref,
  output logic [7:0]  pt_beats,
  // CENTERING
  output logic        center_start,
  output logic [4:0]  center_vref_low,
  output logic [4:0]  center_vref_high,
  input  logic        center_done
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    LOAD,
    SWEEP,
    CENTER
  } phase_t;

  typedef enum logic [1:0] {
    KIND_LOAD,
    KIND_POINT,
    KIND_REPEAT
  } kind_t;

  typedef struct packed {
    logic [3:0] pass;
    logic [4:0] vref;
    logic [5:0] delay;
  } point_t;

  localparam logic [8:0] CLEAR_LAST = 9'(CLEAR_CYCLES);
  localparam logic [9:0] ELAPSED_MAX = 10'h3FF;
  localparam logic [4:0] GAP_MIN = 5'd8;
  localparam logic [4:0] GAP_MAX = 5'd16;

  // TRAINING SETTINGS
  // Copied when TRAIN is accepted, together with the derived cycle counts.
  logic       config_clk;
  logic       direction;
  logic [5:0] range_delay_low;
  logic [5:0] range_delay_high;
  logic [4:0] range_vref_low;
  logic [4:0] range_vref_high;
  logic [3:0] last_pass;
  logic [9:0] request_wait;                 // S - 1
  logic [9:0] drain_wait;                   // L + B + 15
  logic [9:0] due_reload;                   // window offset + B - 3
  logic [9:0] due_base;                     // window offset + B - 2
  logic [9:0] check_wait;                   // L - 5
  logic [4:0] gap_clamped;
  logic [9:0] burst_length;
  logic [9:0] window_offset;
  logic [9:0] point_spacing;
  logic [9:0] latency_spacing;

  assign burst_length = {2'b0, burst} + 10'd1;
  assign window_offset = train_direction ? 10'(WRITE_BEAT_OFFSET) : {2'b0, latency};
  assign point_spacing = burst_length + {5'b0, gap_clamped};
  assign latency_spacing = {2'b0, latency} - 10'(LATENCY_SPACING);

  always_comb begin
    gap_clamped = gap;
    if (gap < GAP_MIN) begin
      gap_clamped = GAP_MIN;
    end else if (gap > GAP_MAX) begin
      gap_clamped = GAP_MAX;
    end
  end

  trn_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (train_start || rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      direction <= 1'b0;
      range_delay_low <= 6'd0;
      range_delay_high <= 6'd0;
      range_vref_low <= 5'd0;
      range_vref_high <= 5'd0;
      last_pass <= 4'd0;
      pt_beats <= 8'd0;
      request_wait <= 10'd0;
      drain_wait <= 10'd0;
      due_reload <= 10'd0;
      due_base <= 10'd0;
      check_wait <= 10'd0;
    end else begin
      direction <= train_direction;
      range_delay_low <= delay_low;
      range_delay_high <= delay_high;
      range_vref_low <= vref_low;
      range_vref_high <= vref_high;
      last_pass <= passes - 4'd1;
      pt_beats <= burst;
      request_wait <= (point_spacing > latency_spacing ? point_spacing : latency_spacing) - 10'd1;
      drain_wait <= burst_length + {2'b0, latency} + 10'(DRAIN_CYCLES - 1);
      due_reload <= window_offset + burst_length - 10'd3;
      due_base <= window_offset + burst_length - 10'd2;
      check_wait <= {2'b0, latency} - 10'(CHECK_LEAD + 2);
    end
  end

  assign center_vref_low = range_vref_low;
  assign center_vref_high = range_vref_high;

  // POINT ORDER
  function automatic point_t next_point(input point_t point);
    next_point = point;
    if (point.delay != range_delay_high) begin
      next_point.delay = point.delay + 6'd1;
    end else begin
      next_point.delay = range_delay_low;
      if (point.vref != range_vref_high) begin
        next_point.vref = point.vref + 5'd1;
      end else begin
        next_point.vref = range_vref_low;
        next_point.pass = point.pass + 4'd1;
      end
    end
  endfunction

  function automatic logic is_last(input point_t point);
    is_last = point.delay == range_delay_high && point.vref == range_vref_high && point.pass == last_pass;
  endfunction

  point_t first_point_start;

  assign first_point_start = {4'd0, vref_low, delay_low};

  // PHASE
  phase_t     phase;
  logic [8:0] clear_count;
  logic       clear_done;
  logic       sweep_end;

  assign clear_done = phase == CLEAR && clear_count == CLEAR_LAST;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      clear_count <= 9'd0;
      pt_clear <= 1'b0;
      center_start <= 1'b0;
    end else begin
      pt_clear <= 1'b0;
      center_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (train_start) begin
            phase <= CLEAR;
            clear_count <= 9'd0;
            pt_clear <= 1'b1;
          end
        end
        CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_done && direction) begin
            phase <= SWEEP;
          end else if (clear_done) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (cmd_valid && cmd_ready) begin
            phase <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_end) begin
            phase <= CENTER;
            center_start <= 1'b1;
          end
        end
        CENTER: begin
          if (center_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign training = phase != IDLE;
  assign centering = phase == CENTER;

  // REQUEST SPACING
  // Cycles since the last handshake, valid from the second cycle after it.
  // Requests are S = max(B + G, L - 2) apart, so the check start and the
  // void decision of a point (both L - 5 cycles after its handshake, at the
  // sequencer) come before the next request.
  logic [9:0] elapsed;
  logic       accepted;                     // request handshake in the previous cycle
  kind_t      accepted_kind;
  kind_t      request_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= ELAPSED_MAX;
    end else if (accepted) begin
      elapsed <= 10'd2;
    end else if (elapsed != ELAPSED_MAX) begin
      elapsed <= elapsed + 10'd1;
    end
  end

  // BURST REQUESTS
  point_t request_point;
  logic   first_request;                    // no handshake yet in this training
  logic   first_point;                      // first point not yet presented
  logic   request_remaining;
  logic   last_settings_done;               // settings of the last requested point accepted
  logic   ahead;                            // settings of the next point accepted before its request
  logic   resolved;                         // void state of the last requested point known
  logic   last_void;
  logic   spacing_done;
  logic   new_allowed;
  logic   repeat_allowed;
  logic   point_issue;
  logic   load_issue;

  // A settings handshake of the last cycle counts at once for the first
  // point and for a repeat, the two requests that wait for it.
  assign request_remaining = first_point || !is_last(request_point);
  assign spacing_done = first_request || elapsed >= request_wait;
  assign new_allowed = request_remaining && (first_point ? ahead || settings_accepted : last_settings_done && !last_void);
  assign repeat_allowed = !first_point && last_void && (last_settings_done || settings_accepted);
  assign point_issue = phase == SWEEP && !cmd_valid && !accepted && spacing_done && (new_allowed || repeat_allowed);
  assign load_issue = clear_done && !direction;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_data <= 16'd0;
      request_kind <= KIND_LOAD;
      accepted <= 1'b0;
      accepted_kind <= KIND_LOAD;
      pt_gen <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end else if (load_issue || point_issue) begin
        cmd_valid <= 1'b1;
      end

      if (load_issue) begin
        cmd_data <= {CMD_LOAD, 6'b0, pt_beats};
        request_kind <= KIND_LOAD;
      end else if (point_issue) begin
        cmd_data <= {direction ? CMD_WRITE_BACK : CMD_READ, 6'b0, pt_beats};
        if (repeat_allowed) begin
          request_kind <= KIND_REPEAT;
        end else begin
          request_kind <= KIND_POINT;
        end
      end

      accepted <= cmd_valid && cmd_ready;
      accepted_kind <= request_kind;
      pt_gen <= cmd_valid && cmd_ready && (request_kind == KIND_LOAD || direction);
    end
  end

  always_ff @(posedge clk) begin
    if (train_start) begin
      request_point <= first_point_start;
      first_request <= 1'b1;
      first_point <= 1'b1;
    end else begin
      if (accepted) begin
        first_request <= 1'b0;
      end
      if (point_issue) begin
        first_point <= 1'b0;
        if (!first_point && !repeat_allowed) begin
          request_point <= next_point(request_point);
        end
      end
    end
  end

  // LATE SETTINGS
  // A point is void when its settings word is accepted after cycle w - 6 of
  // its window: for a write point after its own handshake, for a read point
  // after L - 6 cycles. The handshake reaches the sequencer a cycle later, so
  // a read point is decided L - 5 cycles after its handshake.
  logic point_accepted;
  logic point_settings_done;
  logic own_settings;
  logic decision;
  logic resolve_void;
  logic push_void;

  assign point_accepted = accepted && accepted_kind != KIND_LOAD;
  assign point_settings_done = accepted_kind == KIND_REPEAT || ahead || settings_accepted;
  assign own_settings = settings_accepted && !accepted && !last_settings_done;
  assign decision = !accepted && elapsed == check_wait;
  assign resolve_void = !resolved && !settings_accepted && decision;
  assign push_void = direction && !point_settings_done;

  always_ff @(posedge clk) begin
    if (rst || train_start) begin
      last_settings_done <= 1'b1;
      ahead <= 1'b0;
      resolved <= 1'b1;
      last_void <= 1'b0;
    end else if (point_accepted) begin
      ahead <= 1'b0;
      last_settings_done <= point_settings_done;
      resolved <= point_settings_done || direction;
      last_void <= push_void;
    end else begin
      if (settings_accepted && last_settings_done) begin
        ahead <= 1'b1;
      end
      if (own_settings) begin
        last_settings_done <= 1'b1;
        resolved <= 1'b1;
      end else if (resolve_void) begin
        resolved <= 1'b1;
        last_void <= 1'b1;
      end
    end
  end

  // SETTINGS WRITES
  // The settings of a point are presented in the first cycle after the window
  // of the previous point. The count runs from the handshake of that point,
  // or from its settings when they are accepted after its request.
  point_t settings_point;
  logic   settings_waiting;
  logic   settings_finished;
  logic   due_known;
  logic [9:0] due_count;

  assign settings_present = (phase == LOAD || phase == SWEEP) && due_known && due_count == 10'd0 && !settings_waiting && !settings_finished;
  assign settings_word = {1'b1, direction, 9'b0, 10'b0, settings_point.delay, settings_point.vref};

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_waiting <= 1'b0;
      settings_finished <= 1'b0;
      due_known <= 1'b0;
      due_count <= 10'd0;
    end else if (train_start) begin
      settings_point <= first_point_start;
      settings_waiting <= 1'b0;
      settings_finished <= 1'b0;
      due_known <= 1'b1;
      due_count <= 10'd0;
    end else begin
      if (settings_present) begin
        settings_waiting <= 1'b1;
      end else if (settings_accepted) begin
        settings_waiting <= 1'b0;
        settings_point <= next_point(settings_point);
        if (is_last(settings_point)) begin
          settings_finished <= 1'b1;
        end
      end

      if (point_accepted && point_settings_done) begin
        due_known <= 1'b1;
        due_count <= due_reload;
      end else if (own_settings && !resolved) begin
        due_known <= 1'b1;
        due_count <= due_base - elapsed;
      end else if (settings_present) begin
        due_known <= 1'b0;
      end else if (due_count != 10'd0) begin
        due_count <= due_count - 10'd1;
      end
    end
  end

  // POINT CHECKS
  // The check start of a point leaves the sequencer register L - 4 cycles
  // after the handshake, so that the boundary register holds it in h + L - 3.
  // The point is still the last one requested.
  logic check_pending;
  logic fire;
  logic fire_void;

  assign fire = check_pending && decision;
  assign fire_void = resolved ? last_void : !settings_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      pt_check <= 1'b0;
      points <= 16'd0;
      voids <= 16'd0;
    end else begin
      if (point_accepted) begin
        check_pending <= 1'b1;
      end else if (fire) begin
        check_pending <= 1'b0;
      end
      pt_check <= fire;
      if (train_start) begin
        points <= 16'd0;
        voids <= 16'd0;
      end else begin
        if (fire && !fire_void) begin
          points <= points + 16'd1;
        end
        if ((point_accepted && push_void) || resolve_void) begin
          voids <= voids + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_void <= 1'b0;
      pt_pass_first <= 1'b0;
      pt_word_first <= 1'b0;
      pt_word_last <= 1'b0;
      pt_delay <= 6'd0;
      pt_vref <= 5'd0;
    end else if (fire) begin
      pt_void <= fire_void;
      pt_pass_first <= request_point.pass == 4'd0;
      pt_word_first <= request_point.delay[2:0] == 3'd0 || request_point.delay == range_delay_low;
      pt_word_last <= request_point.delay[2:0] == 3'd7 || request_point.delay == range_delay_high;
      pt_delay <= request_point.delay;
      pt_vref <= request_point.vref;
    end
  end

  // SWEEP END
  // Wait 16 cycles after the last beat of the last point at phy_rdata.
  assign sweep_end = !request_remaining && last_settings_done && !last_void && !cmd_valid && !accepted && elapsed >= drain_wait;

endmodule
