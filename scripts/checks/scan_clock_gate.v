// Clock gate model for two-state simulation

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  // Open the latch while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
