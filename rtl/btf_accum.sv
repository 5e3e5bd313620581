// Lane accumulator

`default_nettype none

module btf_accum (
  input  wire logic               clk,
  input  wire logic               rst_n,
  input  wire logic               scan_en,
  input  wire logic               beat_read,
  input  wire logic [8:0]         beat_slot,
  input  wire logic               drain_rd_en,
  input  wire logic [8:0]         drain_rd_addr,
  input  wire logic               write_valid,
  input  wire logic               write_add,
  input  wire logic [8:0]         write_slot,
  input  wire logic signed [23:0] product,
  output logic             [31:0] rd_data,
  output logic                    sram_rd_en,
  output logic             [8:0]  sram_rd_addr,
  input  wire logic        [31:0] sram_rd_data,
  output logic                    sram_wr_en,
  output logic             [8:0]  sram_wr_addr,
  output logic             [31:0] wr_data
);

  logic        clk_read;
  logic        clk_capture;
  logic        clk_write;
  logic        clash;
  logic        read_request;
  logic        read_pending;
  logic [31:0] addend;
  logic [31:0] latest;
  logic [31:0] sum;
  logic [8:0]  written_slot;
  logic [31:0] written_data;
  logic [8:0]  older_slot;
  logic [31:0] older_data;
  logic        hit_writing;
  logic        hit_written;
  logic        hit_older;

  // Drop a beat read that meets a write of its own address
  assign clash = beat_read & write_valid & (beat_slot == write_slot);
  assign read_request = drain_rd_en | (beat_read & ~clash);

  btf_clock_gate u_gate_read    (.clk, .en(drain_rd_en | beat_read), .scan_en, .gclk(clk_read));
  btf_clock_gate u_gate_capture (.clk, .en(read_pending), .scan_en, .gclk(clk_capture));
  btf_clock_gate u_gate_write   (.clk, .en(write_valid), .scan_en, .gclk(clk_write));

  // Track the port A read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rd_en <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      sram_rd_en <= read_request;
      read_pending <= sram_rd_en;
    end
  end

  // Register the read address
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      sram_rd_addr <= '0;
    end else if (drain_rd_en) begin
      sram_rd_addr <= drain_rd_addr;
    end else begin
      sram_rd_addr <= beat_slot;
    end
  end

  // Capture the SRAM word straight from the pins
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_rd_data;
    end
  end

  // Forward a sum that the SRAM does not hold yet
  // A slot that recurs 1 or 2 cycles later was read before its last write landed, and one that recurs 3 cycles later
  // had its read dropped as a clash, so its newest sum is among the last three writes: the one on port B and the two
  // before it. An older write that matches has landed and equals its SRAM word, so these need no valid flag.
  assign hit_writing = sram_wr_addr == write_slot;
  assign hit_written = written_slot == write_slot;
  assign hit_older = older_slot == write_slot;

  always_comb begin
    if (hit_writing) begin
      latest = wr_data;
    end else if (hit_written) begin
      latest = written_data;
    end else if (hit_older) begin
      latest = older_data;
    end else begin
      latest = rd_data;
    end
  end

  // Add the product or pass it alone
  assign addend = write_add ? latest : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_en <= 1'b0;
    end else begin
      sram_wr_en <= write_valid;
    end
  end

  assign sum = addend + 32'(product);

  // Shift the last three writes on every write
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_addr <= '0;
      wr_data <= '0;
      written_slot <= '0;
      written_data <= '0;
      older_slot <= '0;
      older_data <= '0;
    end else begin
      sram_wr_addr <= write_slot;
      wr_data <= sum;
      written_slot <= sram_wr_addr;
      written_data <= wr_data;
      older_slot <= written_slot;
      older_data <= written_data;
    end
  end

endmodule

`default_nettype wire
