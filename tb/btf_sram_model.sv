// Two-port SRAM model with collision check

`timescale 1ns/1ps

package btf_sram_check;

  // A bench that starts from unknown state clears enabled until its reset has acted
  bit enabled = 1'b1;
  int collisions = 0;

endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  import btf_sram_check::*;

  logic [31:0] memory [512];
  logic [511:0] word_unknown = '0;

  // Pick the functional or the BIST pins
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Access of each port at its latest edge
  realtime     a_edge = -1.0;
  bit          a_read;
  bit          a_write;
  logic [8:0]  a_word;
  realtime     b_edge = -1.0;
  bit          b_read;
  bit          b_write;
  logic [8:0]  b_word;

  // Read registers and the edge at which each one went unknown
  logic [31:0] a_data;
  logic [31:0] b_data;
  realtime     a_loaded = -2.0;
  realtime     b_loaded = -2.0;
  realtime     a_spoiled = -1.0;
  realtime     b_spoiled = -1.0;

  assign A_DOUT = (a_spoiled == a_loaded) ? 'x : a_data;
  assign B_DOUT = (b_spoiled == b_loaded) ? 'x : b_data;

  function automatic logic [31:0] stored(input logic [8:0] word);
    return word_unknown[word] ? 'x : memory[word];
  endfunction

  function automatic logic [31:0] merged(input logic [8:0] word, input logic [31:0] din, input logic [31:0] bm);
    return (stored(word) & ~bm) | (din & bm);
  endfunction

  // Name the instance here, because %m inside the task gives the task's scope
  string where;

  initial where = $sformatf("%m");

  // Both edges have been seen when this runs, whichever port came first. Spoil
  // the read of each port that the other one writes, and the word both write.
  task automatic collide();
    string a_access;
    string b_access;
    if ((a_read || a_write) && (b_read || b_write) && a_word == b_word && (a_write || b_write)) begin
      if (a_read && b_write) a_spoiled = a_loaded;
      if (b_read && a_write) b_spoiled = b_loaded;
      if (a_write && b_write) word_unknown[a_word] = 1'b1;
      if (enabled) begin
        collisions = collisions + 1;
        a_access = "reads";
        b_access = "reads";
        if (a_write) a_access = "writes";
        if (b_write) b_access = "writes";
        $display("%s: ERROR collision at %0.3f ns on word %0d, port A %s, port B %s", where, $realtime,
                 a_word, a_access, b_access);
      end
    end
  endtask

  // Port A
  always @(posedge a_clk) begin
    a_edge = $realtime;
    a_read = a_men && a_ren;
    a_write = a_men && a_wen;
    a_word = a_addr;
    if (a_write) begin
      memory[a_word] <= merged(a_word, a_din, a_bm);
      word_unknown[a_word] = 1'b0;
    end
    if (a_read) begin
      a_data <= a_write ? merged(a_word, a_din, a_bm) : stored(a_word);
      a_loaded = a_edge;
    end
    if (b_edge == a_edge) collide();
  end

  // Port B
  always @(posedge b_clk) begin
    b_edge = $realtime;
    b_read = b_men && b_ren;
    b_write = b_men && b_wen;
    b_word = b_addr;
    if (b_write) begin
      memory[b_word] <= merged(b_word, b_din, b_bm);
      word_unknown[b_word] = 1'b0;
    end
    if (b_read) begin
      b_data <= b_write ? merged(b_word, b_din, b_bm) : stored(b_word);
      b_loaded = b_edge;
    end
    if (a_edge == b_edge) collide();
  end

endmodule
