// Two-port SRAM wrapper

`default_nettype none

module btf_sram_2p (
  input  wire logic        clk,
  input  wire logic        rd_en,
  input  wire logic [8:0]  rd_addr,
  output logic      [31:0] rd_data,
  input  wire logic        wr_en,
  input  wire logic [8:0]  wr_addr,
  input  wire logic [31:0] wr_data
);

  logic        rd_en_mem;
  logic        rd_req_mem;
  logic [8:0]  rd_addr_mid;
  logic [8:0]  rd_addr_mem;
  logic        wr_en_mem;
  logic        wr_req_mem;
  logic [8:0]  wr_addr_mid;
  logic [8:0]  wr_addr_mem;
  logic [31:0] wr_data_mid;
  logic [31:0] wr_data_mem;

  // Delay the enables for hold
  sg13g2_dlygate4sd3_1 u_delay_rd_en  (.A(rd_en), .X(rd_en_mem));
  sg13g2_dlygate4sd3_1 u_delay_rd_req (.A(rd_en), .X(rd_req_mem));
  sg13g2_dlygate4sd3_1 u_delay_wr_en  (.A(wr_en), .X(wr_en_mem));
  sg13g2_dlygate4sd3_1 u_delay_wr_req (.A(wr_en), .X(wr_req_mem));

  // Delay the addresses for hold
  for (genvar b = 0; b < 9; b++) begin : g_addr
    sg13g2_dlygate4sd3_1 u_delay_rd_first  (.A(rd_addr[b]), .X(rd_addr_mid[b]));
    sg13g2_dlygate4sd2_1 u_delay_rd_second (.A(rd_addr_mid[b]), .X(rd_addr_mem[b]));
    sg13g2_dlygate4sd3_1 u_delay_wr_first  (.A(wr_addr[b]), .X(wr_addr_mid[b]));
    sg13g2_dlygate4sd2_1 u_delay_wr_second (.A(wr_addr_mid[b]), .X(wr_addr_mem[b]));
  end

  // Delay the write data for hold
  for (genvar b = 0; b < 32; b++) begin : g_data
    sg13g2_dlygate4sd3_1 u_delay_first  (.A(wr_data[b]), .X(wr_data_mid[b]));
    sg13g2_dlygate4sd2_1 u_delay_second (.A(wr_data_mid[b]), .X(wr_data_mem[b]));
  end

  // Read on port A, write on port B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_mem),
    .A_WEN       (1'b0),
    .A_REN       (rd_req_mem),
    .A_ADDR      (rd_addr_mem),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en_mem),
    .B_WEN       (wr_req_mem),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_mem),
    .B_DIN       (wr_data_mem),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule

`default_nettype wire
