// Clock gate

`default_nettype none

module btf_clock_gate (
  input  wire logic clk,
  input  wire logic en,
  input  wire logic scan_en,
  output wire logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
