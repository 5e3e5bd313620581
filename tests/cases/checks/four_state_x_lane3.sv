// Four-lane top whose lane 3 excitation comes from registers without reset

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

  logic beat;
  logic response;
  logic [15:0] lane3;

  // Toggle the valid flags from reset, so the bench sees activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= ~beat;
    end
  end

  always_ff @(posedge axi_aclk or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      response <= 1'b0;
    end else begin
      response <= ~response;
    end
  end

  // Load lane 3 with no reset, so bits 63:48 stay X
  always_ff @(posedge clk) begin
    lane3 <= lane3 + 16'd1;
  end

  assign exc_valid = beat;
  assign exc_data = {lane3, 48'd0};
  assign drn_valid = 1'b0;
  assign drn_last = 1'b0;
  assign drn_data = '0;
  assign s_axi_awready = 1'b1;
  assign s_axi_wready = 1'b1;
  assign s_axi_bresp = '0;
  assign s_axi_bvalid = response;
  assign s_axi_arready = 1'b1;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign s_axi_rvalid = response;
  assign scan_out = '0;

endmodule
