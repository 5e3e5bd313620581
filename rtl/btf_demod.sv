// Lane demodulator

`default_nettype none

module btf_demod (
  input  wire logic               clk,
  input  wire logic               rst_n,
  input  wire logic               scan_en,
  input  wire logic [2:0]         stage_valid,
  input  wire logic signed [15:0] sample,
  input  wire logic signed [15:0] carrier,
  output logic signed      [23:0] product
);

  logic                clk_partial;
  logic                clk_rounded;
  logic                clk_product;
  logic signed  [23:0] partial_low;
  logic signed  [23:0] partial_high;
  logic signed  [23:0] rounded;

  // Clock the stages only behind a live beat
  btf_clock_gate u_gate_partial (.clk, .en(stage_valid[0]), .scan_en, .gclk(clk_partial));
  btf_clock_gate u_gate_rounded (.clk, .en(stage_valid[1]), .scan_en, .gclk(clk_rounded));
  btf_clock_gate u_gate_product (.clk, .en(stage_valid[2]), .scan_en, .gclk(clk_product));

  // Multiply by the carrier halves
  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= sample * $signed({1'b0, carrier[7:0]});
      partial_high <= sample * $signed(carrier[15:8]);
    end
  end

  // Sum the halves and round half up
  always_ff @(posedge clk_rounded or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= partial_high + (partial_low >>> 8) + $signed({23'd0, partial_low[7]});
    end
  end

  // Align the product with the read data
  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= rounded;
    end
  end

endmodule

`default_nettype wire
