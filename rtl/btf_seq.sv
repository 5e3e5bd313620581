// Sweep sequencer

`default_nettype none

module btf_seq #(
  parameter int LANES = 4,
  parameter int SLOTS = 320
) (
  input  wire logic        clk,
  input  wire logic        rst_n,

  // Beat at the input register
  input  wire logic        beat_valid,
  input  wire logic        beat_marker,
  input  wire logic [8:0]  beat_slot,
  input  wire logic [8:0]  beat_prev_slot,
  input  wire logic        beat_counted,
  input  wire logic        beat_last,

  // Requests and configuration from the bus
  input  wire logic        start_level,
  input  wire logic        abort_level,
  input  wire logic        bus_in_reset,
  input  wire logic [31:0] cfg_start_inc,
  input  wire logic [31:0] cfg_step_inc,
  input  wire logic [12:0] cfg_num_steps,
  input  wire logic [8:0]  cfg_dwell,
  input  wire logic [7:0]  cfg_settle,
  input  wire logic [15:0] cfg_amplitude,
  input  wire logic [15:0] cfg_b0,
  input  wire logic [15:0] cfg_b1,
  input  wire logic [15:0] cfg_b2,
  input  wire logic [15:0] cfg_a1,
  input  wire logic [15:0] cfg_a2,

  // Events from the drift recursion and the drain
  input  wire logic        drift_saturated,
  input  wire logic        drift_hop_done,
  input  wire logic        drain_done,

  // Beat tags
  output logic             tag_valid,
  output logic             tag_marker,
  output logic [8:0]       tag_slot,
  output logic             tag_last,
  output logic [1:0]       tag_mode,
  output logic             tag_excite,
  output logic             tag_hop,
  output logic             tag_m0,
  output logic             tag_in_sweep,

  // Phase of the beat in the tag register
  output logic [31:0]      beat_base,
  output logic [31:0]      phase_inc,

  // Sweep configuration copied at start
  output logic [15:0]      amplitude,
  output logic [15:0]      coef_b0,
  output logic [15:0]      coef_b1,
  output logic [15:0]      coef_b2,
  output logic [15:0]      coef_a1,
  output logic [15:0]      coef_a2,

  // Packet header
  output logic [31:0]      hdr_inc,
  output logic [11:0]      hdr_step,
  output logic [8:0]       hdr_dwell,
  output logic [2:0]       hdr_flags,

  // Status
  output logic [2:0]       state,
  output logic [2:0]       errors,
  output logic [11:0]      step
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] DWELL = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_ADD = 2'd2;

  localparam logic [8:0] SLOT_END = 9'(SLOTS);
  localparam logic [8:0] SLOT_LAST = 9'(SLOTS - 1);
  localparam int LAST_BUCKETS = 1280 - LANES * (SLOTS - 1);

  logic        start_level_q;
  logic        abort_level_q;
  logic        start_pulse;
  logic        abort_hit;

  logic        abort_pending;
  logic [7:0]  settle_left;
  logic [8:0]  dwell_left;
  logic        dwell_first;
  logic        last_step;
  logic        drain_pending;
  logic        sweep_turn;
  logic        last_advance;

  logic [12:0] num_steps;
  logic [8:0]  dwell;
  logic [7:0]  settle;
  logic [31:0] next_inc;
  logic [31:0] step_inc;

  logic [2:0]  state_next;
  logic [7:0]  settle_left_next;
  logic [8:0]  dwell_left_next;
  logic        dwell_first_next;
  logic        abort_pending_next;
  logic        sweep_turn_next;
  logic        start_sweep;
  logic        frequency_switch;
  logic        hop;
  logic        m0;
  logic        short_turn;
  logic        long_turn;
  logic [2:0]  errors_next;
  logic [2:0]  advance_buckets;
  logic [31:0] advance_one;
  logic [31:0] advance_two;
  logic [31:0] advance_four;

  // Detect requests from the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level_q <= 1'b0;
      abort_level_q <= 1'b0;
    end else begin
      start_level_q <= start_level;
      abort_level_q <= abort_level;
    end
  end

  assign start_pulse = start_level & ~start_level_q;
  assign abort_hit = (abort_level & ~abort_level_q) | bus_in_reset;

  // Decide at the beat in the input register
  always_comb begin
    state_next = state;
    settle_left_next = settle_left;
    dwell_left_next = dwell_left;
    dwell_first_next = dwell_first;
    abort_pending_next = abort_pending;
    sweep_turn_next = sweep_turn;
    start_sweep = 1'b0;
    frequency_switch = 1'b0;
    hop = 1'b0;
    m0 = 1'b0;

    case (state)
      IDLE: begin
        abort_pending_next = 1'b0;
        sweep_turn_next = 1'b0;
        if (start_pulse && !bus_in_reset) begin
          state_next = ARMED;
          start_sweep = 1'b1;
        end
      end

      ARMED: begin
        if (abort_hit) begin
          state_next = IDLE;
        end else if (beat_marker) begin
          m0 = 1'b1;
          frequency_switch = 1'b1;
          sweep_turn_next = 1'b1;
          settle_left_next = settle;
          if (settle == 8'd0) begin
            state_next = DWELL;
            dwell_left_next = dwell;
            dwell_first_next = 1'b1;
          end else begin
            state_next = SETTLE;
          end
        end
      end

      SETTLE: begin
        if (abort_hit) begin
          abort_pending_next = 1'b1;
        end
        if (beat_marker) begin
          if (abort_pending) begin
            state_next = DRAIN;
            abort_pending_next = 1'b0;
            sweep_turn_next = 1'b0;
          end else if (settle_left <= 8'd1 && !drain_pending) begin
            state_next = DWELL;
            dwell_left_next = dwell;
            dwell_first_next = 1'b1;
          end else if (settle_left != 8'd0) begin
            settle_left_next = settle_left - 8'd1;
          end
        end
      end

      DWELL: begin
        if (abort_hit) begin
          abort_pending_next = 1'b1;
        end
        if (beat_marker) begin
          if (abort_pending) begin
            state_next = DRAIN;
            abort_pending_next = 1'b0;
            sweep_turn_next = 1'b0;
          end else if (dwell_left == 9'd1) begin
            hop = 1'b1;
            if (last_step) begin
              state_next = DRAIN;
              sweep_turn_next = 1'b0;
            end else begin
              state_next = SETTLE;
              frequency_switch = 1'b1;
              settle_left_next = settle;
            end
          end else begin
            dwell_left_next = dwell_left - 9'd1;
            dwell_first_next = 1'b0;
          end
        end
      end

      default: begin
        abort_pending_next = 1'b0;
        sweep_turn_next = 1'b0;
        if (!drain_pending) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Collect the sticky error events
  assign short_turn = beat_marker & sweep_turn & (beat_prev_slot < SLOT_LAST);
  assign long_turn = beat_valid & sweep_turn & (beat_slot == SLOT_END) & (beat_prev_slot == SLOT_LAST);
  assign errors_next = errors | {drift_saturated, long_turn, short_turn};

  // Update the sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_left <= 8'd0;
      dwell_left <= 9'd0;
      dwell_first <= 1'b0;
      abort_pending <= 1'b0;
      sweep_turn <= 1'b0;
      drain_pending <= 1'b0;
      errors <= 3'd0;
      step <= 12'd0;
      last_step <= 1'b0;
    end else begin
      state <= state_next;
      settle_left <= settle_left_next;
      dwell_left <= dwell_left_next;
      dwell_first <= dwell_first_next;
      abort_pending <= abort_pending_next;
      sweep_turn <= sweep_turn_next;

      if (hop) begin
        drain_pending <= 1'b1;
      end else if (drain_done) begin
        drain_pending <= 1'b0;
      end

      if (start_sweep) begin
        errors <= 3'd0;
      end else begin
        errors <= errors_next;
      end

      if (start_sweep) begin
        step <= 12'd0;
      end else if (hop && !last_step) begin
        step <= step + 12'd1;
      end
      last_step <= ({1'b0, step} + 13'd1 == num_steps);
    end
  end

  // Copy the configuration at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      num_steps <= 13'd0;
      dwell <= 9'd0;
      settle <= 8'd0;
      step_inc <= 32'd0;
      amplitude <= 16'd0;
      coef_b0 <= 16'd0;
      coef_b1 <= 16'd0;
      coef_b2 <= 16'd0;
      coef_a1 <= 16'd0;
      coef_a2 <= 16'd0;
    end else if (start_sweep) begin
      num_steps <= cfg_num_steps;
      dwell <= cfg_dwell;
      settle <= cfg_settle;
      step_inc <= cfg_step_inc;
      amplitude <= cfg_amplitude;
      coef_b0 <= cfg_b0;
      coef_b1 <= cfg_b1;
      coef_b2 <= cfg_b2;
      coef_a1 <= cfg_a1;
      coef_a2 <= cfg_a2;
    end
  end

  // Advance the base phase by one increment per bucket of the previous beat
  assign advance_buckets = last_advance ? 3'(LAST_BUCKETS) : 3'(LANES);
  assign advance_one = advance_buckets[0] ? phase_inc : 32'd0;
  assign advance_two = advance_buckets[1] ? {phase_inc[30:0], 1'b0} : 32'd0;
  assign advance_four = advance_buckets[2] ? {phase_inc[29:0], 2'b00} : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_base <= 32'd0;
      phase_inc <= 32'd0;
      next_inc <= 32'd0;
      last_advance <= 1'b0;
    end else begin
      if (beat_valid) begin
        last_advance <= beat_last;
      end

      if (state == IDLE || state == DRAIN) begin
        beat_base <= 32'd0;
        phase_inc <= 32'd0;
      end else begin
        if (beat_valid) begin
          beat_base <= beat_base + advance_one + advance_two + advance_four;
        end
        if (frequency_switch) begin
          phase_inc <= next_inc;
        end
      end

      if (start_sweep) begin
        next_inc <= cfg_start_inc;
      end else if (frequency_switch) begin
        next_inc <= next_inc + step_inc;
      end
    end
  end

  // Tag the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_marker <= 1'b0;
      tag_slot <= SLOT_END;
      tag_last <= 1'b0;
      tag_mode <= MODE_NONE;
      tag_excite <= 1'b0;
      tag_hop <= 1'b0;
      tag_m0 <= 1'b0;
      tag_in_sweep <= 1'b0;
    end else begin
      tag_valid <= beat_valid;
      tag_marker <= beat_marker;
      tag_slot <= beat_slot;
      tag_last <= beat_last;
      tag_excite <= beat_valid & (state_next == SETTLE || state_next == DWELL);
      if (beat_valid && beat_counted && state_next == DWELL) begin
        tag_mode <= dwell_first_next ? MODE_WRITE : MODE_ADD;
      end else begin
        tag_mode <= MODE_NONE;
      end
      tag_hop <= hop;
      tag_m0 <= m0;
      tag_in_sweep <= sweep_turn;
    end
  end

  // Hold the header of the step being drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_inc <= 32'd0;
      hdr_step <= 12'd0;
      hdr_dwell <= 9'd0;
      hdr_flags <= 3'd0;
    end else begin
      if (hop) begin
        hdr_inc <= phase_inc;
        hdr_step <= step;
        hdr_dwell <= dwell;
        hdr_flags[1:0] <= errors_next[1:0];
      end
      if (drift_hop_done) begin
        hdr_flags[2] <= errors_next[2];
      end
    end
  end

endmodule

`default_nettype wire
