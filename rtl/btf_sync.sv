// Level synchronizer

`default_nettype none

module btf_sync (
  input  wire logic clk,
  input  wire logic level_in,
  output logic      level_out
);

  logic first_stage;

  // These two flops have no reset, so a domain leaving its own reset sees the
  // other domain's present state at once.
  always_ff @(posedge clk) begin
    first_stage <= level_in;
    level_out <= first_stage;
  end

endmodule

`default_nettype wire
