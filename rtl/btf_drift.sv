// Drift compensator

`default_nettype none

module btf_drift #(
  parameter int LANES = 4,
  parameter int SLOTS = 320
) (
  input  wire logic                clk,
  input  wire logic                rst_n,
  input  wire logic                scan_en,

  // Beat at the input register
  input  wire logic                beat_valid,
  input  wire logic                beat_marker,
  input  wire logic                beat_counted,
  input  wire logic                beat_last,
  input  wire logic [8:0]          beat_prev_slot,
  input  wire logic [16*LANES-1:0] beat_data,

  // Tags of the beat one stage later
  input  wire logic                tag_m0,
  input  wire logic                tag_hop,
  input  wire logic                tag_in_sweep,

  // Coefficient set copied at start
  input  wire logic [15:0]         coef_b0,
  input  wire logic [15:0]         coef_b1,
  input  wire logic [15:0]         coef_b2,
  input  wire logic [15:0]         coef_a1,
  input  wire logic [15:0]         coef_a2,

  output logic [15:0]              level,
  output logic                     saturated,
  output logic                     hop_done
);

  localparam int LAST_BUCKETS = 1280 - LANES * (SLOTS - 1);

  // The turn sum starts at 640 + 163840 * 256, so that the rounded mean plus
  // 32768 comes out of one unsigned multiply by ceil(2^21 / 5).
  localparam logic [26:0] SUM_BIAS = 27'd41943680;
  localparam logic [19:0] MEAN_SCALE = 20'h66667;

  localparam logic signed [41:0] STATE_ROUND = 42'sd8192;
  localparam logic signed [41:0] LEVEL_ROUND = 42'sd2097152;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;
  localparam logic [1:0] KIND_NEXT = 2'd3;

  logic               gated_clk;
  logic               gate_enable;

  logic signed [17:0] beat_sum_next;
  logic signed [17:0] beat_sum;
  logic               sum_valid;
  logic               sum_marker;
  logic               sum_update;
  logic               turn_open;
  logic [26:0]        turn_sum;

  logic [38:0]        mean_product;
  logic [15:0]        mean;
  logic               mean_valid;
  logic               mean_update;
  logic               mean_m0;
  logic               mean_hop;
  logic               mean_in_sweep;

  logic signed [15:0] active_b0;
  logic signed [15:0] active_b1;
  logic signed [15:0] active_b2;
  logic signed [16:0] active_neg_a1;
  logic signed [16:0] active_neg_a2;

  logic signed [16:0] factor;
  logic signed [23:0] operand;
  logic [1:0]         kind_next;
  logic [2:0]         term;

  logic signed [25:0] part_low;
  logic signed [25:0] part_mid;
  logic signed [24:0] part_high;
  logic [1:0]         kind;
  logic [15:0]        update_mean;
  logic               update_apply;
  logic               update_hop;
  logic               update_in_sweep;

  logic signed [41:0] sum_base;
  logic signed [41:0] total;
  logic signed [41:0] update_total;
  logic               finish;
  logic               finish_apply;
  logic               finish_hop;
  logic               finish_in_sweep;
  logic [15:0]        finish_mean;
  logic signed [41:0] total_level;
  logic               state_clamped;
  logic signed [23:0] state_next;
  logic signed [15:0] level_next;

  logic signed [41:0] accumulator;
  logic signed [23:0] state_y1;
  logic signed [23:0] state_y2;
  logic signed [15:0] state_x1;
  logic signed [15:0] state_x2;

  // Gate the recursion between turns
  assign gate_enable = sum_marker | mean_valid | (kind != KIND_NONE) | finish | (term != 3'd0);

  btf_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Sum the raw samples of the beat
  always_comb begin
    beat_sum_next = 18'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat_counted && !(beat_last && lane >= LAST_BUCKETS)) begin
        beat_sum_next = beat_sum_next + 18'($signed(beat_data[16*lane +: 16]));
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_sum <= beat_sum_next;
  end

  // Mark which markers close a turn long enough to update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_marker <= 1'b0;
      sum_update <= 1'b0;
      turn_open <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
      sum_marker <= beat_marker;
      sum_update <= beat_marker & turn_open & (beat_prev_slot >= 9'd15);
      if (beat_marker) begin
        turn_open <= 1'b1;
      end
    end
  end

  // Accumulate the turn, restarting on the marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_sum <= SUM_BIAS;
    end else if (sum_valid) begin
      turn_sum <= (sum_marker ? SUM_BIAS : turn_sum) + 27'(beat_sum);
    end
  end

  // Divide the closed sum by 1280
  assign mean_product = turn_sum[26:8] * MEAN_SCALE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= 16'd0;
      mean_valid <= 1'b0;
      mean_update <= 1'b0;
      mean_m0 <= 1'b0;
      mean_hop <= 1'b0;
      mean_in_sweep <= 1'b0;
    end else begin
      mean <= {~mean_product[36], mean_product[35:21]};
      mean_valid <= sum_marker;
      mean_update <= sum_update;
      mean_m0 <= tag_m0;
      mean_hop <= tag_hop;
      mean_in_sweep <= tag_in_sweep;
    end
  end

  // Select the multiplier operands, the new mean ahead of the past terms
  always_comb begin
    if (mean_valid) begin
      factor = 17'(active_b0);
      operand = {mean, 8'd0};
      kind_next = KIND_UPDATE;
    end else begin
      case (term)
        3'd1: begin
          factor = active_neg_a1;
          operand = state_y1;
          kind_next = KIND_FIRST;
        end
        3'd2: begin
          factor = active_neg_a2;
          operand = state_y2;
          kind_next = KIND_NEXT;
        end
        3'd3: begin
          factor = 17'(active_b1);
          operand = {state_x1, 8'd0};
          kind_next = KIND_NEXT;
        end
        default: begin
          factor = 17'(active_b2);
          operand = {state_x2, 8'd0};
          kind_next = (term == 3'd4) ? KIND_NEXT : KIND_NONE;
        end
      endcase
    end
  end

  // Form the partial products
  always_ff @(posedge gated_clk) begin
    part_low <= 26'(factor * $signed({1'b0, operand[7:0]}));
    part_mid <= 26'(factor * $signed({1'b0, operand[15:8]}));
    part_high <= 25'(factor * $signed(operand[23:16]));
    update_mean <= mean;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_NONE;
      update_apply <= 1'b0;
      update_hop <= 1'b0;
      update_in_sweep <= 1'b0;
      term <= 3'd0;
    end else begin
      kind <= kind_next;
      update_apply <= mean_update;
      update_hop <= mean_hop;
      update_in_sweep <= mean_in_sweep;
      if (finish) begin
        term <= 3'd1;
      end else if (term == 3'd4) begin
        term <= 3'd0;
      end else if (term != 3'd0) begin
        term <= term + 3'd1;
      end
    end
  end

  // Switch the coefficient set after the update at M0 has taken the old b0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_b0 <= 16'sd4;
      active_b1 <= 16'sd8;
      active_b2 <= 16'sd4;
      active_neg_a1 <= 17'sd31752;
      active_neg_a2 <= -17'sd15385;
    end else if (mean_valid && mean_m0) begin
      active_b0 <= coef_b0;
      active_b1 <= coef_b1;
      active_b2 <= coef_b2;
      active_neg_a1 <= -17'($signed(coef_a1));
      active_neg_a2 <= -17'($signed(coef_a2));
    end
  end

  // Add the products to the past terms and round
  assign sum_base = (kind == KIND_FIRST) ? STATE_ROUND : accumulator;
  assign total = sum_base + (42'(part_high) <<< 16) + (42'(part_mid) <<< 8) + 42'(part_low);

  // Hold the update's sum for one stage, so that the rounding and clamping
  // of the state and the level get a cycle of their own
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_total <= '0;
      finish_mean <= 16'd0;
      finish <= 1'b0;
      finish_apply <= 1'b0;
      finish_hop <= 1'b0;
      finish_in_sweep <= 1'b0;
    end else begin
      update_total <= total;
      finish_mean <= update_mean;
      finish <= (kind == KIND_UPDATE);
      finish_apply <= update_apply;
      finish_hop <= update_hop;
      finish_in_sweep <= update_in_sweep;
    end
  end

  assign total_level = update_total + LEVEL_ROUND;

  // Clamp the state to 24 bits and the level to 16 bits
  always_comb begin
    state_clamped = (update_total[41:37] != {5{update_total[37]}});
    if (state_clamped) begin
      state_next = update_total[41] ? -24'sd8388608 : 24'sd8388607;
    end else begin
      state_next = update_total[37:14];
    end
    if (total_level[41:37] != {5{total_level[37]}}) begin
      level_next = total_level[41] ? -16'sd32768 : 16'sd32767;
    end else begin
      level_next = total_level[37:22];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= STATE_ROUND;
      state_y1 <= 24'sd0;
      state_y2 <= 24'sd0;
      state_x1 <= 16'sd0;
      state_x2 <= 16'sd0;
      level <= 16'd0;
    end else begin
      if (kind == KIND_FIRST || kind == KIND_NEXT) begin
        accumulator <= total;
      end
      if (finish && finish_apply) begin
        state_y1 <= state_next;
        state_y2 <= state_y1;
        state_x1 <= finish_mean;
        state_x2 <= state_x1;
        level <= level_next;
      end
    end
  end

  // Report the update to the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
      hop_done <= 1'b0;
    end else begin
      saturated <= finish & finish_apply & finish_in_sweep & state_clamped;
      hop_done <= finish & finish_hop;
    end
  end

endmodule

`default_nettype wire
