// Drift delay line and subtractor

`default_nettype none

module btf_delay #(
  parameter int LANES = 4,
  parameter int SLOTS = 320
) (
  input  wire logic                 clk,
  input  wire logic                 rst_n,

  // Samples at the input register
  input  wire logic [16*LANES-1:0]  beat_data,

  // Tags one stage later
  input  wire logic                 tag_valid,
  input  wire logic                 tag_marker,
  input  wire logic [8:0]           tag_slot,
  input  wire logic                 tag_last,
  input  wire logic [1:0]           tag_mode,
  input  wire logic                 tag_excite,
  input  wire logic                 tag_hop,

  // Drift estimate of the last closed turn
  input  wire logic [15:0]          drift_level,

  // Carriers of the beat at stage 6
  input  wire logic [16*LANES-1:0]  carrier_sine,
  input  wire logic [16*LANES-1:0]  carrier_cosine,

  // Compensated beat for the lanes
  output logic                      lane_valid,
  output logic [8:0]                lane_slot,
  output logic [2*LANES-1:0]        lane_mode,
  output logic                      lane_hop,
  output logic [16*LANES-1:0]       lane_sample,
  output logic [16*LANES-1:0]       lane_sine,
  output logic [16*LANES-1:0]       lane_cosine,

  // Excitation tags
  output logic                      exc_excite,
  output logic                      exc_valid
);

  // Stages from the input register to the subtractor input, set by the
  // latency of the drift recursion
  localparam int DRIFT_DELAY = 6;

  // The excitation tags leave the line at a fixed stage, so that the
  // excitation latency does not follow DRIFT_DELAY
  localparam int EXCITE_TAP = 5;
  localparam int LAST_BUCKETS = 1280 - LANES * (SLOTS - 1);
  localparam logic [1:0] MODE_NONE = 2'd0;

  logic [16*LANES-1:0] sample_line [2:DRIFT_DELAY];
  logic                valid_line [3:DRIFT_DELAY];
  logic                marker_line [3:DRIFT_DELAY];
  logic [8:0]          slot_line [3:DRIFT_DELAY];
  logic                last_line [3:DRIFT_DELAY];
  logic [1:0]          mode_line [3:DRIFT_DELAY];
  logic                excite_line [3:DRIFT_DELAY];
  logic                hop_line [3:DRIFT_DELAY];

  logic [15:0]         held_level;
  logic [15:0]         subtrahend;
  logic                tap_excite;
  logic                tap_valid;
  logic                late_valid;

  // Delay the samples
  always_ff @(posedge clk) begin
    sample_line[2] <= beat_data;
    for (int stage = 3; stage <= DRIFT_DELAY; stage++) begin
      sample_line[stage] <= sample_line[stage-1];
    end
  end

  // Delay the tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= DRIFT_DELAY; stage++) begin
        valid_line[stage] <= 1'b0;
        marker_line[stage] <= 1'b0;
        slot_line[stage] <= 9'(SLOTS);
        last_line[stage] <= 1'b0;
        mode_line[stage] <= MODE_NONE;
        excite_line[stage] <= 1'b0;
        hop_line[stage] <= 1'b0;
      end
    end else begin
      valid_line[3] <= tag_valid;
      marker_line[3] <= tag_marker;
      slot_line[3] <= tag_slot;
      last_line[3] <= tag_last;
      mode_line[3] <= tag_mode;
      excite_line[3] <= tag_excite;
      hop_line[3] <= tag_hop;
      for (int stage = 4; stage <= DRIFT_DELAY; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
        marker_line[stage] <= marker_line[stage-1];
        slot_line[stage] <= slot_line[stage-1];
        last_line[stage] <= last_line[stage-1];
        mode_line[stage] <= mode_line[stage-1];
        excite_line[stage] <= excite_line[stage-1];
        hop_line[stage] <= hop_line[stage-1];
      end
    end
  end

  // Switch to the new estimate on the delayed marker
  assign subtrahend = marker_line[DRIFT_DELAY] ? drift_level : held_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_level <= 16'd0;
    end else if (valid_line[DRIFT_DELAY] && marker_line[DRIFT_DELAY]) begin
      held_level <= drift_level;
    end
  end

  // Subtract and clamp each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample[16*lane +: 16] <= saturate(17'($signed(sample_line[DRIFT_DELAY][16*lane +: 16])) - 17'($signed(subtrahend)));
    end
  end

  // Register the lane tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_slot <= 9'(SLOTS);
      lane_mode <= '0;
      lane_hop <= 1'b0;
    end else begin
      lane_valid <= valid_line[DRIFT_DELAY];
      lane_slot <= slot_line[DRIFT_DELAY];
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_line[DRIFT_DELAY] && lane >= LAST_BUCKETS) begin
          lane_mode[2*lane +: 2] <= MODE_NONE;
        end else begin
          lane_mode[2*lane +: 2] <= mode_line[DRIFT_DELAY];
        end
      end
      lane_hop <= hop_line[DRIFT_DELAY];
    end
  end

  // Carry the excitation tags to the output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_excite <= 1'b0;
      tap_valid <= 1'b0;
      exc_excite <= 1'b0;
      late_valid <= 1'b0;
      exc_valid <= 1'b0;
    end else begin
      tap_excite <= excite_line[EXCITE_TAP];
      tap_valid <= valid_line[EXCITE_TAP];
      exc_excite <= tap_excite;
      late_valid <= tap_valid;
      exc_valid <= late_valid;
    end
  end

  // Delay the carriers from stage 6 to the lane registers
  always_ff @(posedge clk) begin
    lane_sine <= carrier_sine;
    lane_cosine <= carrier_cosine;
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule

`default_nettype wire
