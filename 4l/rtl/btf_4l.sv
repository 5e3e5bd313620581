// Gislaved-BTF four-lane derivative: the block at LANES = 4

`default_nettype none

module btf_4l (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         axi_aclk,
  input  wire logic         axi_aresetn,

  input  wire logic         adc_valid,
  input  wire logic         adc_turn,
  input  wire logic [63:0]  adc_data,

  output logic              exc_valid,
  output logic [63:0]       exc_data,

  output logic              drn_valid,
  output logic              drn_last,
  output logic [255:0]      drn_data,
  input  wire logic         drn_ready,

  input  wire logic [7:0]   s_axi_awaddr,
  input  wire logic [2:0]   s_axi_awprot,
  input  wire logic         s_axi_awvalid,
  output logic              s_axi_awready,
  input  wire logic [31:0]  s_axi_wdata,
  input  wire logic [3:0]   s_axi_wstrb,
  input  wire logic         s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  wire logic         s_axi_bready,
  input  wire logic [7:0]   s_axi_araddr,
  input  wire logic [2:0]   s_axi_arprot,
  input  wire logic         s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  wire logic         s_axi_rready,

  input  wire logic         scan_en,
  input  wire logic         scan_mode,
  input  wire logic [7:0]   scan_in,
  output logic [7:0]        scan_out
);

  btf #(
    .LANES (4)
  ) u_btf (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .adc_valid     (adc_valid),
    .adc_turn      (adc_turn),
    .adc_data      (adc_data),
    .exc_valid     (exc_valid),
    .exc_data      (exc_data),
    .drn_valid     (drn_valid),
    .drn_last      (drn_last),
    .drn_data      (drn_data),
    .drn_ready     (drn_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

`default_nettype wire
