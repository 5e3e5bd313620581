// Lane demodulator and accumulator core

`default_nettype none

module btf_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4,
  parameter int SLOTS = (1280 + LANES - 1) / LANES
) (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,
  input  wire logic        in_valid,
  input  wire logic [8:0]  in_slot,
  input  wire logic [1:0]  in_mode,
  input  wire logic        in_hop,
  input  wire logic [15:0] in_sample,
  input  wire logic [15:0] in_cos,
  input  wire logic [15:0] in_sin,
  input  wire logic        drain_rd_en,
  input  wire logic [8:0]  drain_rd_addr,
  output logic      [31:0] rd_data_i,
  output logic      [31:0] rd_data_q,
  output logic             hop_retired
);

  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_ADD   = 2'd2;

  logic [3:0]         live;
  logic [3:0]         hop;
  logic               beat_add;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic               sram_rd_en_i;
  logic               sram_rd_en_q;
  logic [8:0]         sram_rd_addr_i;
  logic [8:0]         sram_rd_addr_q;
  logic [31:0]        sram_rd_data_i;
  logic [31:0]        sram_rd_data_q;
  logic               sram_wr_en_i;
  logic               sram_wr_en_q;
  logic [8:0]         sram_wr_addr_i;
  logic [8:0]         sram_wr_addr_q;
  logic [31:0]        wr_data_i;
  logic [31:0]        wr_data_q;

  // Decode the beat mode
  assign live[0] = in_valid & ((in_mode == MODE_WRITE) | (in_mode == MODE_ADD));
  assign beat_add = in_valid & (in_mode == MODE_ADD);
  assign hop[0] = in_valid & in_hop;

  // Carry the tags to the write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live[3:1] <= '0;
      hop[3:1] <= '0;
      hop_retired <= 1'b0;
    end else begin
      live[3:1] <= live[2:0];
      hop[3:1] <= hop[2:0];
      hop_retired <= hop[3];
    end
  end

  // Keep slot and mode of live beats only
  for (genvar k = 1; k <= 3; k++) begin : g_tag
    logic       clk_stage;
    logic       add_in;
    logic [8:0] slot_in;
    logic       add;
    logic [8:0] slot;

    if (k == 1) begin : g_first
      assign add_in = beat_add;
      assign slot_in = in_slot;
    end else begin : g_next
      assign add_in = g_tag[k-1].add;
      assign slot_in = g_tag[k-1].slot;
    end

    btf_clock_gate u_gate (.clk, .en(live[k-1]), .scan_en, .gclk(clk_stage));

    always_ff @(posedge clk_stage or negedge rst_n) begin
      if (!rst_n) begin
        add <= 1'b0;
        slot <= '0;
      end else begin
        add <= add_in;
        slot <= slot_in;
      end
    end
  end

  // In phase side
  btf_demod u_demod_i (
    .clk,
    .rst_n,
    .scan_en,
    .stage_valid (live[2:0]),
    .sample      (in_sample),
    .carrier     (in_cos),
    .product     (product_i)
  );

  btf_accum u_accum_i (
    .clk,
    .rst_n,
    .scan_en,
    .beat_read     (beat_add),
    .beat_slot     (in_slot),
    .drain_rd_en,
    .drain_rd_addr,
    .write_valid   (live[3]),
    .write_add     (g_tag[3].add),
    .write_slot    (g_tag[3].slot),
    .product       (product_i),
    .rd_data       (rd_data_i),
    .sram_rd_en    (sram_rd_en_i),
    .sram_rd_addr  (sram_rd_addr_i),
    .sram_rd_data  (sram_rd_data_i),
    .sram_wr_en    (sram_wr_en_i),
    .sram_wr_addr  (sram_wr_addr_i),
    .wr_data       (wr_data_i)
  );

  btf_sram_2p u_sram_i (
    .clk,
    .rd_en   (sram_rd_en_i),
    .rd_addr (sram_rd_addr_i),
    .rd_data (sram_rd_data_i),
    .wr_en   (sram_wr_en_i),
    .wr_addr (sram_wr_addr_i),
    .wr_data (wr_data_i)
  );

  // Quadrature side
  btf_demod u_demod_q (
    .clk,
    .rst_n,
    .scan_en,
    .stage_valid (live[2:0]),
    .sample      (in_sample),
    .carrier     (in_sin),
    .product     (product_q)
  );

  btf_accum u_accum_q (
    .clk,
    .rst_n,
    .scan_en,
    .beat_read     (beat_add),
    .beat_slot     (in_slot),
    .drain_rd_en,
    .drain_rd_addr,
    .write_valid   (live[3]),
    .write_add     (g_tag[3].add),
    .write_slot    (g_tag[3].slot),
    .product       (product_q),
    .rd_data       (rd_data_q),
    .sram_rd_en    (sram_rd_en_q),
    .sram_rd_addr  (sram_rd_addr_q),
    .sram_rd_data  (sram_rd_data_q),
    .sram_wr_en    (sram_wr_en_q),
    .sram_wr_addr  (sram_wr_addr_q),
    .wr_data       (wr_data_q)
  );

  btf_sram_2p u_sram_q (
    .clk,
    .rd_en   (sram_rd_en_q),
    .rd_addr (sram_rd_addr_q),
    .rd_data (sram_rd_data_q),
    .wr_en   (sram_wr_en_q),
    .wr_addr (sram_wr_addr_q),
    .wr_data (wr_data_q)
  );

endmodule

`default_nettype wire
