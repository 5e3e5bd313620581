// Excitation scaler

`default_nettype none

module btf_exc (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic [15:0] amplitude,
  input  wire logic [15:0] sine,
  input  wire logic        excite,
  output logic [15:0]      exc_data
);

  logic signed [23:0] part_low;
  logic signed [23:0] part_high;
  logic signed [31:0] scaled;

  // Multiply the two halves of the sine
  always_ff @(posedge clk) begin
    part_low <= $signed(amplitude) * $signed({1'b0, sine[7:0]});
    part_high <= $signed(amplitude) * $signed(sine[15:8]);
  end

  // Round to 16 bits. The table never exceeds 32767 in magnitude, so the
  // rounded product always fits and needs no clamp.
  assign scaled = (32'(part_high) <<< 8) + 32'(part_low) + 32'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exc_data <= 16'd0;
    end else begin
      exc_data <= excite ? scaled[30:15] : 16'd0;
    end
  end

endmodule

`default_nettype wire
