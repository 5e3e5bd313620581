// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Pick the lane count of the design
`ifdef FOUR_STATE_4L
  localparam int LANES = 4;
`else
  localparam int LANES = 3;
`endif
  localparam real CLK_PERIOD = 8.695;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 240;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;
  logic adc_valid;
  logic adc_turn;
  logic [16*LANES-1:0] adc_data;
  wire exc_valid;
  wire [16*LANES-1:0] exc_data;
  wire drn_valid;
  wire drn_last;
  wire [255:0] drn_data;
  logic drn_ready;
  logic [7:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

`ifdef FOUR_STATE_4L
  btf_4l dut (
`else
  btf dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .adc_valid(adc_valid),
    .adc_turn(adc_turn),
    .adc_data(adc_data),
    .exc_valid(exc_valid),
    .exc_data(exc_data),
    .drn_valid(drn_valid),
    .drn_last(drn_last),
    .drn_data(drn_data),
    .drn_ready(drn_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks with aligned rising edges
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Count edges from the start of reset
  int core_edges = 0;
  int bus_edges = 0;
  always @(posedge clk) core_edges++;
  always @(posedge axi_aclk) bus_edges++;

  // Hold both resets for exactly their minimum length
  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $display("four_state_tb: rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        #(BUS_RESET_CYCLES * 2.0 * CLK_PERIOD);
        axi_aresetn = 1'b1;
        $display("four_state_tb: axi_aresetn released at %0.3f ns after %0d axi_aclk cycles", $realtime, BUS_RESET_CYCLES);
      end
    join
  end

  // Drive inputs to known values from time zero
  initial begin
    adc_valid = 1'b0;
    adc_turn = 1'b0;
    adc_data = '0;
    drn_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Send a few turns of beats once the core is out of reset
  initial begin
    wait (rst_n === 1'b1);
    repeat (8) @(negedge clk);
    for (int beat = 0; beat < 120; beat++) begin
      adc_valid = (beat % 5) != 4;
      adc_turn = (beat % 40) == 0;
      for (int lane = 0; lane < LANES; lane++) begin
        adc_data[16*lane +: 16] = 16'(1000 * lane + 37 * beat - 2000);
      end
      drn_ready = (beat % 3) != 0;
      @(negedge clk);
    end
    adc_valid = 1'b0;
    adc_turn = 1'b0;
    adc_data = '0;
  end

  // Bus write with a bounded wait
  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 16);
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wstrb = '0;
    if (waited >= 16) begin
      $display("four_state_tb: write to 0x%02h not taken", address);
    end
  endtask

  // Bus read with a bounded wait
  task automatic bus_read(input logic [7:0] address);
    int waited;
    @(negedge axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 16);
    @(negedge axi_aclk);
    s_axi_arvalid = 1'b0;
    if (waited >= 16) begin
      $display("four_state_tb: read of 0x%02h not taken", address);
    end
  endtask

  // Exercise the bus once it is out of reset
  initial begin
    wait (axi_aresetn === 1'b1);
    repeat (4) @(negedge axi_aclk);
    bus_write(8'h14, 32'd2);
    bus_read(8'h3c);
    bus_read(8'h04);
    bus_write(8'h40, 32'd1);
    bus_read(8'h44);
    bus_read(8'h14);
  end

  // Check outputs at every falling clk edge once both resets have acted
  // Each reset reaches its registers at the second rising edge of its own clock after the port goes low.
  localparam int OUTPUTS = 13;
  int samples = 0;
  int bad_samples = 0;
  int bad_count [OUTPUTS];
  string names [OUTPUTS];

  initial begin
    names = '{"exc_valid", "exc_data", "drn_valid", "drn_last", "drn_data", "s_axi_awready", "s_axi_wready",
              "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp"};
    foreach (bad_count[index]) begin
      bad_count[index] = 0;
    end
  end

  task automatic judge(input int index, input logic [255:0] value);
    if (^value === 1'bx) begin
      bad_count[index]++;
      bad_samples++;
      if (bad_samples <= REPORT_LIMIT) begin
        $display("four_state_tb: %s has X or Z bits at %0.3f ns", names[index], $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= 2 && bus_edges >= 2) begin
      if (samples == 0) begin
        $display("four_state_tb: checking from %0.3f ns", $realtime);
      end
      samples++;
      judge(0, {255'd0, exc_valid});
      judge(1, {{(256 - 16 * LANES){1'b0}}, exc_data});
      judge(2, {255'd0, drn_valid});
      judge(3, {255'd0, drn_last});
      judge(4, drn_data);
      judge(5, {255'd0, s_axi_awready});
      judge(6, {255'd0, s_axi_wready});
      judge(7, {255'd0, s_axi_bvalid});
      judge(8, {254'd0, s_axi_bresp});
      judge(9, {255'd0, s_axi_arready});
      judge(10, {255'd0, s_axi_rvalid});
      judge(11, {224'd0, s_axi_rdata});
      judge(12, {254'd0, s_axi_rresp});
    end
  end

  // Count visible activity, so that a dead design is not taken for a clean one
  int exc_beats = 0;
  int bus_responses = 0;
  always @(posedge clk) begin
    if (exc_valid === 1'b1) begin
      exc_beats++;
    end
  end
  always @(posedge axi_aclk) begin
    if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
      bus_responses++;
    end
  end

  // Report after the run
  initial begin
    wait (core_edges == CORE_RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);
    $display("four_state_tb: %0d samples of %0d outputs, %0d with X or Z", samples, OUTPUTS, bad_samples);
    $display("four_state_tb: %0d cycles with exc_valid, %0d bus cycles with a response", exc_beats, bus_responses);
    foreach (bad_count[index]) begin
      if (bad_count[index] != 0) begin
        $display("four_state_tb: %s was X or Z in %0d samples", names[index], bad_count[index]);
      end
    end
    if (samples == 0 || exc_beats == 0 || bus_responses == 0) begin
      $display("four_state_tb: FAIL, the design showed no activity to judge");
    end else if (bad_samples != 0) begin
      $display("four_state_tb: FAIL");
    end else begin
      $display("four_state_tb: PASS");
    end
    $finish;
  end

endmodule
