// Reset synchronizer

`default_nettype none

module btf_reset_sync (
  input  wire logic clk,
  input  wire logic port_n,
  input  wire logic scan_mode,
  output logic      reset_n
);

  logic first_stage;
  logic second_stage;

  // Sample the port on both edges of assertion and release
  always_ff @(posedge clk) begin
    first_stage <= port_n;
    second_stage <= first_stage;
  end

  // Let scan mode drive the reset straight from the port
  assign reset_n = scan_mode ? port_n : second_stage;

endmodule

`default_nettype wire
