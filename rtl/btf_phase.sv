// Lane phase generator

`default_nettype none

module btf_phase #(
  parameter int LANE = 0
) (
  input  wire logic        clk,
  input  wire logic [31:0] beat_base,
  input  wire logic [31:0] phase_inc,
  output logic [15:0]      sine,
  output logic [15:0]      cosine
);

  logic [31:0] lane_offset_one;
  logic [31:0] lane_offset_two;
  logic [31:0] lane_phase;
  logic [23:0] phase;

  logic [21:0] folded;
  logic [14:0] sine_value_raw;
  logic [9:0]  sine_step_raw;
  logic [14:0] cosine_value_raw;
  logic [9:0]  cosine_step_raw;

  logic [14:0] sine_value;
  logic [9:0]  sine_step;
  logic        sine_negative;
  logic [14:0] cosine_value;
  logic [9:0]  cosine_step;
  logic        cosine_negative;
  logic [15:0] fraction;
  logic [15:0] cosine_fraction;

  logic [15:0] sine_base;
  logic [25:0] sine_product;
  logic        sine_negative_q;
  logic [15:0] cosine_base;
  logic [25:0] cosine_product;
  logic        cosine_negative_q;

  logic [31:0] sine_sum;
  logic [31:0] cosine_sum;

  // Add the lane offset to the base phase
  assign lane_offset_one = LANE[0] ? phase_inc : 32'd0;
  assign lane_offset_two = LANE[1] ? {phase_inc[30:0], 1'b0} : 32'd0;
  assign lane_phase = beat_base + lane_offset_one + lane_offset_two;

  always_ff @(posedge clk) begin
    phase <= lane_phase[31:8];
  end

  // Fold into the first quadrant and read the tables
  assign folded = phase[21:0] ^ {22{phase[22]}};

  btf_sine_table u_sine_table (
    .index (folded[21:16]),
    .value (sine_value_raw),
    .step  (sine_step_raw)
  );

  btf_sine_table u_cosine_table (
    .index (~folded[21:16]),
    .value (cosine_value_raw),
    .step  (cosine_step_raw)
  );

  always_ff @(posedge clk) begin
    sine_value <= sine_value_raw;
    sine_step <= sine_step_raw;
    sine_negative <= phase[23];
    cosine_value <= cosine_value_raw;
    cosine_step <= cosine_step_raw;
    cosine_negative <= phase[23] ^ phase[22];
    fraction <= folded[15:0];
  end

  // Interpolate and apply the sign to the table value
  assign cosine_fraction = ~fraction;

  always_ff @(posedge clk) begin
    sine_product <= sine_step * fraction;
    cosine_product <= cosine_step * cosine_fraction;
    sine_base <= sine_negative ? -{1'b0, sine_value} : {1'b0, sine_value};
    cosine_base <= cosine_negative ? -{1'b0, cosine_value} : {1'b0, cosine_value};
    sine_negative_q <= sine_negative;
    cosine_negative_q <= cosine_negative;
  end

  // Round the interpolation, inverting it for a negative result so that the
  // sum gives exactly the negated positive value.
  assign sine_sum = {sine_base, 16'h8000} + ({6'd0, sine_product} ^ {32{sine_negative_q}});
  assign cosine_sum = {cosine_base, 16'h8000} + ({6'd0, cosine_product} ^ {32{cosine_negative_q}});

  always_ff @(posedge clk) begin
    sine <= sine_sum[31:16];
    cosine <= cosine_sum[31:16];
  end

endmodule

`default_nettype wire
