// Same-word collision on the SRAM model

`timescale 1ns/1ps

module sram_collision_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  int          errors = 0;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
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
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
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

  always #5 clk = ~clk;

  initial begin
    // Write word 426 on port B
    $display("sram_collision: writing word 426 on port B");
    @(negedge clk);
    write_enable = 1'b1;
    write_address = 9'd426;
    write_data = 32'h1234_5678;
    @(negedge clk);
    write_enable = 1'b0;

    // Read it back on port A
    $display("sram_collision: reading word 426 on port A");
    read_enable = 1'b1;
    read_address = 9'd426;
    @(negedge clk);
    read_enable = 1'b0;
    if (read_data !== 32'h1234_5678) begin
      $display("sram_collision: word 426 reads %h, expected 12345678", read_data);
      errors++;
    end

    // Write it again while port A reads it
    $display("sram_collision: reading and writing word 426 in one cycle");
    read_enable = 1'b1;
    write_enable = 1'b1;
    write_data = 32'h1234_5678;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    $display("sram_collision: port A gives %h after the collision", read_data);

    @(negedge clk);
    $display("sram_collision: %0d collisions counted, %0d other errors", btf_sram_check::collisions, errors);
    if (btf_sram_check::collisions != 0 || errors != 0) begin
      $display("sram_collision: FAIL");
      $fatal(1, "the SRAM model saw a collision");
    end
    $display("sram_collision: PASS");
    $finish;
  end

endmodule
